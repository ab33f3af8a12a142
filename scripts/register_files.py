#!/usr/bin/env python3
"""Register-file note from the flat timing reports and the routed tile."""

import argparse
import collections
import hashlib
import heapq
import os
import re
import subprocess
import sys
import textwrap

from layout_files import Design, Library, half_perimeter, pin_position

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
GENERATOR = "scripts/register_files.py"
COPIES = 12
CORNERS = ("slow", "fast")
CHECKS = (("setup", "slow"), ("hold", "fast"))
FILES = (
    ("sample", "u_sample_rf", "ice_sample_rf"),
    ("accumulator", "u_acc_rf", "ice_acc_rf"),
)
HEADER = ("mode", "corner", "tile netlist", "tile parasitics", "top netlist", "top parasitics",
          "top layout", "constraints", "clock period", "tile copies", "unannotated nets with loads",
          "session time", "paths")
LAYOUT_KEYS = ("tile netlist", "tile parasitics", "top netlist", "top parasitics", "top layout")
ROW = re.compile(r"^(tile_bay\[(\d+)\]\.tile) (R0|MX|R180|MY) (sample|accumulator) (setup|hold) "
                 r"(-?\d+\.\d) (\S+) (\S+)$")
READ_DEPTH = 8
READ_NET_LIMIT = 40.0


class Failure(Exception):
    pass


def progress(text):
    print(f"register_files: {text}", flush=True)


# Reports

