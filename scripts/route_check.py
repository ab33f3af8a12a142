#!/usr/bin/env python3
"""Routed-layout check of a level."""

import argparse
import os
import re
import sys
import tomllib

from layout_files import Library, RoutedDesign, component_box, core_box, manufacturing_grid
from own_check import pending_rows

# Targets
ROUTER_VIOLATION_LIMIT = 0
SETUP_SLACK_LIMIT = 0.0           # ps, slow corner
HOLD_SLACK_LIMIT = 0.0            # ps, fast corner
TILE_ORIENTATIONS = ("N", "FS")
SRAM_PREFIX = "fakeram"
TOLERANCE = 0.0005                # um

GROUPS = ("drc", "nets", "cells", "macros", "supply", "slack")
SUPPLY_USES = ("POWER", "GROUND")
STRIPE_SHAPES = ("STRIPE", "RING", "WIRE", "COREWIRE", "RECT", "POLYGON")
VIOLATION = re.compile(r"^violation type:", re.MULTILINE)
LOG_COUNT = re.compile(r"Number of violations = (\d+)|route again: (\d+) violations left")


def listing(names, count=3):
    """Return the first few names in parentheses, or nothing."""
    if not names:
        return ""
    return f" ({', '.join(names[:count])}{', ...' if len(names) > count else ''})"


class Unjudged(Exception):
    pass


class Report:
    def __init__(self):
        self.layout_failures = []
        self.slack_failures = []
        self.items = 0

    def item(self, name, passed, text, slack=False):
        print(f"route_check: {name}: {'ok' if passed else 'FAIL'}: {text}", flush=True)
        self.items += 1
        if not passed:
            (self.slack_failures if slack else self.layout_failures).append(name)


def stock_files(work, level):
    base = f"asap7/{level}/base"
    return {
        "def": f"{work}/results/{base}/6_final.def",
        "drc": f"{work}/reports/{base}/5_route_drc.rpt",
        "log": f"{work}/logs/{base}/5_2_route.log",
        "slack": f"{work}/reports/{base}/6_final_slack.rpt",
    }


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise Unjudged(str(error))


def check_router(report, drc_path, log_path):
    counts = []
    sources = []

    # Count the markers of the router's report, which it leaves empty when it finds none
    if os.path.exists(drc_path) and os.path.getsize(drc_path) > 0:
        found = len(VIOLATION.findall(read_text(drc_path)))
        if not found:
            raise Unjudged(f"{drc_path} is not empty but lists no violation")
        counts.append(found)
        sources.append(f"{found} in {os.path.basename(drc_path)}")
    else:
        sources.append(f"{os.path.basename(drc_path)} {'empty' if os.path.exists(drc_path) else 'missing'}")

    # Take the router's last count from its log, once the route has finished
    if os.path.exists(log_path):
        text = read_text(log_path)
        matches = LOG_COUNT.findall(text)
        if matches and "Complete detail routing" in text:
            last = int(matches[-1][0] or matches[-1][1])
            counts.append(last)
            sources.append(f"{last} at the end of {os.path.basename(log_path)}")
        else:
            sources.append(f"{os.path.basename(log_path)} without a finished route")
    else:
        sources.append(f"{os.path.basename(log_path)} missing")

    # Judge nothing from an empty report alone
    if not counts:
        raise Unjudged(f"no count of router violations: {', '.join(sources)}")
    worst = max(counts)
    report.item("router violations", worst <= ROUTER_VIOLATION_LIMIT,
                f"{worst} ({', '.join(sources)}) against at most {ROUTER_VIOLATION_LIMIT}")


def check_nets(report, design):
    signal = [name for name in design.nets if name not in design.special
              and design.net_use.get(name, "SIGNAL") not in SUPPLY_USES]
    joined = [name for name in signal if len(design.nets[name]) >= 2]
    unrouted = [name for name in joined if name not in design.wired]
    report.item("unrouted nets", not unrouted,
                f"{len(joined)} signal nets of two or more connections, {len(unrouted)} without wiring"
                f"{listing(unrouted, 5)}; {len(signal) - len(joined)} nets of one connection are not judged")


def check_cells(report, design, library):
    left, bottom, right, top = design.die
    missing, unplaced, outside = [], [], []
    for component in design.components.values():
        if component.master not in library.macros:
            missing.append(component.name)
        elif component.status == "UNPLACED":
            unplaced.append(component.name)
        else:
            box = component_box(design, library, component)
            if box[0] < left - TOLERANCE or box[1] < bottom - TOLERANCE or \
               box[2] > right + TOLERANCE or box[3] > top + TOLERANCE:
                outside.append(f"{component.name} at ({component.x:.3f}, {component.y:.3f})")
    report.item("placed cells", not (missing or unplaced or outside),
                f"{len(design.components)} instances, {len(unplaced)} unplaced{listing(unplaced)}, "
                f"{len(outside)} outside the die{listing(outside)}, {len(missing)} without a LEF master{listing(missing)}")


