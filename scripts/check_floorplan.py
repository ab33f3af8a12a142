#!/usr/bin/env python3
"""Floorplan and scan checks of a placed layout."""

import argparse
import fnmatch
import re
import sys
import tomllib

from layout_files import Design, Library, component_box, read_config, utilization
from tile_utilization import TILE_UTILIZATION

# Targets of each level
RULES = {
    "ice_tile": {
        "utilization": TILE_UTILIZATION,
        "aspect": (1.5, 0.15),
        "even_rows": True,
        "pin_edges": [("*", "south")],
    },
    "ice_top": {
        "aspect": (3.0, 0.5),
        "pin_edges": [("smp_*", "west"), ("clk", "west"), ("rst_n", "west"), ("scan_*", "west"),
                      ("rpt_*", "east")],
        "tiles": {"columns": 6, "north": "N", "south": "FS", "channel": 8.0},
    },
}

TOLERANCE = 0.001


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, text):
        print(f"check_floorplan: {name}: {'ok' if passed else 'FAIL'}: {text}", flush=True)
        if not passed:
            self.failures += 1


def check_placement(report, design, library):
    missing = [name for name in design.components if design.components[name].master not in library.macros]
    unplaced = [name for name, component in design.components.items() if component.status == "UNPLACED"]
    report.item("placement", not missing and not unplaced,
                f"{len(design.components)} instances, {len(unplaced)} unplaced, "
                f"{len(missing)} without a LEF master {missing[:3]}")
    return not missing


def check_outline(report, design, rules, limits):
    left, bottom, right, top = design.die
    aspect = (right - left) / (top - bottom)
    area = (right - left) * (top - bottom)
    bounds = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2" and "max" in goal]
    if bounds:
        report.item("die area", area <= min(bounds) + TOLERANCE, f"{area:.1f} um2 against at most {min(bounds)} um2")
    else:
        report.item("die area", True, f"{area:.1f} um2, no goal")
    target, margin = rules["aspect"]
    report.item("aspect", abs(aspect - target) <= margin,
                f"die {right - left:.3f} x {top - bottom:.3f} um, {aspect:.2f}:1 against {target}:1 +- {margin}")
    if rules.get("even_rows"):
        rows = len(set(round(row[1], 4) for row in design.rows))
        report.item("rows", rows > 0 and rows % 2 == 0, f"{rows} rows, an even number keeps the rail order when mirrored")


def check_utilization(report, design, library, rules):
    percent, cell_area, core_area = utilization(design, library)
    text = f"{percent:.2f}% ({cell_area:.1f} um2 of cells, taps and macros in {core_area:.1f} um2 of core)"
    if "utilization" in rules:
        target, margin = rules["utilization"]
        report.item("utilization", abs(percent - target) <= margin, f"{text} against {target}% +- {margin}")
    else:
        report.item("utilization", True, text + ", no target")


def check_keepouts(report, design, library, settings):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0") or 0)
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0") or 0)
    zones = []
    for component in design.components.values():
        if library.is_macro(component.master):
            left, bottom, right, top = component_box(design, library, component)
            zones.append((component.name, (left - halo_x, bottom - halo_y, right + halo_x, top + halo_y)))
    for index, (box, soft) in enumerate(design.blockages):
        if not soft:
            zones.append((f"blockage {index}", box))
    intruders = []
    for component in design.components.values():
        if library.is_macro(component.master) or component.status == "UNPLACED":
            continue
        left, bottom, right, top = component_box(design, library, component)
        for name, zone in zones:
            if left < zone[2] - TOLERANCE and zone[0] < right - TOLERANCE and \
               bottom < zone[3] - TOLERANCE and zone[1] < top - TOLERANCE:
                intruders.append(f"{component.name} in {name}")
                break
    report.item("keep-outs", not intruders,
                f"{len(zones)} macro halos ({halo_x} x {halo_y} um) and hard blockages, "
                f"{len(intruders)} cells inside {intruders[:3]}")


def check_pins(report, design, rules):
    wrong = []
    count = 0
    for port in design.ports.values():
        if port.use in ("POWER", "GROUND"):
            continue
        count += 1
        edge = design.pin_edge(port)
        wanted = next((side for pattern, side in rules["pin_edges"] if fnmatch.fnmatchcase(port.name, pattern)), None)
        if wanted is None or edge != wanted:
            wrong.append(f"{port.name} on '{edge}', wanted {wanted}")
    report.item("pin sides", count > 0 and not wrong, f"{count} signal pins, {len(wrong)} misplaced {wrong[:3]}")


def check_tiles(report, design, library, rules):
    tiles = [component for component in design.components.values()
             if library.is_macro(component.master) and not component.master.startswith("fakeram")]
    expected = 2 * rules["columns"]
    if len(tiles) != expected:
        report.item("macro orientation", False, f"{len(tiles)} tiles, {expected} expected")
        return
    middle = (design.die[1] + design.die[3]) / 2
    north = sorted((tile for tile in tiles if tile.y > middle), key=lambda tile: tile.x)
    south = sorted((tile for tile in tiles if tile.y <= middle), key=lambda tile: tile.x)
    wrong = [f"{tile.name} {tile.orient}" for tile in north if tile.orient != rules["north"]]
    wrong += [f"{tile.name} {tile.orient}" for tile in south if tile.orient != rules["south"]]
    report.item("macro orientation", len(north) == len(south) == rules["columns"] and not wrong,
                f"{len(north)} tiles north ({rules['north']}), {len(south)} south ({rules['south']}), "
                f"{len(wrong)} turned wrongly {wrong[:3]}")
    widest = 0.0
    for row in (north, south):
        for west, east in zip(row, row[1:]):
            widest = max(widest, east.x - component_box(design, library, west)[2])
    report.item("channels", widest <= rules["channel"] + TOLERANCE,
                f"widest channel between tiles {widest:.3f} um against {rules['channel']} um")