def read_report(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such report")
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[-1] != "end of report":
        raise Failure(f"{path}: no 'end of report' line, so the report is cut short")

    header = {}
    rows = []
    in_paths = False
    for number, line in enumerate(lines[:-1], start=1):
        if in_paths:
            fields = line.split()
            if len(fields) == 7 and fields[4:] == ["none", "-", "-"]:
                raise Failure(f"{path}, line {number}: the timer found no {fields[2]} {fields[3]} path "
                              f"in {fields[0]}")
            match = ROW.match(line)
            if not match:
                raise Failure(f"{path}, line {number}: unparsed line '{line}'")
            copy, bay, orientation, unit, check, slack, start, end = match.groups()
            rows.append({"copy": copy, "bay": int(bay), "orientation": orientation, "file": unit,
                         "check": check, "slack": float(slack), "start": start, "end": end})
            continue
        key, colon, value = line.partition(": ")
        if not colon or key not in HEADER or key in header:
            raise Failure(f"{path}, line {number}: unparsed line '{line}'")
        header[key] = value
        in_paths = key == "paths"

    missing = [key for key in HEADER if key not in header]
    if missing:
        raise Failure(f"{path}: no '{missing[0]}' section")
    if header["mode"] != "func":
        raise Failure(f"{path}: mode {header['mode']}, expected func")
    if header["corner"] not in CORNERS:
        raise Failure(f"{path}: corner {header['corner']}, expected one of {', '.join(CORNERS)}")
    if header["unannotated nets with loads"] != "0":
        raise Failure(f"{path}: {header['unannotated nets with loads']} nets with loads have no parasitics")
    if header["tile copies"] != str(COPIES):
        raise Failure(f"{path}: {header['tile copies']} tile copies, expected {COPIES}")

    # Every copy needs each file's setup and hold path, once
    paths = {}
    for row in rows:
        key = (row["copy"], row["file"], row["check"])
        if key in paths:
            raise Failure(f"{path}: {row['copy']} has two {row['file']} {row['check']} paths")
        paths[key] = row
    copies = sorted({row["copy"] for row in rows}, key=lambda name: int(re.search(r"\d+", name).group()))
    if len(copies) != COPIES:
        raise Failure(f"{path}: paths of {len(copies)} tile copies, expected {COPIES}")
    for copy in copies:
        for unit, _, _ in FILES:
            for check, _ in CHECKS:
                if (copy, unit, check) not in paths:
                    raise Failure(f"{path}: {copy} has no {unit} {check} path")
    return header, paths, copies


def read_reports(paths):
    reports = {}
    for path in paths:
        header, found, copies = read_report(path)
        corner = header["corner"]
        if corner in reports:
            raise Failure(f"{path}: a second report of the {corner} corner")
        reports[corner] = (header, found, copies)
        progress(f"read {path}: {corner} corner, {len(copies)} copies")
    for corner in CORNERS:
        if corner not in reports:
            raise Failure(f"no report of the {corner} corner among {', '.join(paths)}")

    # Both corners must time the same layout and place every copy alike
    slow, fast = (reports[corner] for corner in CORNERS)
    for key in LAYOUT_KEYS + ("constraints",):
        if slow[0][key] != fast[0][key]:
            raise Failure(f"the corners read different {key} files")
    if slow[2] != fast[2]:
        raise Failure("the corners time different tile copies")
    for key, row in slow[1].items():
        if fast[1][key]["orientation"] != row["orientation"]:
            raise Failure(f"{row['copy']} has another orientation at the fast corner")
    return reports


# Layout files and their stamp

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def check_stamp(stamp, paths):
    if not os.path.isfile(stamp):
        raise Failure(f"{stamp}: no layout stamp")
    stamped = {}
    with open(stamp) as stream:
        for line in stream:
            digest, _, path = line.strip().partition("  ")
            stamped[path] = digest
    hashes = {}
    for path in paths:
        if path not in stamped:
            raise Failure(f"{stamp} does not list {path}")
        if not os.path.isfile(path):
            raise Failure(f"{path}: no such layout file")
        hashes[path] = sha256(path)
        if hashes[path] != stamped[path]:
            raise Failure(f"{path} changed after the sessions ran, so run make register-files again")
    return hashes


# Routed tile

ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class RoutedTile(Design):
    """A routed DEF with each net's wiring and the vias it defines."""

    def __init__(self, path):
        self.wire_length = {}
        self.wiring = {}
        self.via_layers = {}
        self.in_vias = False
        super().__init__(path)

    def header(self, statement):
        if statement[0] != "-":
            self.in_vias = statement[0] == "VIAS"
            super().header(statement)
            return
        if not self.in_vias:
            return
        layers = []
        for position, word in enumerate(statement[:-2]):
            if word == "+" and statement[position + 1] == "LAYERS":
                layers += statement[position + 2:position + 5]
            elif word == "+" and statement[position + 1] in ("RECT", "POLYGON"):
                layers.append(statement[position + 2])
        self.via_layers[statement[1]] = layers

    def read_nets(self, statement):
        super().read_nets(statement)
        name = statement[1]
        self.wire_length[name] = routed_length(statement) / self.units

        # Keep the wiring as text, which costs far less memory than the words
        for position, word in enumerate(statement[:-1]):
            if word == "+" and statement[position + 1] in ROUTING:
                self.wiring[name] = " ".join(statement[position:])
                break


def routed_length(words):
    """Sum the lengths of a net's wire segments, in DEF units."""
    total = 0.0
    routed = False
    previous = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER"):
            routed = True
            previous = None
        elif word == "+":
            routed = False
        elif word in ("NEW", "VIRTUAL"):
            previous = None
        elif word == "RECT" and routed:
            index = words.index(")", index) + 1
            continue
        elif word == "(" and routed:
            close = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            x = previous[0] if x == "*" else float(x)
            y = previous[1] if y == "*" else float(y)
            if previous is not None:
                total += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            index = close + 1
            continue
        index += 1
    return total


class Shapes:
    """Pin shapes of the cells and the layers of the vias, from LEF files."""

    def __init__(self, paths, routing):
        self.pins = {}
        self.vias = {}
        for path in paths:
            self.read(path)
        self.vias = {name: [layer for layer in routing if layer in layers] for name, layers in self.vias.items()}

    def read(self, path):
        macro = pin = via = layer = None
        with open(path) as stream:
            for number, line in enumerate(stream, start=1):
                words = line.split()
                key = words[0] if words else ""
                if key == "MACRO":
                    macro = words[1]
                elif macro is None and key == "VIA":
                    via = words[1]
                    self.vias[via] = []
                elif via is not None and key == "LAYER":
                    self.vias[via].append(words[1])
                elif via is not None and words[:2] == ["END", via]:
                    via = None
                elif macro is not None and key == "PIN":
                    pin = words[1]
                    self.pins[(macro, pin)] = []
                elif pin is not None and key == "LAYER":
                    layer = words[1]
                elif pin is not None and key == "RECT":
                    try:
                        rect = tuple(float(value) for value in words[1:5])
                    except ValueError:
                        raise Failure(f"{path}, line {number}: unparsed line '{line.strip()}'")
                    self.pins[(macro, pin)].append((layer, rect))
                elif pin is not None and words[:2] == ["END", pin]:
                    pin = None
                elif macro is not None and words[:2] == ["END", macro]:
                    macro = None


def orient_box(box, orient, width, height):
    """Return a box of a cell's own frame in the frame of the cell placed with an orientation."""
    flip = {"N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
            "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y),
            "W": lambda x, y: (height - y, x), "E": lambda x, y: (y, width - x),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (height - y, width - x)}[orient]
    corners = [flip(box[0], box[1]), flip(box[2], box[3])]
    xs, ys = [x for x, _ in corners], [y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def pin_boxes(design, library, shapes, instance, pin):
    """Return the shapes of a pin of a net on the routed tile, as layer and box in DEF units."""
    units = design.units
    if instance == "PIN":
        port = design.ports.get(pin)
        if port is None or port.position is None or not port.shapes:
            raise Failure(f"port {pin} has no placed shape")
        boxes = []
        for layer, box in port.shapes:
            placed = orient_box(box, port.orient, 0.0, 0.0)
            boxes.append((layer, placed[0] + port.position[0], placed[1] + port.position[1],
                          placed[2] + port.position[0], placed[3] + port.position[1]))
    else:
        component = design.components[instance]
        macro = library.macros[component.master]
        own = shapes.pins.get((component.master, pin))
        if not own:
            raise Failure(f"{component.master}: pin {pin} has no shape in the LEF")
        boxes = []
        for layer, box in own:
            placed = orient_box(box, component.orient, macro.width, macro.height)
            boxes.append((layer, placed[0] + component.x, placed[1] + component.y,
                          placed[2] + component.x, placed[3] + component.y))
    return [(layer,) + tuple(round(value * units) for value in box) for layer, *box in boxes]


class Netlist:
    """Connections of the routed tile, by instance and net."""

    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    port = design.ports.get(pin)
                    if port is not None and port.direction == "INPUT":
                        self.driver[net] = instance
                    else:
                        self.loads[net].append((instance, pin))
                elif self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = instance
                    self.outputs[instance].append(net)
                else:
                    self.loads[net].append((instance, pin))
                    self.inputs[instance].append(net)

    def direction(self, instance, pin):
        macro = self.library.macros.get(self.design.components[instance].master)
        return macro.pins[pin].direction if macro and pin in macro.pins else ""

    def is_register(self, instance):
        master = self.design.components[instance].master
        return self.library.is_sequential(master) or self.library.is_macro(master)


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    for index, (_, hierarchy, _) in enumerate(FILES):
        if plain(name).startswith(hierarchy + "."):
            return index
    return None


def attribute_area(netlist):
    """Sum the tile's cell area and each file's share, by name and by connection."""
    design, library = netlist.design, netlist.library
    other = len(FILES)
    select = re.compile(r"^(%s)\.g_read\[\d+\]\.select\[" % "|".join(hierarchy for _, hierarchy, _ in FILES))

    # Label registers: bit i for file i, the bit after them for anything else
    def register_label(instance):
        unit = unit_of(instance) if instance != "PIN" else None
        return 1 << (other if unit is None else unit)

    def select_label(instance):
        if instance != "PIN" and select.match(plain(instance)):
            return 1 << unit_of(instance)
        return register_label(instance) << (other + 1)

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 200000))
    sources_of = {}
    sinks_of = {}

    def sources(instance):
        if instance not in sources_of:
            sources_of[instance] = 0
            mask = 0
            for net in netlist.inputs[instance]:
                driver = netlist.driver.get(net)
                if driver is None:
                    continue
                if driver == "PIN" or netlist.is_register(driver):
                    mask |= register_label(driver)
                else:
                    mask |= sources(driver)
            sources_of[instance] = mask
        return sources_of[instance]

    # Sink masks keep select registers in the low bits and other registers above them
    def sinks(instance):
        if instance not in sinks_of:
            sinks_of[instance] = 0
            mask = 0
            for net in netlist.outputs[instance]:
                for load, _ in netlist.loads[net]:
                    if load == "PIN" or netlist.is_register(load):
                        mask |= select_label(load)
                    else:
                        mask |= sinks(load)
            sinks_of[instance] = mask
        return sinks_of[instance]

    parts = collections.defaultdict(float)
    total = 0.0
    for name, component in design.components.items():
        master = component.master
        if library.is_physical_only(master):
            continue
        area = library.area(master)
        total += area
        unit = unit_of(name)
        if unit is not None:
            part = "named"
        elif netlist.is_register(name):
            continue
        else:
            fed, feeds = sources(name), sinks(name)
            units = range(other)
            read = [index for index in units if fed == 1 << index]
            decode = [index for index in units if feeds == 1 << index]
            write = [index for index in units
                     if feeds and feeds & ~((1 << index) | (1 << (index + other + 1))) == 0]
            part = None
            if read:
                unit, part = read[0], "clock" if plain(name).startswith("clkbuf") else "read"
            elif decode:
                unit, part = decode[0], "decode"
            elif write:
                unit, part = write[0], "write"
            if part is None:
                continue
        parts[(unit, part)] += area
    return total, parts


