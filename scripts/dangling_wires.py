#!/usr/bin/env python3
"""Dangling ends of the routed signal nets of a DEF, and the wiring that leads only to them."""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

from pin_map import ORIENTATIONS, DefError, die_boxes, parse_pin

# An end is a wire end, or a side of a via, whose metal touches no pin,
# wire or via of its own net on that layer. Shapes touch when they overlap
# or abut. A patch (RECT) joins what it touches but never holds up an end by
# itself, because the router adds patches for minimum area.


# LEF

def lef_tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    tokens = []
    for line in text.splitlines():
        for token in re.findall(r'"[^"]*"|[^\s"]+', line):
            if token.startswith("#"):
                break
            if token.endswith(";") and token != ";":
                tokens.extend((token[:-1], ";"))
            else:
                tokens.append(token)
    return tokens


class Tokens:
    def __init__(self, path, tokens):
        self.path = path
        self.tokens = tokens
        self.index = 0

    def more(self):
        return self.index < len(self.tokens)

    def next(self):
        if not self.more():
            raise DefError(f"{self.path}: ends inside a statement")
        self.index += 1
        return self.tokens[self.index - 1]

    def statement(self, first=None):
        words = [first] if first is not None else []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_to_end(self, name):
        while True:
            if self.next().upper() == "END" and self.more() and self.tokens[self.index] == name:
                self.index += 1
                return


def lef_rect(path, words, scale):
    values = words[3:] if words[1:2] and words[1].upper() == "MASK" else words[1:]
    if len(values) != 4:
        raise DefError(f"{path}: unparsed RECT '{' '.join(words)}'")
    x1, y1, x2, y2 = (round(float(value) * scale) for value in values)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_lef(paths, scale, tech):
    """Routing layers in order with their widths, fixed vias and macro pin shapes, in DEF units."""
    for path in paths:
        stream = Tokens(path, lef_tokens(path))
        while stream.more():
            word = stream.next()
            key = word.upper()
            if key == "LAYER":
                name = stream.next()
                kind = width = None
                while True:
                    word = stream.next()
                    if word.upper() == "END":
                        if stream.next() != name:
                            raise DefError(f"{path}: layer {name} is not closed")
                        break
                    words = stream.statement(word)
                    if words[0].upper() == "TYPE":
                        kind = words[1].upper()
                    elif words[0].upper() == "WIDTH" and len(words) == 2:
                        width = round(float(words[1]) * scale)
                tech["order"].append(name)
                if kind == "ROUTING":
                    if width is None:
                        raise DefError(f"{path}: routing layer {name} has no WIDTH")
                    tech["width"][name] = width
            elif key == "VIA":
                name = stream.next()
                if stream.more() and stream.tokens[stream.index].upper() in ("DEFAULT", "GENERATE"):
                    stream.index += 1
                shapes = defaultdict(list)
                layer = None
                while True:
                    word = stream.next()
                    if word.upper() == "END":
                        if stream.next() != name:
                            raise DefError(f"{path}: via {name} is not closed")
                        break
                    words = stream.statement(word)
                    if words[0].upper() == "LAYER":
                        layer = words[1]
                    elif words[0].upper() == "RECT":
                        shapes[layer].append(lef_rect(path, words, scale))
                    elif words[0].upper() in ("POLYGON", "VIARULE"):
                        raise DefError(f"{path}: via {name} has a {words[0]}, which is not read")
                tech["vias"][name] = dict(shapes)
            elif key == "MACRO":
                read_macro(stream, stream.next(), scale, tech)
            elif key in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                stream.skip_to_end(stream.next())
            elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                stream.skip_to_end(key)
            elif key == "END":
                if stream.next().upper() != "LIBRARY":
                    raise DefError(f"{path}: stray END")
            else:
                stream.statement(word)
    if not tech["width"]:
        raise DefError("no routing layer in the LEF files (is the technology LEF among them?)")