def check_layers(report, design, library, settings, limits):
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer")
    supply_layer = routing.get("top_supply_layer")
    if not top_layer or not supply_layer:
        report.item("routing layers", False, "the limits give no top_layer or top_supply_layer")
        return
    configured = settings.get("MAX_ROUTING_LAYER")
    report.item("flow top layer", configured == top_layer,
                f"MAX_ROUTING_LAYER {configured} against the limit {top_layer}")
    highest = library.layer_index(top_layer)
    high_pins = sorted({layer for port in design.ports.values() if port.use not in ("POWER", "GROUND")
                        for layer, _ in port.shapes if library.layer_index(layer) > highest})
    high_wires = sorted(layer for layer in design.wire_layers if library.layer_index(layer) > highest)
    report.item("signal layers", not high_pins and not high_wires,
                f"signal pins and wires up to {top_layer}, above it: pins {high_pins}, wires {high_wires}")
    supply = [layer for port in design.ports.values() if port.use in ("POWER", "GROUND") for layer, _ in port.shapes]
    top_supply = max(supply, key=library.layer_index) if supply else None
    report.item("supply pins", top_supply == supply_layer,
                f"highest supply pin layer {top_supply} against {supply_layer}")


def check_scan(report, design, library, settings):
    plain = [c.name for c in design.components.values() if c.master.startswith("DFF")]
    scan = {name for name, c in design.components.items() if c.master.startswith("SDF")}
    report.item("scan flops", not plain,
                f"{len(scan)} scan flops, {len(plain)} flops without scan {plain[:3]}")

    pins = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pins[(instance, pin)] = net

    # Spare flops hold 0 on no chain: named spare_*, QN open, D, SI and SE on a tie-low cell
    tied_low = {net for net, connections in design.nets.items()
                if any(pin == "L" and design.components.get(instance) is not None
                       and design.components[instance].master.startswith("TIELO") for instance, pin in connections)}
    spares = {name for name in scan if name.startswith("spare_") and (name, "QN") not in pins
              and all(pins.get((name, pin)) in tied_low for pin in ("D", "SI", "SE"))}
    scan -= spares
    stitched = any((name, "SI") in pins for name in scan)
    scan_ins = sorted((name for name in design.ports if re.match(r"^scan_in\[\d+\]$", name)),
                      key=lambda name: int(re.search(r"\d+", name).group()))
    stitching = "scan_stitch" in settings.get("POST_GLOBAL_PLACE_TCL", "") + settings.get("SPARE_AFTER_TCL", "")
    if not stitched:
        report.item("scan chains", not stitching,
                    "no scan input is connected" + (", though the flow stitches" if stitching
                                                    else ", and this level's flow does not stitch yet"))
        return

    # Follow each chain from its scan input to a scan output, through buffers and inverters
    def next_step(net):
        """Return the net after the chain element on a net, and whether the chain ends there."""
        frontier = [net]
        for _ in range(64):
            following = []
            for current in frontier:
                for instance, pin in design.nets.get(current, []):
                    master = design.components[instance].master if instance in design.components else ""
                    if instance == "PIN" and re.match(r"^scan_out\[\d+\]$", pin):
                        return None, True, None
                    if instance in scan and pin == "SI":
                        return pins.get((instance, "QN")), False, instance
                    if pin.startswith("scan_in[") and library.is_macro(master):
                        return pins.get((instance, pin.replace("scan_in", "scan_out"))), False, None
                    if pin == "D" and master.startswith(("DLL", "DHL")):
                        return pins.get((instance, "Q")), False, None
                    if re.match(r"^(BUF|INV|HB)", master) and pin == "A":
                        following.append(pins.get((instance, "Y")))
            frontier = [net for net in following if net]
        return None, False, None

    complete = 0
    visited = set()
    lengths = []
    for port in scan_ins:
        net = design.ports[port].net
        length = 0
        ended = False
        for _ in range(len(scan) + 100):
            net, ended, flop = next_step(net)
            if flop:
                visited.add(flop)
                length += 1
            if ended or net is None:
                break
        lengths.append(length)
        complete += ended
    report.item("scan chains", complete == len(scan_ins) and len(visited) == len(scan),
                f"{complete} of {len(scan_ins)} chains reach a scan output, lengths {lengths}, "
                f"{len(scan) - len(visited)} scan flops in no chain"
                + (f", {len(spares)} spare flops" if spares else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the level's flow configuration")
    parser.add_argument("--limits", required=True, help="the level's locked limits")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("def_file", help="placed DEF")
    args = parser.parse_args()

    report = Report()
    print(f"check_floorplan: reading {args.def_file}", flush=True)
    library = Library(args.lef)
    design = Design(args.def_file)
    settings = read_config(args.config)
    with open(args.limits, "rb") as stream:
        limits = tomllib.load(stream)
    rules = RULES.get(design.name)
    if rules is None or settings.get("DESIGN_NAME") != design.name:
        print(f"check_floorplan: FAIL: no targets for design '{design.name}' "
              f"with configuration for '{settings.get('DESIGN_NAME')}'")
        return 1

    if check_placement(report, design, library):
        check_outline(report, design, rules, limits)
        check_utilization(report, design, library, rules)
        check_keepouts(report, design, library, settings)
        if "tiles" in rules:
            check_tiles(report, design, library, rules["tiles"])
        check_pins(report, design, rules)
        check_layers(report, design, library, settings, limits)
        check_scan(report, design, library, settings)

    print(f"check_floorplan: {design.name}: {report.failures} failed", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
