"""LEF and DEF reading for the layout checks."""

import os
import re

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.rect = None


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Port:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []
        self.position = None
        self.orient = "N"


class Library:
    """Macros and routing layers from LEF files."""

    def __init__(self, paths):
        self.macros = {}
        self.layers = []
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = None
        pin = None
        layer = None
        in_port = False
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if macro is None and key == "LAYER" and len(words) > 1:
                    layer = words[1]
                elif macro is None and layer and key == "TYPE" and words[1] == "ROUTING":
                    if layer not in self.layers:
                        self.layers.append(layer)
                elif key == "MACRO":
                    macro = Macro(words[1])
                    self.macros[macro.name] = macro
                elif macro is None:
                    continue
                elif key == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None
                elif key == "CLASS" and pin is None:
                    macro.kind = " ".join(words[1:]).rstrip(" ;")
                elif key == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif key == "PIN":
                    pin = Pin(words[1])
                    macro.pins[pin.name] = pin
                elif pin is not None and key == "END" and len(words) > 1 and words[1] == pin.name:
                    pin = None
                elif pin is not None and key == "DIRECTION":
                    pin.direction = words[1]
                elif pin is not None and key == "USE":
                    pin.use = words[1]
                elif pin is not None and key == "PORT":
                    in_port = True
                elif pin is not None and in_port and key == "RECT" and pin.rect is None:
                    pin.rect = tuple(float(value) for value in words[1:5])
                elif in_port and key == "END":
                    in_port = False

    def layer_index(self, name):
        """Return the routing layer's place, counted from 1 (M1), or 0."""
        return self.layers.index(name) + 1 if name in self.layers else 0

    def is_sequential(self, master):
        return bool(SEQUENTIAL.match(master))

    def is_macro(self, master):
        macro = self.macros.get(master)
        return macro is not None and macro.kind.startswith("BLOCK")

    def is_physical_only(self, master):
        return bool(PHYSICAL_ONLY.match(master))

    def area(self, master):
        macro = self.macros[master]
        return macro.width * macro.height


def tokens(path):
    with open(path) as stream:
        for line in stream:
            if line.lstrip().startswith("#"):
                continue
            yield from line.split()


def statements(words):
    """Group tokens into statements that end with a lone semicolon."""
    statement = []
    for word in words:
        if word == ";":
            yield statement
            statement = []
        else:
            statement.append(word)
    if statement:
        yield statement