def read_macro(stream, name, scale, tech):
    path = stream.path
    size = origin = None
    pins = defaultdict(list)
    while True:
        word = stream.next()
        key = word.upper()
        if key == "END":
            if stream.next() != name:
                raise DefError(f"{path}: macro {name} is not closed")
            break
        if key == "PIN":
            pin = stream.next()
            while True:
                word = stream.next()
                if word.upper() == "END" and stream.tokens[stream.index] == pin:
                    stream.index += 1
                    break
                if word.upper() != "PORT":
                    stream.statement(word)
                    continue
                layer = None
                while True:
                    word = stream.next()
                    if word.upper() == "END":
                        break
                    words = stream.statement(word)
                    if words[0].upper() == "LAYER":
                        layer = words[1]
                    elif words[0].upper() == "RECT":
                        pins[pin].append((layer, lef_rect(path, words, scale)))
                    elif words[0].upper() in ("POLYGON", "VIA"):
                        raise DefError(f"{path}: pin {pin} of {name} has a {words[0]} shape, which is not read")
        elif key == "OBS":
            while stream.next().upper() != "END":
                stream.statement(stream.tokens[stream.index - 1])
        else:
            words = stream.statement(word)
            if key == "SIZE":
                size = (round(float(words[1]) * scale), round(float(words[3]) * scale))
            elif key == "ORIGIN":
                origin = (round(float(words[1]) * scale), round(float(words[2]) * scale))
    if size is None:
        raise DefError(f"{path}: macro {name} has no SIZE")
    ox, oy = origin or (0, 0)
    shifted = {pin: [(layer, (x1 + ox, y1 + oy, x2 + ox, y2 + oy)) for layer, (x1, y1, x2, y2) in shapes]
               for pin, shapes in pins.items()}
    tech["macros"][name] = (size, shifted)


# DEF

def def_statements(path, sections):
    """Header values and the statements of the named sections, each as a list of tokens."""
    try:
        handle = open(path, "rb")
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    digest = hashlib.sha256()
    found = {name: [] for name in sections}
    header = {}
    section = None
    words = []
    with handle:
        for number, raw in enumerate(handle, 1):
            digest.update(raw)
            line = raw.decode().strip()
            if section is None:
                match = re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;$", line)
                if match:
                    header["units"] = int(match.group(1))
                match = re.match(r"^(\w+)\s+(\d+)\s*;$", line)
                if match and match.group(1) in sections:
                    section = match.group(1)
                    header[section] = int(match.group(2))
                continue
            if line == f"END {section}":
                if words:
                    raise DefError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            words.extend(line.split())
            if words and words[-1].endswith(";"):
                found[section].append(words)
                words = []
    if "units" not in header:
        raise DefError(f"{path}: no UNITS")
    for name in sections:
        if name not in header:
            if name == "VIAS":
                continue
            raise DefError(f"{path}: no {name} section")
        if len(found[name]) != header[name]:
            raise DefError(f"{path}: {name} declares {header[name]} items and lists {len(found[name])}")
    return header["units"], digest.hexdigest(), found


