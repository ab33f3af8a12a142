#!/usr/bin/env python3
"""Utilization of a placed tile, by unit."""

import argparse
import collections
import re
import sys

from layout_files import Design, Library, core_box, utilization

# The specification's tile utilization, in percent, and the allowed distance from it
TILE_UTILIZATION = (72.0, 2.0)


def unit_of(name):
    """Return the RTL unit of an instance: its first level of hierarchy, or its register."""
    name = name.replace("\\", "")
    parts = re.split(r"[./]", name)
    if len(parts) > 1:
        return parts[0]
    match = re.match(r"^([A-Za-z][A-Za-z0-9_]*?)(\[|\$|_reg|$)", name)
    return match.group(1) if match else "(logic)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF files")
    parser.add_argument("--units", type=int, default=15, help="units to list")
    parser.add_argument("def_file", help="placed DEF of the tile")
    args = parser.parse_args()

    print(f"tile_utilization: reading {args.def_file}", flush=True)
    library = Library(args.lef)
    design = Design(args.def_file)
    missing = sorted({c.master for c in design.components.values() if c.master not in library.macros})
    if missing or not design.components:
        print(f"tile_utilization: FAIL: {len(design.components)} instances, masters without LEF {missing[:5]}")
        return 1

    percent, cell_area, core_area = utilization(design, library)
    left, bottom, right, top = core_box(design)

    # Sum cells and flops by unit
    area = collections.Counter()
    flop_area = collections.Counter()
    cells = collections.Counter()
    for component in design.components.values():
        if library.is_physical_only(component.master):
            continue
        unit = unit_of(component.name)
        cells[unit] += 1
        area[unit] += library.area(component.master)
        if library.is_sequential(component.master):
            flop_area[unit] += library.area(component.master)

    print(f"tile_utilization: core {right - left:.3f} x {top - bottom:.3f} um, {core_area:.1f} um2")
    print(f"{'unit':<28} {'cells':>7} {'area um2':>10} {'flops um2':>10} {'of core':>8}")
    for unit, unit_area in area.most_common(args.units):
        print(f"{unit:<28} {cells[unit]:>7} {unit_area:>10.1f} {flop_area[unit]:>10.1f} {100 * unit_area / core_area:>7.2f}%")
    target, margin = TILE_UTILIZATION
    passed = abs(percent - target) <= margin
    print(f"tile_utilization: {'ok' if passed else 'FAIL'}: {percent:.2f}% of the core "
          f"({cell_area:.1f} um2 of cells and taps) against {target}% +- {margin}", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