class Design:
    """Placement, pins and connectivity from a DEF file."""

    def __init__(self, path):
        self.name = ""
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.blockages = []
        self.wire_layers = set()
        section = None
        for statement in statements(tokens(path)):
            key = statement[0]
            if key == "END" and len(statement) > 1:
                section = None
                if len(statement) > 2:
                    # The END of a section shares a statement with its first entry's absence only;
                    # keep reading what follows it
                    statement = statement[2:]
                    key = statement[0]
                else:
                    continue
            if key in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = key
                continue
            if section is None:
                self.header(statement)
            elif statement[0] == "-":
                getattr(self, "read_" + section.lower())(statement)

    def header(self, statement):
        key = statement[0]
        if key == "DESIGN":
            self.name = statement[1]
        elif key == "UNITS":
            self.units = float(statement[3])
        elif key == "DIEAREA":
            numbers = [float(word) / self.units for word in statement[1:] if word not in "()"]
            xs = numbers[0::2]
            ys = numbers[1::2]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif key == "ROW":
            site, x, y, orient = statement[2], float(statement[3]), float(statement[4]), statement[5]
            count_x = int(statement[7])
            count_y = int(statement[9])
            step_x = float(statement[11]) if len(statement) > 11 else 0.0
            self.rows.append((x / self.units, y / self.units, count_x * step_x / self.units, count_y, orient))

    def read_components(self, statement):
        name, master = statement[1], statement[2]
        status, x, y, orient = "UNPLACED", 0.0, 0.0, "N"
        for index, word in enumerate(statement):
            if word in ("PLACED", "FIXED", "COVER"):
                status = word
                x = float(statement[index + 2]) / self.units
                y = float(statement[index + 3]) / self.units
                orient = statement[index + 5]
        self.components[name] = Component(name, master, status, x, y, orient)

    def read_pins(self, statement):
        port = Port(statement[1])
        layer = None
        index = 2
        while index < len(statement):
            word = statement[index]
            if word == "NET":
                port.net = statement[index + 1]
            elif word == "DIRECTION":
                port.direction = statement[index + 1]
            elif word == "USE":
                port.use = statement[index + 1]
            elif word == "LAYER":
                layer = statement[index + 1]
                numbers = [float(value) / self.units for value in statement[index + 2:index + 10] if value not in "()"]
                port.shapes.append((layer, tuple(numbers[:4])))
            elif word in ("PLACED", "FIXED", "COVER"):
                port.position = (float(statement[index + 2]) / self.units, float(statement[index + 3]) / self.units)
                port.orient = statement[index + 5]
            index += 1
        self.ports[port.name] = port

    def read_nets(self, statement):
        name = statement[1]
        connections = []
        index = 2
        while index < len(statement) and statement[index] == "(":
            connections.append((statement[index + 1], statement[index + 2]))
            index += 4
        self.nets[name] = connections
        for position, word in enumerate(statement):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(statement):
                self.wire_layers.add(statement[position + 1])

    def read_specialnets(self, statement):
        pass

    def read_blockages(self, statement):
        if "PLACEMENT" not in statement or "RECT" not in statement:
            return
        start = statement.index("RECT")
        numbers = [float(word) / self.units for word in statement[start + 1:start + 9] if word not in "()"]
        soft = "SOFT" in statement or "PARTIAL" in statement
        self.blockages.append((tuple(numbers[:4]), soft))

    def pin_edge(self, port):
        """Return the die edge that a pin lies on, or an empty string."""
        if port.position is None or not port.shapes:
            return ""
        left, bottom, right, top = self.die
        x, y = port.position
        shape = port.shapes[0][1]
        box = (x + shape[0], y + shape[1], x + shape[2], y + shape[3])
        tolerance = 0.001
        if box[1] <= bottom + tolerance:
            return "south"
        if box[3] >= top - tolerance:
            return "north"
        if box[0] <= left + tolerance:
            return "west"
        if box[2] >= right - tolerance:
            return "east"
        return ""


def component_box(design, library, component):
    """Return a placed component's box in um."""
    macro = library.macros[component.master]
    width, height = macro.width, macro.height
    if component.orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def pin_position(design, library, component, pin_name):
    """Return the centre of a component's pin in um, after its orientation."""
    macro = library.macros[component.master]
    pin = macro.pins.get(pin_name)
    if pin is None or pin.rect is None:
        left, bottom, right, top = component_box(design, library, component)
        return ((left + right) / 2, (bottom + top) / 2)
    x = (pin.rect[0] + pin.rect[2]) / 2
    y = (pin.rect[1] + pin.rect[3]) / 2
    width, height = macro.width, macro.height
    orient = component.orient
    if orient == "S":
        x, y = width - x, height - y
    elif orient == "FN":
        x = width - x
    elif orient == "FS":
        y = height - y
    elif orient in ("W", "E", "FW", "FE"):
        x, y = {"W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]
    return (component.x + x, component.y + y)


def half_perimeter(design, library, net):
    """Return the half perimeter of a net's pins in um."""
    xs, ys = [], []
    for instance, pin in design.nets[net]:
        if instance == "PIN":
            port = design.ports.get(pin)
            if port is None or port.position is None:
                continue
            x, y = port.position
        else:
            x, y = pin_position(design, library, design.components[instance], pin)
        xs.append(x)
        ys.append(y)
    return (max(xs) - min(xs)) + (max(ys) - min(ys)) if xs else 0.0


def core_box(design):
    """Return the box that the rows cover, in um."""
    if not design.rows:
        return design.die
    left = min(row[0] for row in design.rows)
    bottom = min(row[1] for row in design.rows)
    right = max(row[0] + row[2] for row in design.rows)
    heights = sorted(set(round(row[1], 4) for row in design.rows))
    steps = [upper - lower for lower, upper in zip(heights, heights[1:]) if upper > lower]
    row_height = min(steps) if steps else 0.0
    top = max(row[1] for row in design.rows) + row_height
    return (left, bottom, right, top)


def utilization(design, library):
    """Return cells, taps and macros over the core, in percent, with the areas."""
    left, bottom, right, top = core_box(design)
    core_area = (right - left) * (top - bottom)
    cell_area = 0.0
    for component in design.components.values():
        master = component.master
        if library.is_physical_only(master) and not master.startswith("TAPCELL"):
            continue
        cell_area += library.area(master)
    return 100.0 * cell_area / core_area, cell_area, core_area


def read_config(path):
    """Return the exported settings of a flow configuration. A derivative's configuration
    includes its kind's (include .../LEVEL/config.mk, a sibling folder), whose settings it
    then overrides line by line."""
    settings = {}
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
        for line in text.splitlines():
            included = re.match(r"^\s*include\s+.*?(\w+)/config\.mk\s*$", line)
            if included:
                sibling = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(path))),
                                       included.group(1), "config.mk")
                settings.update(read_config(sibling))
                continue
            match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class SpecialNet:
    def __init__(self, name):
        self.name = name
        self.use = ""
        self.connections = []
        self.wire_layers = {}

    def count_wire(self, layer, shape):
        counts = self.wire_layers.setdefault(layer, {})
        counts[shape] = counts.get(shape, 0) + 1


