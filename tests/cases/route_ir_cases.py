#!/usr/bin/env python3
"""Run folders for the IR-drop share check."""

import argparse
import bisect
import csv
import json
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from layout_files import Library  # noqa: E402

RAILS = ("VDD", "VSS")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Shape of the stand-in top, in um
COLUMNS = 6
CHANNEL = 8.0
MARGIN = 5.184
SPINE = 108.0
SRAMS_PER_BAY = 2


def read_run(folder):
    for name in ("report.json", "ir/VDD.log", "ir/VDD.voltage.csv", "ir/VSS.voltage.csv"):
        if not os.path.exists(os.path.join(folder, name)):
            raise SystemExit(f"route_ir_cases: no {os.path.join(folder, name)}; give a whole run of the tile")
    with open(os.path.join(folder, "report.json")) as stream:
        report = json.load(stream)
    with open(os.path.join(folder, "ir", "VDD.log")) as stream:
        supply = float(re.search(r"Supply voltage\s*:\s*([0-9.eE+-]+)", stream.read()).group(1))
    rows = {}
    for rail in RAILS:
        with open(os.path.join(folder, "ir", f"{rail}.voltage.csv"), newline="") as stream:
            rows[rail] = list(csv.DictReader(stream))
    return report, supply, rows


def write_run(source, target, report, supply, rows):
    """Write the voltages, the logs and report.json, with the drop figures of the new voltages."""
    os.makedirs(os.path.join(target, "ir"), exist_ok=True)
    worst = 0.0
    for rail in RAILS:
        shutil.copy(os.path.join(source, "ir", f"{rail}.log"), os.path.join(target, "ir", f"{rail}.log"))
        with open(os.path.join(target, "ir", f"{rail}.voltage.csv"), "w", newline="") as stream:
            writer = csv.DictWriter(stream, HEADER)
            writer.writeheader()
            writer.writerows(rows[rail])
        ideal = supply if rail == "VDD" else 0.0
        worst = max(worst, max(abs(ideal - float(row["Voltage"])) for row in rows[rail]))
    report["figures"]["ir_drop_mv"] = round(1000 * worst, 2)
    report["figures"]["ir_drop_pct"] = 100 * report["figures"]["ir_drop_mv"] / (1000 * supply)
    with open(os.path.join(target, "report.json"), "w") as stream:
        json.dump(report, stream, indent=1)
    return 100 * worst / supply


def lowered(source, target, percent):
    """Copy a tile run with VDD lowered and VSS raised by a share of the supply."""
    report, supply, rows = read_run(source)
    shift = supply * percent / 100
    for rail, sign in (("VDD", -1), ("VSS", 1)):
        for row in rows[rail]:
            row["Voltage"] = f"{float(row['Voltage']) + sign * shift:.6f}"
    worst = write_run(source, target, report, supply, rows)
    return f"voltages moved by {percent:g}% of {supply:g} V, worst drop now {worst:.3f}%"


def pin_rects(lef, pin):
    """Return every RECT of a pin in a LEF view."""
    rects = []
    inside = False
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if words[:2] == ["PIN", pin]:
                inside = True
            elif words[:2] == ["END", pin]:
                inside = False
            elif inside and words[:1] == ["RECT"]:
                rects.append(tuple(float(word) for word in words[1:5]))
    return rects


class Voltages:
    """The tile's node voltages, looked up at the nearest node."""

    def __init__(self, rows):
        self.rows = {}
        for row in rows:
            key = round(float(row["Y location"]), 3)
            self.rows.setdefault(key, []).append((float(row["X location"]), float(row["Voltage"])))
        for nodes in self.rows.values():
            nodes.sort()
        self.heights = sorted(self.rows)

    def at(self, x, y):
        index = bisect.bisect_left(self.heights, y)
        near = [self.heights[i] for i in (index - 1, index) if 0 <= i < len(self.heights)]
        nodes = self.rows[min(near, key=lambda height: abs(height - y))]
        index = bisect.bisect_left(nodes, (x,))
        candidates = [nodes[i] for i in (index - 1, index) if 0 <= i < len(nodes)]
        return min(candidates, key=lambda node: abs(node[0] - x))[1]


