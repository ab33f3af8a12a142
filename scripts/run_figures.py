#!/usr/bin/env python3
"""Figures of a placed level for the run table, from its layout folder."""

import argparse
import hashlib
import os
import re
import sys

from layout_files import Design, Library, utilization


def last_match(path, pattern):
    """Return the last match of a pattern in a file, or None."""
    found = None
    if os.path.exists(path):
        with open(path, errors="replace") as stream:
            for line in stream:
                match = re.search(pattern, line)
                if match:
                    found = match
    return found


def short_hash(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--netlist", required=True, help="the netlist that the layout started from")
    parser.add_argument("pnr", help="the level's layout folder, such as build/ice_tile/pnr")
    args = parser.parse_args()

    level = None
    for name in ("ice_tile", "ice_top"):
        if os.path.isdir(os.path.join(args.pnr, "logs", "asap7", name)):
            level = name
    if level is None:
        print(f"run_figures: FAIL: no layout logs under {args.pnr}")
        return 1
    logs = os.path.join(args.pnr, "logs", "asap7", level, "base")
    report = os.path.join(args.pnr, "place_timing.rpt")
    placed = os.path.join(args.pnr, "placed.def")
    if not os.path.exists(report) or not os.path.exists(placed):
        print(f"run_figures: FAIL: {args.pnr} has no placed.def or place_timing.rpt")
        return 1

    setup = last_match(report, r"worst setup slack \(slow\): (-?[0-9.]+)")
    total = last_match(report, r"total negative slack \(slow\): (-?[0-9.]+)")
    hold = last_match(report, r"worst hold slack \(fast\): (-?[0-9.]+)")
    overflow = last_match(os.path.join(logs, "3_3_place_gp.log"), r"Final overflow: ([0-9.]+)")
    violations = last_match(os.path.join(logs, "3_5_place_dp.log"), r"Placement violations (\d*)")
    design = Design(placed)
    library = Library(args.lef)
    percent, cell_area, core_area = utilization(design, library)
    logic_area = sum(library.area(component.master) for component in design.components.values()
                     if not library.is_macro(component.master) and not library.is_physical_only(component.master))
    fields = {
        "level": level,
        "netlist": short_hash(args.netlist),
        "stage": "placed",
        "wns_ps": setup.group(1) if setup else "?",
        "tns_ps": total.group(1) if total else "?",
        "hold_ps": hold.group(1) if hold else "?",
        "overflow": overflow.group(1) if overflow else "?",
        "placement_violations": (violations.group(1) or "0") if violations else "?",
        "logic_area_um2": f"{logic_area:.0f}",
        "utilization_pct": f"{percent:.1f}",
    }
    print(",".join(fields))
    print(",".join(fields.values()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
