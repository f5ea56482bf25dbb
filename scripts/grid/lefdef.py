"""Readers for the parts of LEF and DEF that the supply grid analysis needs."""

import re


class ParseError(Exception):
    pass


# orientation as (a, b, c, d): x' = a x + b y, y' = c x + d y
ROTATIONS = {
    "N": (1, 0, 0, 1),
    "S": (-1, 0, 0, -1),
    "W": (0, -1, 1, 0),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0),
}


class Placement:
    """Maps a master's own coordinates into the parent's, as DEF places an
    instance: the rotated outline's lower-left corner lands on the origin."""

    def __init__(self, x, y, orient, width, height):
        if orient not in ROTATIONS:
            raise ParseError(f"unknown orientation {orient}")
        self.a, self.b, self.c, self.d = ROTATIONS[orient]
        corners = [(0, 0), (width, 0), (0, height), (width, height)]
        xs = [self.a * u + self.b * v for u, v in corners]
        ys = [self.c * u + self.d * v for u, v in corners]
        self.dx = x - min(xs)
        self.dy = y - min(ys)
        self.box = (x, y, x + max(xs) - min(xs), y + max(ys) - min(ys))

    def point(self, x, y):
        return (self.a * x + self.b * y + self.dx, self.c * x + self.d * y + self.dy)

    def rect(self, rect):
        x0, y0 = self.point(rect[0], rect[1])
        x1, y1 = self.point(rect[2], rect[3])
        return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


class Tokens(list):
    """A statement's tokens, with the line of each."""

    def __init__(self, tokens, numbers):
        super().__init__(tokens)
        self.numbers = numbers

    def line(self, position):
        if not self.numbers:
            return 0
        return self.numbers[min(position, len(self.numbers) - 1)]


def _statements(lines, start, end_keyword):
    """Yields (line number, tokens) of each ';'-terminated statement up to END."""
    tokens = []
    numbers = []
    index = start
    while index < len(lines):
        line = lines[index].split("#", 1)[0]
        index += 1
        stripped = line.strip()
        if not tokens and stripped.startswith("END " + end_keyword):
            return
        for token in stripped.replace("(", " ( ").replace(")", " ) ").split():
            if token.endswith(";"):
                if token != ";":
                    tokens.append(token[:-1])
                    numbers.append(index)
                yield Tokens(tokens, numbers)
                tokens = []
                numbers = []
            else:
                tokens.append(token)
                numbers.append(index)
    raise ParseError(f"no END {end_keyword} after line {start}")


# technology and macro LEF

class Layer:
    def __init__(self, name, kind, index):
        self.name = name
        self.kind = kind
        self.index = index
        self.rpersq = None
        self.cut_ohms = None
        self.dc_limit = None


class Tech:
    def __init__(self):
        self.layers = {}
        self.order = []
        self.vias = {}
        self.macros = {}

    def routing(self, name):
        layer = self.layers.get(name)
        if layer is None or layer.kind != "ROUTING":
            raise ParseError(f"layer {name} is not a routing layer of the technology LEF")
        return layer

    def cut_between(self, bottom, top):
        low, high = self.routing(bottom).index, self.routing(top).index
        for name in self.order[low + 1:high]:
            if self.layers[name].kind == "CUT":
                return self.layers[name]
        raise ParseError(f"no cut layer between {bottom} and {top}")


class Via:
    """A via's layers, cut count and cut outline; a LEF via's outline is in microns.
    cut_area is the mean area of one cut in um2."""

    def __init__(self, name, bottom, cut, top, cuts, box, microns=False, cut_area=None):
        self.name = name
        self.bottom = bottom
        self.cut = cut
        self.top = top
        self.cuts = cuts
        self.box = box
        self.microns = microns
        self.cut_area = cut_area


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.supply_pins = {}


def read_lef(path, tech):
    text = open(path).read().splitlines()
    index = 0
    while index < len(text):
        words = text[index].split("#", 1)[0].split()
        index += 1
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            index = _lef_layer(text, index, words[1], tech, path)
        elif words[0] == "VIA" and len(words) >= 2:
            index = _lef_via(text, index, words[1], tech, path)
        elif words[0] == "MACRO" and len(words) == 2:
            index = _lef_macro(text, index, words[1], tech, path)
        elif words[0] in ("VIARULE", "SITE", "PROPERTYDEFINITIONS", "UNITS", "NONDEFAULTRULE"):
            name = words[1] if len(words) > 1 and words[0] not in ("PROPERTYDEFINITIONS", "UNITS") else words[0]
            while index < len(text) and text[index].split() != ["END", name]:
                index += 1
            index += 1