# No sign-off run of the top exists yet, so the top's side of the check is developed on a
# folder of the top's shape made from the tile's own files: twelve copies and 24 SRAMs in a
# layout of the top's outline, the tile's nodes repeated in each spine bay as the top's own
# cells, and nodes along each copy's supply pins at the tile's voltages under them, larger
# toward the die's east and west ends. Replace it by the real run as soon as there is one.
def top(source, target, lef, sram_mw):
    """Write a top-shaped run folder from the tile's run and LEF view."""
    report, supply, rows = read_run(source)
    library = Library([lef])
    tile = next(macro for macro in library.macros.values() if macro.kind.startswith("BLOCK"))
    width, height = tile.width, tile.height
    pitch = width + CHANNEL
    die = (2 * MARGIN + COLUMNS * width + (COLUMNS - 1) * CHANNEL, 2 * height + SPINE)

    # Place the copies, north row N and south row FS, and each bay's SRAMs in the spine
    copies = []
    components = []
    for index in range(2 * COLUMNS):
        column = index % COLUMNS
        north = index < COLUMNS
        x = MARGIN + column * pitch
        y = height + SPINE if north else 0.0
        copies.append((f"tile_bay[{index}].tile", x, y, "N" if north else "FS"))
        components.append((f"tile_bay\\[{index}\\].tile", tile.name, x, y, "N" if north else "FS"))
        components.append((f"tile_bay\\[{index}\\].slot_bank.memory", "fakeram_256x128",
                           x + (5.0 if north else 25.0), height + 12.0, "N"))
        components.append((f"tile_bay\\[{index}\\].averaged_bank.memory", "fakeram_256x64",
                           x + 50.0, height + (54.0 if north else 12.0), "N"))
    os.makedirs(os.path.join(target, "layout"), exist_ok=True)
    with open(os.path.join(target, "layout", "final.def"), "w") as stream:
        stream.write("# generated by tests/cases/route_ir_cases.py top: a stand-in for the top's placement\n")
        stream.write(f"VERSION 5.8 ;\nDESIGN ice_top ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                     f"DIEAREA ( 0 0 ) ( {round(die[0] * 1000)} {round(die[1] * 1000)} ) ;\n"
                     f"COMPONENTS {len(components)} ;\n")
        for name, master, x, y, orient in components:
            stream.write(f"    - {name} {master} + FIXED ( {round(x * 1000)} {round(y * 1000)} ) {orient} ;\n")
        stream.write("END COMPONENTS\nEND DESIGN\n")

    # Repeat the tile's nodes in each bay of the spine, then add nodes along each copy's pins
    top_rows = {}
    for rail in RAILS:
        ideal = supply if rail == "VDD" else 0.0
        voltages = Voltages(rows[rail])
        nodes = []
        for column in range(COLUMNS):
            for row in rows[rail]:
                nodes.append({**row, "Instance": f"bay{column}_{row['Instance']}",
                              "X location": f"{MARGIN + column * pitch + float(row['X location']):.4f}",
                              "Y location": f"{height + (SPINE - height) / 2 + float(row['Y location']):.4f}"})
        for name, x, y, orient in copies:
            scale = 1.0 + abs(x + width / 2 - die[0] / 2) / die[0]
            for left, bottom, right, upper in pin_rects(lef, rail):
                middle = (bottom + upper) / 2
                for along in (left, (left + right) / 2, right):
                    drop = abs(ideal - voltages.at(along, middle)) * scale
                    placed = y + (middle if orient == "N" else height - middle)
                    nodes.append({"Instance": name, "Terminal": rail, "Layer": "M6",
                                  "X location": f"{x + along:.4f}", "Y location": f"{placed:.4f}",
                                  "Voltage": f"{ideal - drop if rail == 'VDD' else drop:.6f}"})
        top_rows[rail] = nodes

    tile_power = report["figures"]["power_mw"]
    sram_power = sram_mw * 2 * COLUMNS * SRAMS_PER_BAY
    figures = {"macro_power_mw": 2 * COLUMNS * tile_power + sram_power,
               "power_mw": (2 * COLUMNS + COLUMNS / 2) * tile_power + sram_power}
    stand_in = {"name": "ice_top", "top": "ice_top", "note": "stand-in written by tests/cases/route_ir_cases.py",
                "figures": figures}
    worst = write_run(source, target, stand_in, supply, top_rows)
    return f"{len(copies)} copies and {len(components) - len(copies)} SRAMs, worst drop {worst:.3f}%"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=("lowered", "top"))
    parser.add_argument("source", help="the tile's sign-off run folder")
    parser.add_argument("target", help="folder to write")
    parser.add_argument("--percent", type=float, default=3.0, help="shift of the voltages, lowered")
    parser.add_argument("--lef", default="build/ice_tile/pnr/views/ice_tile.lef", help="the tile's LEF view, top")
    parser.add_argument("--sram-mw", type=float, default=2.0, help="power counted for each SRAM, top")
    args = parser.parse_args()

    print(f"route_ir_cases: writing {args.target} from {args.source}", flush=True)
    if args.case == "lowered":
        text = lowered(args.source, args.target, args.percent)
    else:
        text = top(args.source, args.target, args.lef, args.sram_mw)
    print(f"route_ir_cases: {args.target}: {text}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