class RoutedDesign(Design):
    """A routed DEF, with each net's wiring and the special nets' connections and wires."""

    def __init__(self, path):
        self.wired = set()
        self.net_use = {}
        self.special = {}
        super().__init__(path)

    def read_nets(self, statement):
        super().read_nets(statement)
        name = statement[1]
        for position, word in enumerate(statement[:-1]):
            if word == "+" and statement[position + 1] in ("ROUTED", "FIXED", "COVER"):
                self.wired.add(name)
            elif word == "+" and statement[position + 1] == "USE" and position + 2 < len(statement):
                self.net_use[name] = statement[position + 2]

    def read_specialnets(self, statement):
        net = SpecialNet(statement[1])
        self.special[net.name] = net
        index = 2
        while index + 3 < len(statement) and statement[index] == "(":
            net.connections.append((statement[index + 1], statement[index + 2]))
            index += 4

        # Count each layer's wires by shape, and skip vias, which have one point
        layer, shape, points = None, "", 0
        words = statement[index:] + ["NEW"]
        position = 0
        while position < len(words):
            word = words[position]
            starts = word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD")
            shaped = word in ("RECT", "POLYGON") and words[position - 1] == "+"
            if starts or shaped:
                if layer and points >= 2:
                    net.count_wire(layer, shape or "WIRE")
                layer, shape, points = None, "", 0
            if starts:
                position += 2 if word == "SHIELD" else 1
                layer = words[position] if position < len(words) else None
            elif shaped and position + 1 < len(words):
                net.count_wire(words[position + 1], word)
                position += 1
            elif word == "SHAPE" and position + 1 < len(words):
                shape = words[position + 1]
                position += 1
            elif word == "USE" and position + 1 < len(words):
                net.use = words[position + 1]
                position += 1
            elif word == "(" and layer:
                points += 1
            position += 1


class Placement(Design):
    """The header and components of a DEF, which stops reading at the end of its components."""

    def __init__(self, path):
        self.name = ""
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.blockages = []
        self.wire_layers = set()
        section = None
        for statement in statements(tokens(path)):
            if statement[0] == "END" and len(statement) > 1:
                if statement[1] == "COMPONENTS":
                    break
                statement = statement[2:]
                if not statement:
                    continue
            key = statement[0]
            if key == "COMPONENTS":
                section = key
            elif section is None:
                self.header(statement)
            elif key == "-":
                self.read_components(statement)


def manufacturing_grid(paths):
    """Return the MANUFACTURINGGRID of the first LEF that gives one, in um, or None."""
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MANUFACTURINGGRID"] and len(words) > 1:
                    return float(words[1])
                if words[:1] == ["MACRO"]:
                    break
    return None
