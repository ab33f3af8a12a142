#!/usr/bin/env python3
"""Spare cells of a level, by cluster."""

import argparse
import re
import sys
from collections import Counter, defaultdict

from layout_files import Design, Library, component_box, core_box, read_config

CLUSTER = re.compile(r"^spare_(\d+)_(tie|\d+)$")


def spine_band(design, library, core):
    """Return the band between the tiles on the core's bottom edge and those above them."""
    left, bottom, right, top = core
    low, high = bottom, top
    for component in design.components.values():
        macro = library.macros.get(component.master)
        if macro is None or not library.is_macro(component.master) or component.master.startswith("fakeram"):
            continue
        box = component_box(design, library, component)
        if box[1] <= bottom:
            low = max(low, box[3])
        else:
            high = min(high, box[1])
    return (left, low, right, high)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and block LEF files")
    parser.add_argument("--config", required=True, help="the level's flow configuration")
    parser.add_argument("--reach", type=float, required=True, help="farthest a point may lie from a cluster, um")
    parser.add_argument("--rst", help="write the cluster table here")
    parser.add_argument("--step", type=float, default=1.0, help="sample pitch of the reach, um")
    parser.add_argument("def_file", help="placed or routed DEF of the level")
    args = parser.parse_args()

    settings = read_config(args.config)
    needed = ("SPARE_MIX", "SPARE_FLOP", "SPARE_FLOPS", "SPARE_TIE", "SPARE_BAND")
    missing = [name for name in needed if name not in settings]
    if missing:
        print(f"spare_list: FAIL: {args.config} sets no {', '.join(missing)}")
        return 1
    mix = Counter(settings["SPARE_MIX"].split())
    mix[settings["SPARE_FLOP"]] += int(settings["SPARE_FLOPS"])
    mix[settings["SPARE_TIE"]] += 1
    reach = args.reach

    print(f"spare_list: reading {args.def_file}", flush=True)
    library = Library(args.lef)
    design = Design(args.def_file)

    # Group the spares by cluster
    clusters = defaultdict(list)
    for name, component in design.components.items():
        match = CLUSTER.match(name)
        if match:
            clusters[int(match.group(1))].append(component)
    failures = []
    if not clusters:
        failures.append("no spare clusters")

    # Every cluster holds the whole mix, placed
    pins_of = defaultdict(dict)
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pins_of[instance][pin] = net
    rows = []
    for number in sorted(clusters):
        cells = clusters[number]
        found = Counter(cell.master for cell in cells)
        if found != mix:
            failures.append(f"cluster {number:02d} holds {dict(found - mix)} more and {dict(mix - found)} less than the mix")
        unplaced = [cell.name for cell in cells if cell.status not in ("PLACED", "FIXED")]
        if unplaced:
            failures.append(f"cluster {number:02d}: {unplaced[0]} is not placed")

        # Inputs on the cluster's tie net or, for a flop's clock, on clk; outputs open
        tie_net = pins_of.get(f"spare_{number:02d}_tie", {}).get("L")
        for cell in cells:
            macro = library.macros[cell.master]
            for pin_name, pin in macro.pins.items():
                if pin.use in ("POWER", "GROUND"):
                    continue
                net = pins_of[cell.name].get(pin_name)
                if cell.master == settings["SPARE_TIE"]:
                    continue
                if pin.direction == "OUTPUT" and net is not None:
                    failures.append(f"{cell.name}/{pin_name} drives {net}")
                elif pin.direction == "INPUT" and pin_name == "CLK" and cell.master == settings["SPARE_FLOP"]:
                    if net != "clk" and not (net or "").startswith("clk"):
                        failures.append(f"{cell.name}/CLK is on {net}, not the clock")
                elif pin.direction == "INPUT" and (tie_net is None or net != tie_net):
                    failures.append(f"{cell.name}/{pin_name} is on {net}, not the cluster's tie net")

        boxes = [component_box(design, library, cell) for cell in cells]
        area = sum(library.area(cell.master) for cell in cells)
        x = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
        y = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
        spread = max(max(abs((box[0] + box[2]) / 2 - x) + abs((box[1] + box[3]) / 2 - y) for box in boxes), 0.0)
        rows.append((number, x, y, len(cells), area, spread))

    # Reach: every point of the cell area within the stated distance of a cluster's centre
    core = core_box(design)
    band = spine_band(design, library, core) if settings["SPARE_BAND"] == "spine" else core
    blocks = [component_box(design, library, component) for component in design.components.values()
              if library.is_macro(component.master)]
    farthest = (0.0, None)
    if rows:
        point_y = band[1] + args.step / 2
        while point_y < band[3]:
            point_x = band[0] + args.step / 2
            while point_x < band[2]:
                if not any(box[0] <= point_x <= box[2] and box[1] <= point_y <= box[3] for box in blocks):
                    distance = min(abs(point_x - row[1]) + abs(point_y - row[2]) for row in rows)
                    if distance > farthest[0]:
                        farthest = (distance, (point_x, point_y))
                point_x += args.step
            point_y += args.step
        if farthest[0] > reach:
            failures.append(f"({farthest[1][0]:.1f}, {farthest[1][1]:.1f}) um lies {farthest[0]:.1f} um from the "
                            f"nearest cluster, over {reach:.0f}")

    # Share of the level's cells, without fill, taps and decaps
    logic = [component for component in design.components.values()
             if not library.is_physical_only(component.master) and not library.is_macro(component.master)]
    spare_cells = sum(row[3] for row in rows)
    spare_area = sum(row[4] for row in rows)
    cell_area = sum(library.area(component.master) for component in logic)
    print(f"{'cluster':<10} {'x um':>8} {'y um':>8} {'cells':>6} {'area um2':>9} {'spread um':>10}")
    for number, x, y, cells, area, spread in rows:
        print(f"spare_{number:02d}   {x:8.2f} {y:8.2f} {cells:6d} {area:9.3f} {spread:10.2f}")
    share = 100.0 * spare_cells / len(logic) if logic else 0.0
    print(f"spare_list: {len(rows)} clusters, {spare_cells} cells ({share:.2f}% of {len(logic)}), "
          f"{spare_area:.1f} um2 ({100.0 * spare_area / cell_area if cell_area else 0.0:.2f}% of the cell area)")
    if farthest[1] is not None:
        print(f"spare_list: farthest point of the {settings['SPARE_BAND']} from a cluster: {farthest[0]:.1f} um "
              f"at ({farthest[1][0]:.1f}, {farthest[1][1]:.1f}), against {reach:.0f} um")

    if args.rst and rows:
        with open(args.rst, "w") as handle:
            handle.write(f".. Written by scripts/spare_list.py from {args.def_file}; make spare-list-macs2 writes it again.\n\n")
            handle.write(f"{'=' * 10} {'=' * 9} {'=' * 9} {'=' * 6} {'=' * 9}\n")
            handle.write(f"{'Cluster':<10} {'x (um)':>9} {'y (um)':>9} {'Cells':>6} {'Area um2':>9}\n")
            handle.write(f"{'=' * 10} {'=' * 9} {'=' * 9} {'=' * 6} {'=' * 9}\n")
            for number, x, y, cells, area, _ in rows:
                handle.write(f"{'spare_%02d' % number:<10} {x:9.2f} {y:9.2f} {cells:6d} {area:9.3f}\n")
            handle.write(f"{'=' * 10} {'=' * 9} {'=' * 9} {'=' * 6} {'=' * 9}\n")
    for failure in failures[:20]:
        print(f"spare_list: FAIL: {failure}")
    if failures:
        print(f"spare_list: FAIL: {len(failures)} faults")
        return 1
    print("spare_list: ok")
    return 0


if __name__ == "__main__":
    sys.exit(main())