def _lef_layer(text, index, name, tech, path):
    layer = None
    while index < len(text):
        words = text[index].split("#", 1)[0].replace(";", " ").split()
        index += 1
        if not words:
            continue
        if words == ["END", name]:
            break
        if words[0] == "TYPE":
            layer = Layer(name, words[1], len(tech.order))
            tech.layers[name] = layer
            tech.order.append(name)
        elif layer is None:
            continue
        elif words[0] == "RESISTANCE" and len(words) == 3 and words[1] == "RPERSQ":
            layer.rpersq = float(words[2])
        elif words[0] == "RESISTANCE" and len(words) == 2 and layer.kind == "CUT":
            layer.cut_ohms = float(words[1])
        elif words[0] == "DCCURRENTDENSITY":
            if len(words) != 3 or words[1] != "AVERAGE":
                raise ParseError(f"{path}:{index}: only a single AVERAGE DC limit is read: {' '.join(words)}")
            layer.dc_limit = float(words[2])
    return index


def _rect(words, path, index):
    try:
        return tuple(float(value) for value in words[1:5])
    except ValueError:
        raise ParseError(f"{path}:{index}: unreadable RECT")


def _lef_via(text, index, name, tech, path):
    layers = []
    rects = {}
    while index < len(text):
        words = text[index].split("#", 1)[0].replace(";", " ").split()
        index += 1
        if not words:
            continue
        if words == ["END", name]:
            break
        if words[0] == "LAYER":
            layers.append(words[1])
            rects[words[1]] = []
        elif words[0] == "RECT" and layers:
            rects[layers[-1]].append(_rect(words, path, index))
    routing = [layer for layer in layers if tech.layers.get(layer) and tech.layers[layer].kind == "ROUTING"]
    cuts = [layer for layer in layers if tech.layers.get(layer) and tech.layers[layer].kind == "CUT"]
    if len(routing) == 2 and len(cuts) == 1:
        bottom, top = sorted(routing, key=lambda layer: tech.layers[layer].index)
        shapes = rects[cuts[0]]
        box = (min(r[0] for r in shapes), min(r[1] for r in shapes),
               max(r[2] for r in shapes), max(r[3] for r in shapes))
        area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in shapes) / len(shapes)
        tech.vias[name] = Via(name, bottom, cuts[0], top, len(shapes), box, microns=True, cut_area=area)
    return index


def _lef_macro(text, index, name, tech, path):
    macro = Macro(name)
    tech.macros[name] = macro
    pin = None
    use = None
    layer = None
    while index < len(text):
        words = text[index].split("#", 1)[0].replace(";", " ").split()
        index += 1
        if not words:
            continue
        if words == ["END", name]:
            break
        if words[0] == "CLASS" and pin is None:
            macro.kind = " ".join(words[1:])
        elif words[0] == "SIZE" and pin is None:
            macro.size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, use, layer = words[1], None, None
        elif pin is not None and words == ["END", pin]:
            pin = None
        elif pin is not None and words[0] == "USE":
            use = words[1]
            if use in ("POWER", "GROUND"):
                macro.supply_pins[pin] = (use, [])
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT" and use in ("POWER", "GROUND"):
            macro.supply_pins[pin][1].append((layer, _rect(words, path, index)))
    return index


# DEF

class Wire:
    """A straight supply wire: a rectangle with a centre line along its long side."""

    __slots__ = ("net", "layer", "x0", "y0", "x1", "y1", "horizontal", "width", "shape", "line")

    def __init__(self, net, layer, box, shape, line):
        self.net = net
        self.layer = layer
        self.x0, self.y0, self.x1, self.y1 = box
        self.horizontal = (self.x1 - self.x0) >= (self.y1 - self.y0)
        self.width = (self.y1 - self.y0) if self.horizontal else (self.x1 - self.x0)
        self.shape = shape
        self.line = line


class ViaPlace:
    __slots__ = ("net", "via", "x", "y", "line")

    def __init__(self, net, via, x, y, line):
        self.net = net
        self.via = via
        self.x = x
        self.y = y
        self.line = line


class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "status")

    def __init__(self, name, master, x, y, orient, status):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.status = status


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.dbu = None
        self.die = None
        self.vias = {}
        self.components = []
        self.pins = []
        self.pin_names = []
        self.wires = []
        self.via_places = []
        self.global_pins = {}
        self.instance_pins = {}


