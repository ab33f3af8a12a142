#!/usr/bin/env python3
"""IR drop of the tile and the top against the shared limit."""

import argparse
import csv
import json
import os
import re
import sys
import tomllib

from layout_files import Library, Placement, component_box

# Targets
TOTAL_DROP_PCT = 3.0              # per rail, the top's drop at a tile plus the tile's own
SRAM_COUNT = 24
SRAM_PREFIX = "fakeram"
RAILS = ("VDD", "VSS")
FIGURE_TOLERANCE_MV = 0.05        # the report rounds its figures to 0.01 mV
SUPPLY_TOLERANCE_V = 0.0005
POWER_TOLERANCE_MW = 0.01

SUPPLY = re.compile(r"^Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", re.MULTILINE)


class Unjudged(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = []

    def item(self, name, passed, text):
        print(f"ir_share: {name}: {'ok' if passed else 'FAIL'}: {text}", flush=True)
        if not passed:
            self.failures.append(name)


def configuration(limits_path):
    """Return the sign-off configuration that a limits file belongs to."""
    return os.path.basename(limits_path).removesuffix(".limits.toml")


class Run:
    """Figures and node voltages of one level's sign-off run."""

    def __init__(self, folder, level):
        self.folder = folder
        self.level = level
        path = os.path.join(folder, "report.json")
        try:
            with open(path) as stream:
                report = json.load(stream)
        except (OSError, ValueError) as error:
            raise Unjudged(f"{path}: {error}")
        if report.get("name") != level:
            raise Unjudged(f"{path} is the run of '{report.get('name')}', not {level}")
        self.figures = report.get("figures", {})
        missing = [name for name in ("ir_drop_pct", "ir_drop_mv", "macro_power_mw", "power_mw")
                   if name not in self.figures]
        if missing:
            raise Unjudged(f"{path} has no {', '.join(missing)}; the run must include power and ir")

        log = os.path.join(folder, "ir", "VDD.log")
        match = SUPPLY.search(read_text(log))
        if not match:
            raise Unjudged(f"{log} gives no supply voltage")
        self.supply = float(match.group(1))

        # Read every node, as the drop from its rail's ideal voltage
        self.nodes = {}
        for rail in RAILS:
            path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
            ideal = self.supply if rail == "VDD" else 0.0
            nodes = []
            try:
                with open(path, newline="") as stream:
                    for row in csv.DictReader(stream):
                        nodes.append((row["Instance"], float(row["X location"]), float(row["Y location"]),
                                      abs(ideal - float(row["Voltage"]))))
            except (OSError, KeyError, ValueError) as error:
                raise Unjudged(f"{path}: {error}")
            if not nodes:
                raise Unjudged(f"{path} has no nodes")
            self.nodes[rail] = nodes

    def worst(self, rail, box=None):
        """Return the worst node of a rail, within a box if one is given."""
        nodes = self.nodes[rail]
        if box is not None:
            nodes = [node for node in nodes if box[0] <= node[1] <= box[2] and box[1] <= node[2] <= box[3]]
        return max(nodes, key=lambda node: node[3]) if nodes else None

    def percent(self, volts):
        return 100.0 * volts / self.supply

    def show_figures(self):
        figures = self.figures
        print(f"ir_share: {self.level} run {self.folder}: ir_drop_pct {figures['ir_drop_pct']:.4f}, "
              f"ir_drop_mv {figures['ir_drop_mv']:.2f}, macro_power_mw {figures['macro_power_mw']:.3f}, "
              f"power_mw {figures['power_mw']:.3f}, supply {self.supply:.3f} V", flush=True)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise Unjudged(str(error))


def read_limits(path):
    try:
        with open(path, "rb") as stream:
            return tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unjudged(f"{path}: {error}")


def share(limits, path):
    value = limits.get("limits", {}).get("ir_drop_pct")
    if value is None:
        raise Unjudged(f"{path} gives no ir_drop_pct")
    return float(value)


def check_own(report, run, limit):
    """Judge a run's own worst drop on each rail, and its figures against the nodes."""
    worst_mv = 0.0
    for rail in RAILS:
        instance, x, y, volts = run.worst(rail)
        worst_mv = max(worst_mv, 1000 * volts)
        report.item(f"{run.level} {rail}", run.percent(volts) <= limit,
                    f"{1000 * volts:.2f} mV, {run.percent(volts):.3f}% at {instance} ({x:.3f}, {y:.3f}) "
                    f"against at most {limit:g}%")
    stated = run.figures["ir_drop_mv"]
    report.item(f"{run.level} figures", abs(stated - worst_mv) <= FIGURE_TOLERANCE_MV,
                f"report.json gives {stated:.2f} mV ({run.figures['ir_drop_pct']:.4f}%), "
                f"the voltage files {worst_mv:.2f} mV")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", default="build/signoff/ice_tile", help="the tile's sign-off run folder")
    parser.add_argument("--top", default="build/signoff/ice_top", help="the top's sign-off run folder")
    parser.add_argument("--top-def", help="the top's final DEF (default the top run's layout/final.def)")
    parser.add_argument("--tile-lef", default="build/ice_tile/pnr/views/ice_tile.lef", help="the tile's LEF view")
    parser.add_argument("--tile-limits", default="signoff/ice_tile.limits.toml", help="the tile's limits")
    parser.add_argument("--top-limits", default="signoff/ice_top.limits.toml", help="the top's limits")
    args = parser.parse_args()

    report = Report()
    try:
        top_limits = read_limits(args.top_limits)
        tile_share = share(read_limits(args.tile_limits), args.tile_limits)
        top_share = share(top_limits, args.top_limits)
        report.item("shares", tile_share + top_share <= TOTAL_DROP_PCT,
                    f"tile {tile_share:g}% and top {top_share:g}% of {TOTAL_DROP_PCT:g}% a rail")

        # Judge the tile's own run
        print(f"ir_share: reading {args.tile}", flush=True)
        tile = Run(args.tile, configuration(args.tile_limits))
        tile.show_figures()
        check_own(report, tile, tile_share)

        # Judge the top's own run
        print(f"ir_share: reading {args.top}", flush=True)
        top = Run(args.top, configuration(args.top_limits))
        top.show_figures()
        check_own(report, top, top_share)
        report.item("supply", abs(tile.supply - top.supply) <= SUPPLY_TOLERANCE_V,
                    f"tile run at {tile.supply:.3f} V, top run at {top.supply:.3f} V")

        # Find the tile copies and the SRAMs in the top's layout
        top_def = args.top_def or os.path.join(args.top, "layout", "final.def")
        if not os.path.exists(top_def):
            raise Unjudged(f"no {top_def}")
        if not os.path.exists(args.tile_lef):
            raise Unjudged(f"no {args.tile_lef}")
        library = Library([args.tile_lef])
        tile_masters = [name for name, macro in library.macros.items() if macro.kind.startswith("BLOCK")]
        if len(tile_masters) != 1:
            raise Unjudged(f"{args.tile_lef} holds {len(tile_masters)} blocks, not one")
        print(f"ir_share: reading the placement of {top_def}", flush=True)
        layout = Placement(top_def)
        copies = sorted((component for component in layout.components.values() if component.master == tile_masters[0]),
                        key=lambda component: [int(part) if part.isdigit() else part
                                               for part in re.split(r"(\d+)", component.name)])
        srams = [component for component in layout.components.values() if component.master.startswith(SRAM_PREFIX)]
        if not copies:
            raise Unjudged(f"{top_def} places no {tile_masters[0]}")

        # The top's macro power holds each tile copy at its own run's power, so the SRAMs
        # must account for the rest
        per_sram = top_limits.get("power", {}).get("macro_mw", {})
        unknown = sorted({sram.master for sram in srams if sram.master not in per_sram})
        if unknown:
            raise Unjudged(f"{args.top_limits} gives no macro_mw for {', '.join(unknown)}")
        needed = sum(float(per_sram[sram.master]) for sram in srams)
        counted = top.figures["macro_power_mw"]
        tiles = len(copies) * tile.figures["power_mw"]
        rest = counted - tiles
        report.item("SRAM power", len(srams) == SRAM_COUNT and rest >= needed - POWER_TOLERANCE_MW,
                    f"macro_power_mw {counted:.3f} mW, less {len(copies)} tile copies at "
                    f"{tile.figures['power_mw']:.3f} mW, leaves {rest:.3f} mW for {len(srams)} SRAMs "
                    f"({SRAM_COUNT} expected) against at least {needed:.1f} mW")

        # Add the top's worst drop at each copy's pins to the tile's own worst drop
        for rail in RAILS:
            own = tile.percent(tile.worst(rail)[3])
            worst = None
            for copy in copies:
                box = component_box(layout, library, copy)
                node = top.worst(rail, box)
                if node is None:
                    raise Unjudged(f"the top's {rail} voltages have no node within {copy.name} {box}")
                total = top.percent(node[3]) + own
                name = copy.name.replace("\\", "")
                print(f"ir_share: {rail} at {name} ({copy.orient} at {copy.x:.3f}, {copy.y:.3f}): "
                      f"top {top.percent(node[3]):.3f}% at ({node[1]:.3f}, {node[2]:.3f}) + tile {own:.3f}% "
                      f"= {total:.3f}%", flush=True)
                if worst is None or total > worst[0]:
                    worst = (total, name)
            report.item(f"combined {rail}", worst[0] <= TOTAL_DROP_PCT,
                        f"{worst[0]:.3f}% at {worst[1]}, worst of {len(copies)} copies, "
                        f"against at most {TOTAL_DROP_PCT:g}%")
    except Unjudged as error:
        print(f"ir_share: FAIL: cannot judge: {error}", flush=True)
        return 2

    print(f"ir_share: {len(report.failures)} failed", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