def read_nets(netlist, hierarchy):
    """Return the nets from a file's registers to the next registers, as read_nets.py walks them."""
    design, library = netlist.design, netlist.library
    sources = [name for name, component in design.components.items()
               if library.is_sequential(component.master) and not component.master.startswith("ICG")
               and plain(name).startswith(hierarchy + ".")]
    frontier = {net for source in sources for net in netlist.outputs[source]}
    seen = set(frontier)
    for _ in range(READ_DEPTH):
        following = set()
        for net in frontier:
            for instance, pin in netlist.loads[net]:
                if instance == "PIN" or pin == "SI" or netlist.is_register(instance):
                    continue
                following.update(net for net in netlist.outputs[instance] if net not in seen)
        seen.update(following)
        frontier = following
    return seen


def source_register(netlist, net):
    """Return the register behind a net's buffers and inverters, or the net's driver."""
    driver = netlist.driver.get(net, "PIN")
    while driver != "PIN" and not netlist.is_register(driver) and len(netlist.inputs[driver]) == 1:
        driver = netlist.driver.get(netlist.inputs[driver][0], "PIN")
    return plain(driver)


# Routed distance from driver to loads

# Wire points within this distance of a pin shape, in DEF units, touch the pin
PIN_TOLERANCE = 2


def wiring(name, text, vias):
    """Return a net's wires, vias and patches from its routing statement, in DEF units."""
    words = text.split()
    wires, stacks, patches = [], [], []
    layer = previous = None
    virtual = False
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words) and words[index + 1] in ROUTING + ("SHIELD",):
            index += 1
        elif word == "+":
            index += 1
            while index < len(words) and words[index] != "+":
                index += 1
        elif word in ROUTING or word == "NEW":
            layer, previous, virtual = words[index + 1], None, False
            index += 2
        elif word == "SHIELD":
            layer, previous, virtual = words[index + 2], None, False
            index += 3
        elif word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "VIRTUAL":
            virtual = True
            index += 1
        elif word == "(":
            close = words.index(")", index)
            fields = words[index + 1:close]
            if len(fields) not in (2, 3) or previous is None and "*" in fields[:2]:
                raise Failure(f"net {name}: unparsed point '( {' '.join(fields)} )'")
            x = previous[0] if fields[0] == "*" else int(fields[0])
            y = previous[1] if fields[1] == "*" else int(fields[1])
            if previous is not None and not virtual and (x, y) != previous:
                if x != previous[0] and y != previous[1]:
                    raise Failure(f"net {name}: diagonal wire from {previous} to {(x, y)} on {layer}")
                wires.append((layer, previous, (x, y)))
            previous, virtual = (x, y), False
            index = close + 1
        elif word == "RECT" and previous is not None and words[index + 1] == "(" and words[index + 6] == ")":
            patches.append((layer, previous))
            index += 7
        elif word in vias and previous is not None:
            layers = vias[word]
            if layer not in layers or len(layers) < 2:
                raise Failure(f"net {name}: via {word} does not join {layer} to another routing layer")
            stacks.append((previous, layers))
            layer = layers[-1] if layer == layers[0] else layers[0]
            index += 1
        else:
            raise Failure(f"net {name}: unparsed word '{word}' in its wiring")
    return wires, stacks, patches


def driver_pin(netlist, net):
    for instance, pin in netlist.design.nets[net]:
        if instance == "PIN":
            port = netlist.design.ports.get(pin)
            if port is not None and port.direction == "INPUT":
                return instance, pin
        elif netlist.direction(instance, pin) == "OUTPUT":
            return instance, pin
    raise Failure(f"net {net} has no driver pin")


def touches(box, other, tolerance):
    return (box[0] <= other[2] + tolerance and other[0] <= box[2] + tolerance
            and box[1] <= other[3] + tolerance and other[1] <= box[3] + tolerance)