SECTIONS = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS"}
SKIPPED = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "NETS", "GROUPS",
           "SCANCHAINS", "FILLS", "STYLES", "COMPONENTMASKSHIFT", "PINPROPERTIES", "SLOTS", "BEGINEXT"}


def read_def(path, tech, nets):
    design = Design(path)
    lines = open(path).read().splitlines()
    index = 0
    seen = set()
    while index < len(lines):
        words = lines[index].split("#", 1)[0].split()
        index += 1
        if not words:
            continue
        key = words[0]
        if key == "DESIGN":
            design.name = words[1]
        elif key == "UNITS":
            design.dbu = int(words[3])
        elif key == "DIEAREA":
            numbers = [int(value) for value in words if re.fullmatch(r"-?\d+", value)]
            if len(numbers) != 4:
                raise ParseError(f"{path}:{index}: only a rectangular die area is read")
            design.die = tuple(numbers)
        elif key in SECTIONS:
            seen.add(key)
            end = {"VIAS": "VIAS", "COMPONENTS": "COMPONENTS", "PINS": "PINS",
                   "SPECIALNETS": "SPECIALNETS"}[key]
            statements = _statements(lines, index, end)
            if key == "VIAS":
                for tokens in statements:
                    _def_via(design, tech, tokens, path, tokens.line(0))
            elif key == "COMPONENTS":
                for tokens in statements:
                    _def_component(design, tokens, path, tokens.line(0))
            elif key == "PINS":
                for tokens in statements:
                    _def_pin(design, tokens, nets, path, tokens.line(0))
            else:
                for tokens in statements:
                    _def_special_net(design, tech, tokens, nets, path)
            while lines[index].split()[:2] != ["END", end]:
                index += 1
            index += 1
        elif key in SKIPPED:
            while index < len(lines) and lines[index].split()[:2] != ["END", key]:
                index += 1
            index += 1
    for name in ("DESIGN", "UNITS", "DIEAREA"):
        if {"DESIGN": design.name, "UNITS": design.dbu, "DIEAREA": design.die}[name] is None:
            raise ParseError(f"{path}: no {name} statement")
    for name in ("COMPONENTS", "SPECIALNETS"):
        if name not in seen:
            raise ParseError(f"{path}: no {name} section")
    return design


def _expect(tokens, position, path, number, what):
    if position >= len(tokens):
        raise ParseError(f"{path}:{number}: statement ends where {what} was expected")
    return tokens[position]