def inside(box, area):
    return box[0] >= area[0] - TOLERANCE and box[1] >= area[1] - TOLERANCE and \
        box[2] <= area[2] + TOLERANCE and box[3] <= area[3] + TOLERANCE


def check_macros(report, design, library, grid):
    macros = [component for component in design.components.values()
              if component.master in library.macros and library.is_macro(component.master)]
    tiles = [macro for macro in macros if not macro.master.startswith(SRAM_PREFIX)]
    if not macros:
        for name in ("macro placement", "macro overlaps", "macro grid", "tile orientation", "macro status"):
            report.item(name, True, "no hardened tiles or SRAMs")
        return
    boxes = {macro.name: component_box(design, library, macro) for macro in macros}
    core = core_box(design)
    count = f"{len(tiles)} tiles and {len(macros) - len(tiles)} SRAMs"

    # Keep each macro inside the die and the core
    outside = [name for name, box in boxes.items() if not (inside(box, design.die) and inside(box, core))]
    report.item("macro placement", not outside,
                f"{count}, {len(outside)} outside the die or core{listing(outside)}")

    # Look for any two macros that share area
    overlaps = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        a = boxes[first]
        for second in names[index + 1:]:
            b = boxes[second]
            if a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE:
                overlaps.append(f"{first} and {second}")
    report.item("macro overlaps", not overlaps, f"{count}, {len(overlaps)} overlapping pairs{listing(overlaps)}")

    # Keep each origin on the manufacturing grid
    def on_grid(value):
        steps = value / grid
        return abs(steps - round(steps)) < 1e-6
    off_grid = [f"{macro.name} at ({macro.x}, {macro.y})" for macro in macros
                if not (on_grid(macro.x) and on_grid(macro.y))]
    report.item("macro grid", not off_grid, f"{count}, {len(off_grid)} off the {grid} um grid{listing(off_grid)}")

    turned = [f"{tile.name} {tile.orient}" for tile in tiles if tile.orient not in TILE_ORIENTATIONS]
    report.item("tile orientation", not turned,
                f"{len(tiles)} tiles, {len(turned)} in other orientations than {'/'.join(TILE_ORIENTATIONS)}{listing(turned)}")

    loose = [f"{macro.name} {macro.status}" for macro in macros if macro.status != "FIXED"]
    report.item("macro status", not loose, f"{count}, {len(loose)} not FIXED{listing(loose)}")


def net_kinds(design):
    kinds = {}
    for port in design.ports.values():
        if port.use in SUPPLY_USES and port.net:
            kinds[port.net] = port.use
    for name, use in design.net_use.items():
        if use in SUPPLY_USES:
            kinds[name] = use
    for net in design.special.values():
        if net.use in SUPPLY_USES:
            kinds[net.name] = net.use
    return kinds


def check_supply(report, design, library, top_layer):
    supply_pins = {pin.name for macro in library.macros.values() for pin in macro.pins.values()
                   if pin.use in SUPPLY_USES}
    kinds = net_kinds(design)

    # Gather each supply pin's nets, from explicit and wildcard connections
    explicit = {}
    wildcard = {}
    lists = [(net.name, net.connections) for net in design.special.values()] + list(design.nets.items())
    for name, connections in lists:
        for instance, pin in connections:
            if pin not in supply_pins or instance == "PIN":
                continue
            if instance == "*":
                wildcard.setdefault(pin, set()).add(name)
            else:
                explicit.setdefault((instance, pin), set()).add(name)

    count = 0
    loose, wrong = [], []
    for component in design.components.values():
        macro = library.macros.get(component.master)
        if macro is None:
            continue
        for pin in macro.pins.values():
            if pin.use not in SUPPLY_USES:
                continue
            count += 1
            nets = explicit.get((component.name, pin.name), set()) | wildcard.get(pin.name, set())
            if not nets:
                loose.append(f"{component.name}/{pin.name}")
            elif len(nets) > 1 or kinds.get(next(iter(nets))) != pin.use:
                wrong.append(f"{component.name}/{pin.name} ({pin.use}) on {' '.join(sorted(nets))}")
    report.item("supply pins", count > 0 and not loose and not wrong,
                f"{count} supply pins, {len(loose)} on no net{listing(loose)}, {len(wrong)} on a wrong net{listing(wrong)}")

    # Look for a pin or a stripe of each supply net on the top supply layer
    def highest(layers):
        return max(layers, key=library.layer_index) if layers else "none"

    parts = []
    short = []
    for name in sorted(kinds):
        pin_layers = {layer for port in design.ports.values() if port.net == name for layer, _ in port.shapes}
        net = design.special.get(name)
        stripe_layers = {layer for layer, shapes in (net.wire_layers.items() if net else [])
                         if any(shape in STRIPE_SHAPES for shape in shapes)}
        if top_layer not in pin_layers | stripe_layers:
            short.append(name)
        parts.append(f"{name} ({kinds[name]}) pins up to {highest(pin_layers)}, stripes up to {highest(stripe_layers)}")
    both = {"POWER", "GROUND"} <= set(kinds.values())
    report.item("supply layers", both and not short,
                f"{'; '.join(parts) or 'no supply nets'}, against {top_layer}; {len(short)} short of it{listing(short)}"
                + ("" if both else ", and a power or a ground net is missing"))