def routed_reach(netlist, shapes, vias, net):
    """Walk a net's routed wires from its driver pin and return the distance to each load pin.

    The wires become a graph of points on each layer: segment ends, vias, patches, crossings
    and the points where a wire meets a pin shape. A pin is a node of its own joined at no
    length to every point on its shapes, so the metal inside a cell counts as no wire.
    """
    design, library = netlist.design, netlist.library
    text = design.wiring.get(net, "")
    wires, stacks, patches = wiring(net, text, vias)
    edges = collections.defaultdict(list)

    def join(first, second, length, kind="wire"):
        edges[first].append((second, length, kind))
        edges[second].append((first, length, kind))

    # Collect the points of every layer
    points = set()
    for layer, start, end in wires:
        points.add((layer,) + start)
        points.add((layer,) + end)
    for point, layers in stacks:
        stack = [(layer,) + point for layer in layers]
        points.update(stack)
        for lower, upper in zip(stack, stack[1:]):
            join(lower, upper, 0)
    for layer, point in patches:
        points.add((layer,) + point)
    across = [wire for wire in wires if wire[1][1] == wire[2][1]]
    along = [wire for wire in wires if wire[1][0] == wire[2][0]]
    for layer, (left, y), (right, _) in across:
        for other, (x, bottom), (_, top) in along:
            if other == layer and min(left, right) <= x <= max(left, right) and min(bottom, top) <= y <= max(bottom, top):
                points.add((layer, x, y))

    # Join each pin to the wire points on its shapes
    pins = []
    contacts = []
    for instance, pin in design.nets[net]:
        node = ("pin", instance, pin)
        boxes = pin_boxes(design, library, shapes, instance, pin)
        pins.append((node, boxes))
        for layer, left, bottom, right, top in boxes:
            left, bottom = left - PIN_TOLERANCE, bottom - PIN_TOLERANCE
            right, top = right + PIN_TOLERANCE, top + PIN_TOLERANCE
            for wire_layer, start, end in wires:
                if wire_layer != layer:
                    continue
                low_x, high_x = sorted((start[0], end[0]))
                low_y, high_y = sorted((start[1], end[1]))
                if low_x > right or high_x < left or low_y > top or high_y < bottom:
                    continue
                x = min(max((left + right) // 2, low_x, left), high_x, right)
                y = min(max((bottom + top) // 2, low_y, bottom), high_y, top)
                points.add((layer, x, y))
                contacts.append((node, (layer, x, y)))
            for point in points:
                if point[0] == layer and left <= point[1] <= right and bottom <= point[2] <= top:
                    contacts.append((node, point))
    for node, point in contacts:
        join(node, point, 0, "pin")

    # Join pins that overlap, which reach each other through their own metal
    for number, (node, boxes) in enumerate(pins):
        for other, other_boxes in pins[number + 1:]:
            if any(box[0] == other_box[0] and touches(box[1:], other_box[1:], PIN_TOLERANCE)
                   for box in boxes for other_box in other_boxes):
                join(node, other, 0, "abutting")

    # Cut each wire at the points that lie on it
    rows = collections.defaultdict(list)
    columns = collections.defaultdict(list)
    for layer, x, y in points:
        rows[(layer, y)].append(x)
        columns[(layer, x)].append(y)
    for layer, start, end in wires:
        if start[1] == end[1]:
            y = start[1]
            low, high = sorted((start[0], end[0]))
            cuts = sorted({x for x in rows[(layer, y)] if low <= x <= high})
            for first, second in zip(cuts, cuts[1:]):
                join((layer, first, y), (layer, second, y), second - first)
        else:
            x = start[0]
            low, high = sorted((start[1], end[1]))
            cuts = sorted({y for y in columns[(layer, x)] if low <= y <= high})
            for first, second in zip(cuts, cuts[1:]):
                join((layer, x, first), (layer, x, second), second - first)

    # Walk from the driver pin, shortest route first
    driver = ("pin",) + driver_pin(netlist, net)
    distance = {driver: 0}
    before = {driver: (None, "start")}
    queue = [(0, 0, driver)]
    order = 0
    while queue:
        length, _, node = heapq.heappop(queue)
        if length > distance[node]:
            continue
        for following, step, kind in edges[node]:
            if following not in distance or length + step < distance[following]:
                distance[following] = length + step
                before[following] = (node, kind)
                order += 1
                heapq.heappush(queue, (length + step, order, following))

    reach = {}
    abutting = []
    for node, _ in pins:
        if node == driver:
            continue
        if node not in distance:
            unrouted = "" if text else " (the net has no routed wire)"
            raise Failure(f"read net {net}: load {plain(node[1])}/{node[2]} is not reached from "
                          f"{plain(driver[1])}/{driver[2]} through the routed wires{unrouted}")
        reach[node[1:]] = distance[node] / design.units
        if before[node][1] == "abutting":
            abutting.append(node[1:])
    if not reach:
        raise Failure(f"read net {net} has no load")
    return reach, abutting, (driver, before)


def route_of(trace, load, units):
    """Return the points from the driver pin to a load, with the routed distance at each."""
    driver, before = trace
    node = ("pin",) + load
    route = []
    while node is not None:
        route.append(node)
        node = before[node][0]
    route.reverse()
    steps = []
    travelled = 0
    for previous, node in zip([None] + route, route):
        if previous is not None and previous[0] != "pin" and node[0] != "pin":
            travelled += abs(node[1] - previous[1]) + abs(node[2] - previous[2])
        steps.append((node, travelled / units))
    return steps



def box_gap(boxes, other_boxes):
    """Return the least Manhattan distance between two pins' shapes, in DEF units."""
    gaps = []
    for box in boxes:
        for other in other_boxes:
            gap_x = max(0, other[1] - box[3], box[1] - other[3])
            gap_y = max(0, other[2] - box[4], box[2] - other[4])
            gaps.append(gap_x + gap_y)
    return min(gaps)


def measure_file(netlist, shapes, vias, hierarchy):
    """Return the read nets of a file with their half perimeter, wire and farthest load."""
    design, library = netlist.design, netlist.library
    names = sorted(read_nets(netlist, hierarchy))
    measured = {}
    for name in names:
        reach, abutting, trace = routed_reach(netlist, shapes, vias, name)
        load = max(reach, key=reach.get)
        wire = design.wire_length[name]

        # Hold the walk between the straight distance of the pins and the net's whole wire
        driver = trace[0][1:]
        driver_boxes = pin_boxes(design, library, shapes, *driver)
        for other, length in reach.items():
            gap = box_gap(driver_boxes, pin_boxes(design, library, shapes, *other)) / design.units
            if length < gap - 2 * PIN_TOLERANCE / design.units or length > wire + 1e-6:
                raise Failure(f"read net {name}: {length:.3f} um to {plain(other[0])}/{other[1]} lies outside "
                              f"{gap:.3f} um between the pins and {wire:.3f} um of wire")
        measured[name] = {"net": name, "box": half_perimeter(design, library, name), "wire": wire,
                          "reach": reach[load], "load": load, "driver": driver, "abutting": abutting,
                          "trace": trace, "loads": reach}
    return measured


def summary(netlist, measured):
    longest = max(measured.values(), key=lambda entry: entry["wire"])
    farthest = max(measured.values(), key=lambda entry: entry["reach"])
    over = sorted((entry for entry in measured.values() if entry["wire"] > READ_NET_LIMIT),
                  key=lambda entry: -entry["wire"])
    for entry in [longest, farthest] + over:
        entry["source"] = source_register(netlist, entry["net"])
    return {"count": len(measured), "longest": longest, "farthest": farthest,
            "widest": max(entry["box"] for entry in measured.values()), "over": over,
            "abutting": sum(len(entry["abutting"]) for entry in measured.values())}


def print_route(design, entry):
    steps = route_of(entry["trace"], entry["load"], design.units)
    progress(f"route of {plain(entry['net'])} to its farthest load")
    for node, travelled in steps:
        if node[0] == "pin":
            place = f"pin {plain(node[1])}/{node[2]}"
        else:
            place = f"{node[0]} ({node[1] / design.units:.3f}, {node[2] / design.units:.3f})"
        print(f"  {travelled:8.3f} um  {place}")


# Note

def table(title, columns, rows):
    """Return a simple table with a title, under a table directive."""
    cells = [[str(value) for value in row] for row in [columns] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(columns))]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(row):
        return ("   " + " ".join(value.ljust(width) for value, width in zip(row, widths))).rstrip()

    text = [f".. table:: {title} (generated by {GENERATOR})", "", rule, line(cells[0]), rule]
    text += [line(row) for row in cells[1:]]
    text += [rule, ""]
    return "\n".join(text)


def prose(text):
    """Wrap a paragraph or a list of bullets to the width of the other documents."""
    lines = []
    for item in text.strip("\n").split("\n"):
        indent = "  " if item.startswith("* ") else ""
        lines.append(textwrap.fill(item, width=88, subsequent_indent=indent, break_on_hyphens=False))
    return "\n".join(lines) + "\n"


def local(name, copy):
    return "``" + name[len(copy) + 1:] + "``" if name.startswith(copy + "/") else "``" + name + "``"


def write_note(path, reports, hashes, tile_area, parts, nets, commit, macs=1):
    slow_header = reports["slow"][0]
    copies = reports["slow"][2]
    slow_paths = reports["slow"][1]
    orientation = {copy: slow_paths[(copy, "sample", "setup")]["orientation"] for copy in copies}
    bay = {copy: slow_paths[(copy, "sample", "setup")]["bay"] for copy in copies}
    placed = collections.Counter(orientation.values())
    unit_area = {index: sum(area for (unit, part), area in parts.items() if unit == index and part != "write")
                 for index in range(len(FILES))}

    def slack(copy, unit, check):
        corner = dict(CHECKS)[check]
        return reports[corner][1][(copy, unit, check)]

    text = []

    def add(block):
        plain_text = not block.startswith((".. ", "   ")) and "\n=" not in block and "\n-" not in block
        text.append(prose(block) if plain_text and block.strip() else block)

    add(".. Generated by scripts/register_files.py from the routed layouts (make register-files).\n"
        "   Edit the generator, not this file.\n")
    add("Register files\n==============\n")
    if macs == 2:
        add("Each tile contains two register files. The sample file (``ice_sample_rf``, instance "
            "``u_sample_rf``) holds 64 entries of 18 bits. At MACS = 2 it reads four entries each "
            "cycle through one-hot selects into the operand registers of both multipliers (``a_re_q``, "
            "``a_im_q``, ``b_re_q`` and ``b_im_q`` of ``g_lane[0].u_cmac`` and ``g_lane[1].u_cmac``), "
            "besides the stored-vector word that goes to ``avg_wdata``. The accumulator file "
            "(``ice_acc_rf``, instance ``u_acc_rf``) holds 44 entries of 48 bits and reads two entries "
            "each cycle into the accumulator operands ``acc_q`` of both lanes and, in power mode, into "
            "their A operand registers ``a_re_q`` and ``a_im_q``. Both files and every register they "
            "feed lie inside the tile, so no read path crosses into the top.\n")
    else:
        add("Each tile contains two register files. The sample file (``ice_sample_rf``, instance "
        "``u_sample_rf``) holds 64 entries of 18 bits. At MACS = 1 it reads two entries each cycle "
        "through one-hot selects into the multiplier's operand registers (``a_re_q``, ``a_im_q``, "
        "``b_re_q`` and ``b_im_q`` of ``g_lane[0].u_cmac``), besides the stored-vector word that goes "
        "to ``avg_wdata``. The accumulator file (``ice_acc_rf``, instance ``u_acc_rf``) holds 44 "
        "entries of 48 bits and reads one entry each cycle into the accumulator operand ``acc_q`` "
        "and, in power mode, into the A operand registers ``a_re_q`` and ``a_im_q``. Both files "
        "and every register they feed lie inside the tile, so no read path crosses into the top.\n")
    add(f"``ice_tile`` is one hardened layout placed {len(copies)} times, "
        f"{placed['R0']} copies as placed (R0) and {placed['MX']} mirrored about the x axis (MX). "
        "Area and wiring are therefore the same in every copy, and only the timing can differ, "
        "through the clock that the top delivers to each copy.\n")

    # Area
    add("Area\n----\n")
    add("The routed tile netlist is flat. Synthesis keeps the hierarchical names only on registers "
        "and clock gates (for example ``u_acc_rf.g_entry[0].value[0]$_DFF_P_``). Every gate has a "
        "generated name such as ``_25439_``, and the buffers that timing repair and the clock tree "
        "add have names of their own without a prefix (``rebuffer1591``, ``hold7925``, "
        "``clkbuf_0__07351_``). The cells of each file are therefore found in three ways:\n")
    add("* Registers and clock gates whose names begin with ``u_sample_rf.`` or ``u_acc_rf.``.\n"
        "* Cells that nothing but the file's own registers and clock gates feed, through other "
        "gates. These are the read multiplexers with their buffers, and the buffers of the file's "
        "gated clocks.\n"
        "* Cells that feed nothing but the file's select registers, which are the select decoders.\n")
    add("Cells without a prefix that neither rule takes are not attributed to a file. Among them is "
        "the logic that feeds only a file's entries or clock gates (write data and write enables), "
        "which the RTL builds in ``ice_tile``. It is listed below for reference and left out of "
        "the totals. The tile's cell area is that of every cell except fillers, decaps and tap "
        "cells, from the cell sizes of the kit's LEF.\n")
    rows = []
    for label, part in (("Registers and clock gates, by name", "named"),
                        ("Read multiplexers and buffers", "read"),
                        ("Gated-clock buffers", "clock"),
                        ("Select decoders", "decode")):
        rows.append([label] + [f"{parts.get((index, part), 0.0):.1f}" for index in range(len(FILES))])
    rows.append(["Total"] + [f"{unit_area[index]:.1f}" for index in range(len(FILES))])
    rows.append([f"Share of the tile's {tile_area:.1f} um2"]
                + [f"{100 * unit_area[index] / tile_area:.2f}%" for index in range(len(FILES))])
    rows.append(["Write side, not attributed"]
                + [f"{parts.get((index, 'write'), 0.0):.1f}" for index in range(len(FILES))])
    add(table("Cell area of the register files in um2, routed tile",
              ["Part", "ice_sample_rf", "ice_acc_rf"], rows))

    # Read paths
    period = slow_header["clock period"]
    add("Read paths\n----------\n")
    add("The read paths are timed flat, with the top's netlist and parasitics and the tile's netlist "
        f"and parasitics read once for each copy, in functional mode at a clock period of {period}. "
        "Setup is checked with the slow libraries of the kit (SS) and hold with the fast ones (FF), "
        "one session for each corner. The sample-file reads start at the file's entries and select "
        "registers and end at the D pins of the operand registers. The accumulator-file reads start "
        "at its entries and select registers and end at the D pins of ``acc_q``, ``a_re_q`` and "
        "``a_im_q``. Slacks are in ps.\n")
    rows = []
    for copy in copies:
        row = [bay[copy], f"``{copy}``", orientation[copy]]
        for unit, _, _ in FILES:
            for check, _ in CHECKS:
                row.append(f"{slack(copy, unit, check)['slack']:.1f}")
        rows.append(row)
    add(table("Worst read slack of each tile copy in ps",
              ["Bay", "Copy", "Orient.", "Sample setup", "Sample hold", "Acc. setup", "Acc. hold"], rows))

    spread = {}
    rows = []
    for unit, _, _ in FILES:
        for check, corner in CHECKS:
            values = [slack(copy, unit, check)["slack"] for copy in copies]
            spread[(unit, check)] = max(values) - min(values)
            for placed_as in ("R0", "MX"):
                members = [copy for copy in copies if orientation[copy] == placed_as]
                worst = min(members, key=lambda copy: slack(copy, unit, check)["slack"])
                worst_path = slack(worst, unit, check)
                same = sum(1 for copy in members
                           if local(slack(copy, unit, check)["start"], copy) == local(worst_path["start"], worst)
                           and local(slack(copy, unit, check)["end"], copy) == local(worst_path["end"], worst))
                rows.append([unit.capitalize(), f"{check} ({corner})", placed_as, f"{worst_path['slack']:.1f}",
                             worst_path["bay"], local(worst_path["start"], worst), local(worst_path["end"], worst),
                             f"{same} of {len(members)}"])
    add("The worst path of each file, check and orientation is listed below with its start and end "
        "points inside the tile. The last column counts the copies of that orientation whose worst "
        "path has the same start and end points.\n")
    add(table("Worst read path of each file, check and orientation",
              ["File", "Check", "Orient.", "Slack ps", "Bay", "Startpoint", "Endpoint", "Same path"], rows))
    widest = max(spread.values())
    failing = sum(1 for copy in copies for unit, _, _ in FILES for check, _ in CHECKS
                  if slack(copy, unit, check)["slack"] < 0)
    verdict = ("Every read path meets setup and hold in every copy." if not failing else
               f"{failing} of the {len(copies) * len(FILES) * len(CHECKS)} worst read slacks are negative.")
    add(f"The copies differ by at most {widest:.1f} ps in any of the four slacks. {verdict}\n")

    # Read nets
    add("Read nets\n---------\n")
    add("The read nets of a file are those from its entries and select registers to the next "
        f"registers, at most {READ_DEPTH} cells on, as ``scripts/read_nets.py`` walks them (scan inputs "
        "excluded). For the sample file they include the stored-vector word read into ``avg_wdata``. "
        "Each read net is measured in three ways on the tile's routed DEF:\n")
    add("* The routed wire, summed over every segment of the net.\n"
        "* The half perimeter of the box around the net's pins.\n"
        "* The routed distance from the driver pin to the farthest load pin, along the wires. This is "
        "the length that the signal travels to its last load.\n")
    add(f"The specification's limit of {READ_NET_LIMIT:g} um on the read nets is held against the "
        "routed wire, summed over every segment, which ``scripts/read_nets.py`` also checks. The other "
        "two measures are given for reference, and both can be far below the wire of a net with many "
        "loads.\n")
    add("The routed distance is found on a graph of each net's wires. Segment ends, vias, patches and "
        "crossings are points on their layer, a via joins its layers at one point, and a wire point "
        f"within {PIN_TOLERANCE / 1000:.3f} um of a pin shape of the LEF, placed with the cell's "
        "orientation, touches that pin. The metal inside a cell counts as no length. The generator "
        "takes the shortest route from the driver pin to each load pin and fails, naming the net, "
        "if a load cannot be reached. A load whose pin shape overlaps another pin of its net is "
        "taken as reached through that contact and counted. Every route is checked to be no "
        "shorter than the gap between the two pins and no longer than the net's wire.\n")
    rows = []
    for index, (unit, hierarchy, module) in enumerate(FILES):
        longest = nets[index]["longest"]
        rows.append([f"``{module}``", nets[index]["count"], f"``{plain(longest['net'])}``",
                     f"``{longest['source']}``", f"{longest['wire']:.2f}", f"{longest['box']:.2f}",
                     f"{longest['reach']:.2f}"])
    add(table("Read net with the most routed wire of each file, routed tile",
              ["File", "Read nets", "Net", "Driven from", "Routed um", "Half perimeter um",
               "Routed, driver to farthest load um"], rows))
    rows = []
    for index, (unit, hierarchy, module) in enumerate(FILES):
        farthest = nets[index]["farthest"]
        load = farthest["load"]
        rows.append([f"``{module}``", f"``{plain(farthest['net'])}``", f"``{farthest['source']}``",
                     f"``{plain(load[0])}/{load[1]}``", f"{farthest['box']:.2f}", f"{farthest['wire']:.2f}",
                     f"{farthest['reach']:.2f}", f"{nets[index]['widest']:.2f}", len(nets[index]["over"])])
    add(table("Read net of each file with the farthest load, by the routed distance from the driver",
              ["File", "Net", "Driven from", "Farthest load", "Half perimeter um", "Routed um",
               "Routed, driver to farthest load um", "Largest half perimeter um",
               f"Over {READ_NET_LIMIT:g} um"], rows))

    # Misses of the limit
    misses = [(module, entry) for index, (_, _, module) in enumerate(FILES) for entry in nets[index]["over"]]
    abutting = sum(nets[index]["abutting"] for index in range(len(FILES)))
    missing_files = [module for index, (_, _, module) in enumerate(FILES) if nets[index]["over"]]
    if misses:
        add(f"{len(misses)} read nets have more than {READ_NET_LIMIT:g} um of routed wire, "
            f"so {' and '.join('``' + module + '``' for module in missing_files)} "
            f"{'misses' if len(missing_files) == 1 else 'miss'} the specification's limit. "
            + "They are listed below.\n")
        rows = [[f"``{module}``", f"``{plain(entry['net'])}``", f"``{entry['source']}``",
                 f"``{plain(entry['load'][0])}/{entry['load'][1]}``", f"{entry['box']:.2f}", f"{entry['wire']:.2f}",
                 f"{entry['reach']:.2f}"] for module, entry in misses]
        add(table(f"Read nets with more than {READ_NET_LIMIT:g} um of routed wire",
                  ["File", "Net", "Driven from", "Farthest load", "Half perimeter um", "Routed um",
                   "Routed, driver to farthest load um"], rows))
    else:
        add(f"Every read net of both files has at most {READ_NET_LIMIT:g} um of routed wire.\n")
    reached = ("No load is" if not abutting else f"{abutting} loads are" if abutting > 1 else "One load is")
    add(f"{reached} reached only through an overlapping pin. The tile is one layout, so every read net "
        "has the same length in every copy. In the MX copies it runs mirrored about the tile's x axis.\n")

    # Per copy
    add("Each copy\n---------\n")
    add("The read-net columns give each file's most routed wire on one read net.\n")
    rows = []
    for copy in copies:
        row = [bay[copy], f"``{copy}``", orientation[copy]]
        for index in range(len(FILES)):
            row += [f"{unit_area[index]:.1f}", f"{100 * unit_area[index] / tile_area:.2f}%",
                    f"{nets[index]['longest']['wire']:.2f}"]
        rows.append(row)
    add(table("Area and longest read net of each tile copy",
              ["Bay", "Copy", "Orient.", "Sample um2", "Share", "Sample net um",
               "Acc. um2", "Share", "Acc. net um"], rows))

    # Run
    add("Run\n---\n")
    add(f"The figures come from the working tree at commit ``{commit}`` and the layout files below. "
        "``make register-files`` runs the two timing sessions "
        "(``flow/flat/register_files.tcl``) when the layout, the constraints or the script change "
        "and then writes this note. ``make register-files-bad`` shows that the generator refuses a "
        "report cut short, and ``make register-files-bad-wire`` that it fails on a copy of the DEF "
        "from which one wire of the read net with the most wire was cut.\n")
    rows = [[f"``{os.path.relpath(path, ROOT)}``", f"``{digest[:12]}``"] for path, digest in hashes.items()]
    add(table("Layout files read, with the first 12 digits of their SHA-256",
              ["File", "SHA-256"], rows))

    add("Not covered\n-----------\n")
    add("* Crosstalk is not included in the flat timing. The parasitics are those that the flow "
        "extracted from each routed layout.\n"
        "* The SRAMs have typical views only, which both sessions read with the constraints' 10% "
        "derate. No read path passes through them.\n"
        "* The routed distance follows the centre lines of the wires and counts no length in the "
        "vias or in the cells' own pin metal.\n"
        "* The sample file's stored-vector word read into ``avg_wdata`` is not in the read-path "
        "tables, which cover the reads into the multiplier.\n"
        "* Shift mode and the typical corner were not timed, and the reports' hold check at the slow "
        "corner and setup check at the fast corner are left out of this note.\n"
        "* The attribution of unnamed cells by connection is an estimate of the RTL hierarchy. A "
        "gate of a reader's logic that sees only one file's bits counts to that file, and a gate "
        "that synthesis shared between a file and its readers counts to neither.\n")

    with open(path + ".new", "w") as stream:
        stream.write("\n".join(text).rstrip() + "\n")
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", nargs="+", help="per-corner reports of register_files.tcl")
    parser.add_argument("--stamp", help="content stamp of the layout files")
    parser.add_argument("--tile-def", required=True, help="routed DEF of the tile")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF files")
    parser.add_argument("--out", help="note to write")
    parser.add_argument("--macs", type=int, choices=(1, 2), default=1, help="multiply-accumulators a tile")
    parser.add_argument("--nets-only", action="store_true",
                        help="measure the read nets of the DEF and print them, without reports or note")
    parser.add_argument("--check", action="store_true",
                        help="with --nets-only, fail where a read net has more routed wire than the limit")
    parser.add_argument("--loads",
                        help="with --nets-only, write every load of each read net with more routed wire than the "
                             "limit, with its routed distance from the driver, as a table for the read-net repair")
    parser.add_argument("--route", nargs="*",
                        help="read nets whose route to the farthest load is printed, or none for each file's farthest")
    args = parser.parse_args()
    if not args.nets_only and not (args.reports and args.stamp and args.out):
        parser.error("--reports, --stamp and --out are needed unless --nets-only is given")

    try:
        if not args.nets_only:
            reports = read_reports(args.reports)
            header = reports["slow"][0]
            layout = [header[key] for key in LAYOUT_KEYS]
            layout.insert(2, os.path.abspath(args.tile_def))
            hashes = check_stamp(args.stamp, layout)
            progress(f"{len(hashes)} layout files match {args.stamp}")

            result = subprocess.run(["git", "-C", ROOT, "log", "-1", "--format=%h"], capture_output=True, text=True)
            if result.returncode or not result.stdout.strip():
                raise Failure(f"no git commit in {ROOT}: {result.stderr.strip()}")
            commit = result.stdout.strip()

        progress(f"reading {args.tile_def}")
        if not os.path.isfile(args.tile_def):
            raise Failure(f"{args.tile_def}: no such DEF")
        library = Library(args.lef)
        shapes = Shapes(args.lef, library.layers)
        design = RoutedTile(args.tile_def)
        unknown = sorted({component.master for component in design.components.values()
                          if component.master not in library.macros})
        if unknown:
            raise Failure(f"{args.tile_def}: cells without LEF, such as {unknown[0]}")
        vias = dict(shapes.vias)
        vias.update({name: [layer for layer in library.layers if layer in layers]
                     for name, layers in design.via_layers.items()})
        netlist = Netlist(design, library)

        if not args.nets_only:
            tile_area, parts = attribute_area(netlist)
            for index, (_, hierarchy, _) in enumerate(FILES):
                if not parts.get((index, "named")):
                    raise Failure(f"{args.tile_def}: no cell named {hierarchy}.*")
                progress(f"{hierarchy}: {sum(area for (unit, part), area in parts.items() if unit == index and part != 'write'):.1f} um2 "
                         f"of {tile_area:.1f} um2")

        # Walk every read net from its driver to its loads
        nets = []
        measured = {}
        for _, hierarchy, _ in FILES:
            try:
                found = measure_file(netlist, shapes, vias, hierarchy)
            except Failure as failure:
                raise Failure(f"{args.tile_def}: {failure}")
            measured.update(found)
            nets.append(summary(netlist, found))
            longest, farthest = nets[-1]["longest"], nets[-1]["farthest"]
            progress(f"{hierarchy}: {len(found)} read nets, most wire {plain(longest['net'])} "
                     f"{longest['wire']:.2f} um, farthest load {plain(farthest['net'])} {farthest['reach']:.2f} um "
                     f"from {plain(farthest['driver'][0])}/{farthest['driver'][1]} "
                     f"to {plain(farthest['load'][0])}/{farthest['load'][1]}")
            progress(f"{hierarchy}: {len(nets[-1]['over'])} read nets over {READ_NET_LIMIT:g} um of routed wire, "
                     f"{nets[-1]['abutting']} loads reached through an abutting pin")

        # Print the routes asked for
        if args.route is not None:
            by_name = {plain(name): entry for name, entry in measured.items()}
            for name in args.route or [file["farthest"]["net"] for file in nets]:
                if plain(name) not in by_name:
                    raise Failure(f"{name} is not a read net")
                print_route(design, by_name[plain(name)])

        if args.loads:
            over = [entry for file in nets for entry in file["over"]]
            with open(args.loads + ".new", "w") as stream:
                stream.write("# net driver driver_pin load load_pin distance_um: every load of each read net with "
                             f"more than {READ_NET_LIMIT:g} um of routed wire, written by {GENERATOR}\n")
                for entry in over:
                    for (instance, pin), length in sorted(entry["loads"].items(), key=lambda item: item[1]):
                        stream.write(f"{plain(entry['net'])} {plain(entry['driver'][0])} {entry['driver'][1]} "
                                     f"{plain(instance)} {pin} {length:.3f}\n")
            os.replace(args.loads + ".new", args.loads)
            progress(f"wrote the loads of {len(over)} read nets over {READ_NET_LIMIT:g} um of wire to {args.loads}")

        if not args.nets_only:
            write_note(args.out, reports, hashes, tile_area, parts, nets, commit, args.macs)
        elif args.check:
            over = [entry for file in nets for entry in file["over"]]
            if over:
                raise Failure(f"{len(over)} read nets with more than {READ_NET_LIMIT:g} um of routed wire, "
                              f"the longest {plain(max(over, key=lambda entry: entry['wire'])['net'])} "
                              f"{max(entry['wire'] for entry in over):.2f} um")
            progress(f"ok: every read net within {READ_NET_LIMIT:g} um of routed wire")
    except Failure as failure:
        print(f"register_files: FAIL: {failure}", flush=True)
        return 1
    if not args.nets_only:
        progress(f"wrote {args.out}")
    return 0

if __name__ == "__main__":
    sys.exit(main())