def _def_via(design, tech, tokens, path, number):
    if len(tokens) < 2 or tokens[0] != "-":
        raise ParseError(f"{path}:{number}: unreadable via definition")
    name = tokens[1]
    fields = {}
    rects = []
    position = 2
    while position < len(tokens):
        if tokens[position] != "+":
            raise ParseError(f"{path}:{number}: unexpected '{tokens[position]}' in via {name}")
        keyword = _expect(tokens, position + 1, path, number, "a via keyword")
        position += 2
        values = []
        while position < len(tokens) and tokens[position] != "+":
            values.append(tokens[position])
            position += 1
        if keyword == "RECT":
            numbers = [int(v) for v in values if v not in "()" and not v.startswith("MASK")][-4:]
            rects.append((values[0], tuple(numbers)))
        elif keyword in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
            fields[keyword] = values
        else:
            raise ParseError(f"{path}:{number}: via {name}: '{keyword}' is not read")
    if design.dbu is None:
        raise ParseError(f"{path}:{number}: via {name} comes before the UNITS statement")
    if "VIARULE" in fields:
        bottom, cut, top = fields["LAYERS"]
        rows, cols = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
        space_x, space_y = (int(value) for value in fields["CUTSPACING"])
        if "OFFSET" in fields or "ORIGIN" in fields:
            raise ParseError(f"{path}:{number}: via {name}: ORIGIN and OFFSET are not read")
        width = cols * cut_x + (cols - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        box = (-width // 2, -height // 2, width - width // 2, height - height // 2)
        cuts = rows * cols
        area = cut_x * cut_y / design.dbu ** 2
    else:
        layers = {layer for layer, _ in rects}
        cut_layers = [layer for layer in layers if tech.layers.get(layer) and tech.layers[layer].kind == "CUT"]
        metal = sorted((layer for layer in layers if layer not in cut_layers), key=lambda l: tech.routing(l).index)
        if len(cut_layers) != 1 or len(metal) != 2:
            raise ParseError(f"{path}:{number}: via {name} does not join two routing layers over one cut layer")
        cut = cut_layers[0]
        bottom, top = metal
        shapes = [rect for layer, rect in rects if layer == cut]
        box = (min(r[0] for r in shapes), min(r[1] for r in shapes),
               max(r[2] for r in shapes), max(r[3] for r in shapes))
        cuts = len(shapes)
        area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in shapes) / cuts / design.dbu ** 2
    tech.routing(bottom)
    tech.routing(top)
    design.vias[name] = Via(name, bottom, cut, top, cuts, box, cut_area=area)


def _point(tokens, position, previous, path, number):
    """Reads '( x y [ext] )' with '*' for a repeated coordinate."""
    if tokens[position] != "(":
        raise ParseError(f"{path}:{number}: expected a point")
    end = tokens.index(")", position)
    values = tokens[position + 1:end]
    if len(values) not in (2, 3):
        raise ParseError(f"{path}:{number}: unreadable point {' '.join(values)}")
    coords = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise ParseError(f"{path}:{number}: '*' with no previous point")
            coords.append(previous[axis])
        else:
            coords.append(int(value))
    extension = int(values[2]) if len(values) == 3 else 0
    return (coords[0], coords[1], extension), end + 1


def _def_component(design, tokens, path, number):
    if len(tokens) < 3 or tokens[0] != "-":
        raise ParseError(f"{path}:{number}: unreadable component")
    name = tokens[1].replace("\\", "")
    master = tokens[2]
    status = None
    x = y = 0
    orient = "N"
    position = 3
    while position < len(tokens):
        if tokens[position] == "+" and position + 1 < len(tokens):
            keyword = tokens[position + 1]
            if keyword in ("PLACED", "FIXED", "COVER"):
                (x, y, _), position = _point(tokens, position + 2, None, path, number)
                orient = tokens[position]
                status = keyword
            elif keyword == "UNPLACED":
                status = keyword
            position += 1
        else:
            position += 1
    design.components.append(Component(name, master, x, y, orient, status))


def _def_pin(design, tokens, nets, path, number):
    if "NET" not in tokens:
        raise ParseError(f"{path}:{number}: pin with no NET")
    net = tokens[tokens.index("NET") + 1]
    if net not in nets:
        return
    ports = []
    shapes = []
    position = 0
    while position < len(tokens):
        if tokens[position] != "+":
            position += 1
            continue
        keyword = _expect(tokens, position + 1, path, number, "a pin keyword")
        if keyword == "PORT":
            if shapes:
                ports.append((shapes, None))
            shapes = []
            position += 2
        elif keyword == "LAYER":
            layer = tokens[position + 2]
            position += 3
            if tokens[position] == "MASK" or tokens[position] == "SPACING" or tokens[position] == "DESIGNRULEWIDTH":
                position += 2
            low, position = _point(tokens, position, None, path, number)
            high, position = _point(tokens, position, None, path, number)
            shapes.append((layer, (low[0], low[1], high[0], high[1])))
        elif keyword == "POLYGON":
            raise ParseError(f"{path}:{number}: supply pin {tokens[1]} has a polygon, which is not read")
        elif keyword in ("PLACED", "FIXED", "COVER"):
            place, position = _point(tokens, position + 2, None, path, number)
            orient = tokens[position]
            position += 1
            ports.append((shapes, (place[0], place[1], orient)))
            shapes = []
        else:
            position += 2
    if shapes:
        raise ParseError(f"{path}:{number}: supply pin {tokens[1]} has shapes with no placement")
    for shapes, place in ports:
        x, y, orient = place
        a, b, c, d = ROTATIONS[orient]
        for layer, (x0, y0, x1, y1) in shapes:
            corners = [(a * u + b * v + x, c * u + d * v + y) for u, v in ((x0, y0), (x1, y1))]
            design.pins.append((net, layer, (min(p[0] for p in corners), min(p[1] for p in corners),
                                             max(p[0] for p in corners), max(p[1] for p in corners))))
            design.pin_names.append(tokens[1])


SHAPES = {"RING", "PADRING", "BLOCKRING", "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE", "BLOCKWIRE",
          "BLOCKAGEWIRE", "FILLWIRE", "FILLWIREOPC", "DRCFILL"}


def _def_special_net(design, tech, tokens, nets, path):
    number = tokens.line(0)
    if len(tokens) < 2 or tokens[0] != "-":
        raise ParseError(f"{path}:{number}: unreadable special net")
    net = tokens[1]
    if net not in nets:
        return
    position = 2
    # connections: ( * PIN ) for every instance, ( NAME PIN ) for one
    while position < len(tokens) and tokens[position] == "(":
        end = tokens.index(")", position)
        pair = tokens[position + 1:end]
        if len(pair) != 2:
            raise ParseError(f"{path}:{number}: net {net}: unreadable connection")
        if pair[0] == "*":
            design.global_pins[pair[1]] = net
        elif pair[0] != "PIN":
            design.instance_pins[(pair[0].replace("\\", ""), pair[1])] = net
        position = end + 1
    layer = None
    width = 0
    shape = None
    previous = None
    while position < len(tokens):
        token = tokens[position]
        number = tokens.line(position)
        if token == "+" or token == "NEW":
            keyword = tokens[position + 1] if token == "+" else "NEW"
            if keyword in ("ROUTED", "FIXED", "COVER", "NEW"):
                position += 1 if token == "NEW" else 2
                layer = _expect(tokens, position, path, number, "a layer")
                tech.routing(layer)
                width = int(_expect(tokens, position + 1, path, number, "a width"))
                position += 2
                shape = None
                previous = None
                while position < len(tokens) and tokens[position] == "+":
                    option = tokens[position + 1]
                    if option == "SHAPE":
                        shape = tokens[position + 2]
                        if shape not in SHAPES:
                            raise ParseError(f"{path}:{number}: unknown shape {shape}")
                        position += 3
                    elif option in ("MASK", "STYLE"):
                        position += 3
                    else:
                        break
            elif keyword == "RECT":
                rect_layer = tokens[position + 2]
                tech.routing(rect_layer)
                position += 3
                if tokens[position] == "+" and tokens[position + 1] == "MASK":
                    position += 3
                low, position = _point(tokens, position, None, path, number)
                high, position = _point(tokens, position, None, path, number)
                box = (min(low[0], high[0]), min(low[1], high[1]), max(low[0], high[0]), max(low[1], high[1]))
                design.wires.append(Wire(net, rect_layer, box, "RECT", number))
            elif keyword in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "VOLTAGE"):
                position += 3
            elif keyword == "ORIGINAL":
                position += 3
            elif keyword == "PROPERTY":
                position += 4
            else:
                raise ParseError(f"{path}:{number}: net {net}: '+ {keyword}' is not read")
        elif token == "(":
            if layer is None:
                raise ParseError(f"{path}:{number}: net {net}: a point outside any path")
            point, position = _point(tokens, position, previous, path, number)
            if previous is not None:
                _segment(design, net, layer, width, shape, previous, point, path, number)
            previous = point
        elif token in design.vias or token in tech.vias:
            if previous is None:
                raise ParseError(f"{path}:{number}: via {token} with no point")
            via = design.vias.get(token) or tech.vias[token]
            position += 1
            columns = rows = 1
            step_x = step_y = 0
            if position < len(tokens) and tokens[position] == "DO":
                columns, rows = int(tokens[position + 1]), int(tokens[position + 3])
                step_x, step_y = int(tokens[position + 5]), int(tokens[position + 6])
                position += 7
            for row in range(rows):
                for column in range(columns):
                    design.via_places.append(ViaPlace(net, via, previous[0] + column * step_x,
                                                      previous[1] + row * step_y, number))
            if layer == via.bottom:
                layer = via.top
            elif layer == via.top:
                layer = via.bottom
        else:
            raise ParseError(f"{path}:{number}: net {net}: '{token}' is not read")


def _segment(design, net, layer, width, shape, start, end, path, number):
    (x0, y0, e0), (x1, y1, e1) = start, end
    half = width // 2
    if y0 == y1:
        low, high = (x0, e0), (x1, e1)
        if x1 < x0:
            low, high = high, low
        box = (low[0] - low[1], y0 - half, high[0] + high[1], y0 + width - half)
    elif x0 == x1:
        low, high = (y0, e0), (y1, e1)
        if y1 < y0:
            low, high = high, low
        box = (x0 - half, low[0] - low[1], x0 + width - half, high[0] + high[1])
    else:
        raise ParseError(f"{path}:{number}: net {net}: diagonal wire")
    wire = Wire(net, layer, box, shape, number)
    # the centre line follows the path, whatever the aspect ratio
    wire.horizontal = y0 == y1 and x0 != x1 or (x0 == x1 and y0 == y1 and box[2] - box[0] >= box[3] - box[1])
    wire.width = width
    design.wires.append(wire)