def check_slack(report, path, note):
    text = read_text(path)
    stage = text.split("\n", 1)[0]
    if not stage.startswith("stage 6_final"):
        raise Unjudged(f"{path} is not the final stage's timing ('{stage}')")

    def figure(label):
        match = re.search(rf"^{re.escape(label)}: (-?[0-9.]+) ps", text, re.MULTILINE)
        if not match:
            raise Unjudged(f"{path} gives no '{label}'")
        return float(match.group(1))

    setup = figure("worst setup slack (slow)")
    total = figure("total negative slack (slow)")
    hold = figure("worst hold slack (fast)")
    hold_slow = figure("worst hold slack (slow)")
    passed = setup >= SETUP_SLACK_LIMIT
    report.item("setup slack", passed, f"{setup:.1f} ps at the slow corner (total {total:.1f} ps) "
                f"against at least {SETUP_SLACK_LIMIT:g} ps{'' if passed else note}", slack=True)
    passed = hold >= HOLD_SLACK_LIMIT
    report.item("hold slack", passed, f"{hold:.1f} ps at the fast corner ({hold_slow:.1f} ps at the slow) "
                f"against at least {HOLD_SLACK_LIMIT:g} ps{'' if passed else note}", slack=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("ice_tile", "ice_top", "ice_tile_macs2", "ice_top_macs2"), help="the level")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--work", help="the level's flow folder (default build/LEVEL/pnr)")
    parser.add_argument("--def", dest="def_file", help="final DEF (default the flow's 6_final.def)")
    parser.add_argument("--drc", help="the router's violation report (default 5_route_drc.rpt)")
    parser.add_argument("--route-log", help="the detailed route's log (default 5_2_route.log)")
    parser.add_argument("--slack", help="final timing summary (default 6_final_slack.rpt)")
    parser.add_argument("--limits", help="the level's limits (default signoff/LEVEL.limits.toml)")
    parser.add_argument("--key", help="the check's key in the pending list, which may excuse slack only")
    parser.add_argument("--pending", default="tb/pending", help="pending list")
    parser.add_argument("--only", default=",".join(GROUPS), help=f"items to check, of {','.join(GROUPS)}")
    args = parser.parse_args()

    groups = args.only.split(",")
    if not set(groups) <= set(GROUPS):
        parser.error(f"--only takes {','.join(GROUPS)}")
    files = stock_files(args.work or f"build/{args.level}/pnr", args.level)
    def_file = args.def_file or files["def"]
    rows = pending_rows(args.pending) if args.key else {}
    listed = args.key in rows
    report = Report()

    try:
        # Take the router's count from its report and log
        if "drc" in groups:
            check_router(report, args.drc or files["drc"], args.route_log or files["log"])

        # Read the final DEF once for every layout item
        if {"nets", "cells", "macros", "supply"} & set(groups):
            limits_path = args.limits or f"signoff/{args.level}.limits.toml"
            try:
                with open(limits_path, "rb") as stream:
                    top_layer = tomllib.load(stream).get("routing", {}).get("top_supply_layer")
            except (OSError, tomllib.TOMLDecodeError) as error:
                raise Unjudged(f"{limits_path}: {error}")
            if not top_layer:
                raise Unjudged(f"{limits_path} gives no top_supply_layer")
            if not os.path.exists(def_file):
                raise Unjudged(f"no {def_file}")
            print(f"route_check: reading {def_file}", flush=True)
            try:
                library = Library(args.lef)
            except OSError as error:
                raise Unjudged(str(error))
            design = RoutedDesign(def_file)
            if design.name != args.level.removesuffix("_macs2") or design.die is None:
                raise Unjudged(f"{def_file} holds design '{design.name}', not {args.level}")
            if "nets" in groups:
                check_nets(report, design)
            if "cells" in groups:
                check_cells(report, design, library)
            if "macros" in groups:
                grid = manufacturing_grid(args.lef)
                if not grid:
                    raise Unjudged("no LEF gives a MANUFACTURINGGRID")
                check_macros(report, design, library, grid)
            if "supply" in groups:
                check_supply(report, design, library, top_layer)

        # Judge the final timing, which the pending list may excuse
        if "slack" in groups:
            note = f", listed in {args.pending} as {args.key}: {rows[args.key]}" if listed else ""
            check_slack(report, args.slack or files["slack"], note)
    except Unjudged as error:
        print(f"route_check: FAIL: cannot judge: {error}", flush=True)
        return 2

    failures = report.layout_failures + report.slack_failures
    print(f"route_check: {args.level}: {len(failures)} of {report.items} items failed", flush=True)

    # A pending row may excuse slack, never the layout, so a layout failure then ends with 3,
    # which CI never counts as a listed miss
    if report.layout_failures and listed:
        print(f"route_check: FAIL: {args.pending} lists {args.key}, which excuses slack only, "
              f"not {', '.join(report.layout_failures)}", flush=True)
        return 3
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