def def_via(path, words):
    """Metal shapes of a via from the DEF's VIAS section, by layer."""
    name = words[1]
    fields = {}
    rects = defaultdict(list)
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise DefError(f"{path}: unparsed via {name} at '{words[index]}'")
        key = words[index + 1]
        end = index + 2
        while end < len(words) and words[end] != "+":
            end += 1
        values = [word.strip(";") for word in words[index + 2:end] if word.strip(";")]
        if key == "RECT":
            numbers = [int(word) for word in values[1:] if word not in "()"]
            rects[values[0]].append((min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                     max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
        elif key in ("POLYGON", "PATTERN"):
            raise DefError(f"{path}: via {name} has a {key}, which is not read")
        else:
            fields[key] = values
        index = end
    if rects:
        return dict(rects)
    for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if key not in fields:
            raise DefError(f"{path}: via {name} has no {key}")
    cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
    space_x, space_y = (int(value) for value in fields["CUTSPACING"])
    rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
    origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
    offsets = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    bottom, _, top = fields["LAYERS"]
    shapes = {}
    for layer, (enclose_x, enclose_y), (offset_x, offset_y) in (
            (bottom, (bottom_x, bottom_y), offsets[0:2]), (top, (top_x, top_y), offsets[2:4])):
        x = origin_x + offset_x
        y = origin_y + offset_y
        shapes[layer] = [(round(x - half_x - enclose_x), round(y - half_y - enclose_y),
                          round(x + half_x + enclose_x), round(y + half_y + enclose_y))]
    return shapes


def turned(box, orientation):
    turn = ORIENTATIONS[orientation]
    corners = [turn(box[0], box[1]), turn(box[2], box[3])]
    xs = sorted(corner[0] for corner in corners)
    ys = sorted(corner[1] for corner in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def placed_pin_shapes(macro, x, y, orientation):
    """Every pin shape of a placed macro, in die coordinates."""
    (width, height), pins = macro
    frame = turned((0, 0, width, height), orientation)
    shift_x = x - frame[0]
    shift_y = y - frame[1]
    placed = {}
    for pin, shapes in pins.items():
        placed[pin] = []
        for layer, box in shapes:
            x1, y1, x2, y2 = turned(box, orientation)
            placed[pin].append((layer, (x1 + shift_x, y1 + shift_y, x2 + shift_x, y2 + shift_y)))
    return placed


class Net:
    def __init__(self, name):
        self.name = name
        self.wires = []     # (layer, start, end, box, start cap, end cap)
        self.vias = []      # (name, point, {layer: [boxes]})
        self.patches = []   # (layer, box)
        self.pins = []      # (layer, box, terminal)


def wire(layer, start, end, extensions, width):
    half = width / 2
    (x1, y1), (x2, y2) = start, end
    if x1 != x2 and y1 != y2:
        raise DefError(f"diagonal wire on {layer} from {start} to {end}")
    begin, finish = (half if value is None else value for value in extensions)

    # caps reach half the width across and the extension along the wire
    def cap(x, y, outward_x, outward_y, extension):
        box = [x - half, y - half, x + half, y + half]
        if outward_x < 0:
            box[0] = x - extension
        elif outward_x > 0:
            box[2] = x + extension
        if outward_y < 0:
            box[1] = y - extension
        elif outward_y > 0:
            box[3] = y + extension
        return tuple(box)

    step_x = (x2 > x1) - (x2 < x1)
    step_y = (y2 > y1) - (y2 < y1)
    if not step_x and not step_y:
        reach = max(half, begin, finish)
        box = (x1 - reach, y1 - reach, x1 + reach, y1 + reach)
        return (layer, start, end, box, box, box)
    start_cap = cap(x1, y1, -step_x, -step_y, begin)
    end_cap = cap(x2, y2, step_x, step_y, finish)
    box = (min(start_cap[0], end_cap[0]), min(start_cap[1], end_cap[1]),
           max(start_cap[2], end_cap[2]), max(start_cap[3], end_cap[3]))
    return (layer, start, end, box, start_cap, end_cap)


def parse_routing(path, net, words, tech, vias):
    """Wires, vias and patches of one net's ROUTED, FIXED or COVER statements."""
    index = 0
    layer = None
    last = None
    last_extension = None
    while index < len(words):
        word = words[index].rstrip(";")
        if word == "NEW" or word == "+":
            index += 1 if word == "NEW" else 2
            layer = words[index]
            if layer not in tech["width"]:
                raise DefError(f"{path}: net {net.name} is routed on {layer}, which the LEF has not as a routing layer")
            index += 1
            last = None
            if index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
                if words[index] != "TAPER":
                    raise DefError(f"{path}: net {net.name} uses {words[index]}, which is not read")
                index += 1
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3):
                raise DefError(f"{path}: net {net.name}: unparsed point {' '.join(values)}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) == 3 else None
            if last is not None:
                net.wires.append(wire(layer, last, (x, y), (last_extension, extension), tech["width"][layer]))
            last = (x, y)
            last_extension = extension
            index = close + 1
            continue
        if word == "RECT":
            values = [int(value) for value in words[index + 2:index + 6]]
            if last is None or len(values) != 4 or words[index + 1] != "(" or words[index + 6].rstrip(";") != ")":
                raise DefError(f"{path}: net {net.name}: unparsed RECT")
            net.patches.append((layer, (last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3])))
            index += 7
            continue
        if word == "VIRTUAL":
            close = words.index(")", index)
            values = words[index + 2:close]
            last = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
            last_extension = None
            index = close + 1
            continue
        if word == "MASK":
            index += 2
            continue
        if word == "":
            index += 1
            continue

        # a via at the last point; the path goes on on its other layer
        shapes = vias.get(word) or tech["vias"].get(word)
        if shapes is None:
            raise DefError(f"{path}: net {net.name} uses via {word}, which neither the LEF nor the DEF defines")
        if last is None:
            raise DefError(f"{path}: net {net.name}: via {word} without a point")
        orientation = "N"
        if index + 1 < len(words) and words[index + 1].rstrip(";") in ORIENTATIONS:
            orientation = words[index + 1].rstrip(";")
            index += 1
        metal = {name: [turned(box, orientation) for box in boxes] for name, boxes in shapes.items()
                 if name in tech["width"]}
        placed = {name: [(box[0] + last[0], box[1] + last[1], box[2] + last[0], box[3] + last[1]) for box in boxes]
                  for name, boxes in metal.items()}
        if len(placed) != 2 or layer not in placed:
            raise DefError(f"{path}: net {net.name}: via {word} does not join {layer} to another routing layer")
        net.vias.append((word, last, placed))
        layer = next(name for name in placed if name != layer)
        index += 1


def read_def(path, tech):
    units, digest, sections = def_statements(path, ("VIAS", "COMPONENTS", "PINS", "NETS"))
    scale = units / 1000
    if scale != 1:
        raise DefError(f"{path}: DEF units of {units} a micron; the LEF was read at 1000")

    vias = {words[1]: def_via(path, words) for words in sections["VIAS"]}

    components = {}
    for words in sections["COMPONENTS"]:
        name, macro = words[1], words[2]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                components[name] = (macro, int(words[index + 2]), int(words[index + 3]), words[index + 5].rstrip(";"))
                break

    # top-level pins, as the pin map reads them
    ports = {}
    for words in sections["PINS"]:
        text = " ".join(words)
        lines = re.split(r"\s+(?=\+ (?:PORT|LAYER|FIXED|PLACED|COVER)\b)", text)
        statement = [(0, line) for line in lines]
        if lines[-1].endswith(" ;"):
            statement[-1] = (0, lines[-1][:-2].strip() + ";")
        name, _, use, placements = parse_pin(path, statement)
        if use in ("SIGNAL", "CLOCK", "RESET", "SCAN", "ANALOG", "TIEOFF"):
            ports[name] = die_boxes(placements)

    nets = []
    for words in sections["NETS"]:
        net = Net(words[1])
        use = "SIGNAL"
        index = 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            instance, pin = words[index + 1], words[index + 2]
            if instance == "PIN":
                if pin not in ports:
                    raise DefError(f"{path}: net {net.name} names pin {pin}, which PINS lacks")
                net.pins.extend((layer, box, index) for layer, box in ports[pin])
            else:
                if instance not in components:
                    raise DefError(f"{path}: net {net.name} names {instance}, which is not placed")
                macro, x, y, orientation = components[instance]
                if macro not in tech["macros"]:
                    raise DefError(f"{path}: no LEF of {macro} ({instance})")
                shapes = placed_pin_shapes(tech["macros"][macro], x, y, orientation).get(pin)
                if not shapes:
                    raise DefError(f"{path}: {macro} has no pin {pin} with shapes ({instance})")
                net.pins.extend((layer, box, index) for layer, box in shapes)
            index = close + 1
        for position in range(index, len(words) - 1):
            if words[position] == "+" and words[position + 1] == "USE":
                use = words[position + 2].rstrip(";")
        if use in ("POWER", "GROUND"):
            continue
        start = next((position for position in range(index, len(words) - 1) if words[position] == "+"
                      and words[position + 1] in ("ROUTED", "FIXED", "COVER")), None)
        if start is not None:
            stop = len(words)
            for position in range(start + 2, len(words) - 1):
                if words[position] == "+" and words[position + 1] not in ("ROUTED", "FIXED", "COVER"):
                    stop = position
                    break
            for position in range(index, len(words) - 1):
                if words[position] == "+" and words[position + 1] in ("NONDEFAULTRULE", "SHIELDNET", "SUBNET"):
                    raise DefError(f"{path}: net {net.name} has {words[position + 1]}, which is not read")
            parse_routing(path, net, words[start:stop], tech, vias)
        nets.append(net)
    return digest, nets


# connectivity

def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def dangling(net):
    """Ends with nothing on them, and the pieces of wiring that are left once every such piece is taken away."""
    elements = [("wire", item) for item in net.wires] + [("via", item) for item in net.vias]

    # metal by layer, with the element or the pin that it belongs to
    shapes = defaultdict(list)
    for number, (kind, item) in enumerate(elements):
        if kind == "wire":
            shapes[item[0]].append((item[3], number))
        else:
            for layer, boxes in item[2].items():
                for box in boxes:
                    shapes[layer].append((box, number))
    for layer, box, terminal in net.pins:
        shapes[layer].append((box, ("pin", terminal)))
    patches = defaultdict(list)
    for layer, box in net.patches:
        patches[layer].append(box)

    def holding(layer, region, own):
        found = set()
        for box, owner in shapes.get(layer, ()):
            if owner != own and touches(box, region):
                found.add(owner)
        for patch in patches.get(layer, ()):
            if touches(patch, region):
                for box, owner in shapes.get(layer, ()):
                    if owner != own and touches(box, patch):
                        found.add(owner)
        return found

    # the sides of each element: a wire's two caps, a via's two metals
    sides = []
    for number, (kind, item) in enumerate(elements):
        if kind == "wire":
            layer = item[0]
            sides.append([(layer, item[1], holding(layer, item[4], number)),
                          (layer, item[2], holding(layer, item[5], number))])
        else:
            sides.append([(layer, item[1], set().union(*(holding(layer, box, number) for box in boxes)))
                          for layer, boxes in item[2].items()])

    # A piece is taken away when one of its sides holds nothing, or when it
    # touches one other piece or pin at most, as a wire inside the metal of
    # the via that it leads to does.
    alive = set(range(len(elements)))

    def loose(number):
        held = set()
        for _, _, holders in sides[number]:
            left = {holder for holder in holders if holder in alive or isinstance(holder, tuple)}
            if not left:
                return True
            held |= left
        return len(held) < 2

    ends = []
    for number, element_sides in enumerate(sides):
        free = [(layer, point) for layer, point, holders in element_sides if not holders]
        if not free and loose(number):
            free = [element_sides[0][:2]]
        ends.extend((elements[number][0], layer, point, number) for layer, point in free)

    users = defaultdict(set)
    for number, element_sides in enumerate(sides):
        for _, _, holders in element_sides:
            for holder in holders:
                users[holder].add(number)
    waiting = list(range(len(elements)))
    removed = []
    while waiting:
        number = waiting.pop()
        if number not in alive or not loose(number):
            continue
        alive.discard(number)
        removed.append(number)
        waiting.extend(user for user in users[number] if user in alive)

    # removed elements that touch one another form one branch
    parent = {number: number for number in removed}

    def root(number):
        while parent[number] != number:
            parent[number] = parent[parent[number]]
            number = parent[number]
        return number

    for number in removed:
        for _, _, holders in sides[number]:
            for holder in holders:
                if holder in parent:
                    parent[root(holder)] = root(number)
    branches = defaultdict(list)
    for number in removed:
        branches[root(number)].append(number)

    result = []
    for members in branches.values():
        length = defaultdict(int)
        via_count = 0
        for number in members:
            kind, item = elements[number]
            if kind == "wire":
                length[item[0]] += abs(item[2][0] - item[1][0]) + abs(item[2][1] - item[1][1])
            else:
                via_count += 1
        branch_ends = [end for end in ends if end[3] in members]
        result.append((sum(length.values()), dict(length), via_count, branch_ends))
    return ends, result


# report

def micron(value):
    return f"{value / 1000:.3f}"


def branch_lines(branches, layers):
    lines = []
    for name, length, by_layer, via_count, branch_ends in sorted(branches, key=lambda branch: (-branch[1], branch[0])):
        wiring = ", ".join(f"{layer} {micron(by_layer[layer])}" for layer in layers if layer in by_layer)
        lines.append(f"  {name}: {micron(length)} um of wire ({wiring or 'none'}), {via_count} vias")
        for kind, layer, point, _ in branch_ends:
            lines.append(f"    end: {kind} on {layer} at ({micron(point[0])} {micron(point[1])})")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then the LEF of every cell and macro placed")
    parser.add_argument("--short", type=float, default=0.0,
                        help="branches with less wire than this (um) are listed apart as the router's own")
    parser.add_argument("--report", help="text report, also printed")
    args = parser.parse_args()

    try:
        tech = {"order": [], "width": {}, "vias": {}, "macros": {}}
        read_lef(args.lef, 1000, tech)
        digest, nets = read_def(args.def_file, tech)
        found = [(net, *dangling(net)) for net in nets]
    except (DefError, ValueError, IndexError) as error:
        print(f"dangling wires: {error}", file=sys.stderr)
        return 2

    layers = [layer for layer in tech["order"] if layer in tech["width"]]
    limit = args.short * 1000
    short_branches = []
    long_branches = []
    end_count = defaultdict(lambda: [0, 0])
    for net, ends, branches in found:
        for length, by_layer, via_count, branch_ends in branches:
            short = length < limit
            (short_branches if short else long_branches).append((net.name, length, by_layer, via_count, branch_ends))
            for end in branch_ends:
                end_count[end[1]][0 if short else 1] += 1

    routed = sum(1 for net in nets if net.wires or net.vias)
    lines = [f"Dangling ends of {args.def_file}", f"sha256 {digest}", ""]
    lines.append(f"signal nets {len(nets)}, routed {routed}: wires {sum(len(net.wires) for net in nets)}, "
                 f"vias {sum(len(net.vias) for net in nets)}, patches {sum(len(net.patches) for net in nets)}")
    if limit:
        lines.append(f"short branches: less than {args.short:g} um of wire, counted as the router's own")
    lines.append("")

    if end_count and limit:
        lines.append(f"{'layer':<10} {'ends of short branches':>22} {'of others':>10}")
        for layer in layers:
            if layer in end_count:
                lines.append(f"{layer:<10} {end_count[layer][0]:>22} {end_count[layer][1]:>10}")
    elif end_count:
        lines.append(f"{'layer':<10} {'ends':>5}")
        for layer in layers:
            if layer in end_count:
                lines.append(f"{layer:<10} {end_count[layer][1]:>5}")
    else:
        lines.append("no dangling end")

    if limit:
        lengths = sorted(branch[1] for branch in short_branches)
        lines.append("")
        lines.append(f"short branches {len(lengths)}" + (
            f" on {len({branch[0] for branch in short_branches})} nets: {micron(lengths[0])} to "
            f"{micron(lengths[-1])} um of wire, {micron(sum(lengths))} um in all" if lengths else ""))
        lines.extend(branch_lines(short_branches, layers))

    lines.append("")
    lines.append(f"{'long ' if limit else ''}branches {len(long_branches)}")
    lines.extend(branch_lines(long_branches, layers))

    lines.append("")
    if long_branches:
        lines.append(f"FAIL {len(long_branches)} dangling branches" + (f" of {args.short:g} um or more" if limit else ""))
    else:
        lines.append("PASS no dangling branch" + (f" of {args.short:g} um or more" if limit else ""))
    text = "\n".join(lines)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    print(text)
    return 1 if long_branches else 0


if __name__ == "__main__":
    sys.exit(main())
