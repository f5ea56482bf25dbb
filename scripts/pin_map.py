#!/usr/bin/env python3
"""Pin map of a routed level, from the PINS section of its final DEF, as an .rst table."""

import argparse
import re
import sys

# DEF orientation of a pin: its shape offsets (dx, dy) seen from the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
SIDE_ORDER = {"N": 0, "E": 1, "S": 2, "W": 3}

NUMBER = r"(-?\d+)"
POINT = rf"\(\s*{NUMBER}\s+{NUMBER}\s*\)"
HEAD = re.compile(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
LAYER = re.compile(rf"^\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+{POINT}\s+{POINT}$")
PLACEMENT = re.compile(rf"^\+\s+(FIXED|PLACED|COVER)\s+{POINT}\s+(\w+)$")


class DefError(Exception):
    pass


def read_statements(path):
    """The DEF's header values and the PINS section, split into its statements."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")

    units = die = declared = None
    pins = []
    inside = False
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not inside:
            match = re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;$", line)
            if match:
                units = int(match.group(1))
            match = re.match(rf"^DIEAREA\s+{POINT}\s+{POINT}\s*;$", line)
            if match:
                die = [int(value) for value in match.groups()]
            elif line.startswith("DIEAREA"):
                raise DefError(f"{path}:{number}: unparsed DIEAREA '{line}'")
            match = re.match(r"^PINS\s+(\d+)\s*;$", line)
            if match:
                declared = int(match.group(1))
                inside = True
            continue
        if line == "END PINS":
            break
        if line.startswith("-"):
            pins.append([(number, line)])
        elif line:
            if not pins:
                raise DefError(f"{path}:{number}: line outside a pin '{line}'")
            pins[-1].append((number, line))
    else:
        raise DefError(f"{path}: no complete PINS section")

    if units is None or die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA ahead of PINS")
    if len(pins) != declared:
        raise DefError(f"{path}: PINS declares {declared} pins and lists {len(pins)}")
    return units, die, pins


def parse_pin(path, statement):
    """Name, direction, use and the shapes of every port of one pin."""
    number, line = statement[0]
    match = HEAD.match(line)
    if not match:
        raise DefError(f"{path}:{number}: unparsed pin line '{line}'")
    name = match.group(1)
    fields = dict(re.findall(r"\+\s+(DIRECTION|USE)\s+(\w+)", match.group(3)))
    rest = re.sub(r"\+\s+(DIRECTION|USE)\s+\w+|\+\s+SPECIAL", "", match.group(3)).strip()
    if rest or "DIRECTION" not in fields:
        raise DefError(f"{path}:{number}: unparsed pin line '{line}'")

    ports = []
    shapes = []
    ended = False
    for number, line in statement[1:]:
        if ended:
            raise DefError(f"{path}:{number}: text after the end of pin {name} '{line}'")
        if line.endswith(";"):
            ended = True
            line = line[:-1].strip()
        if line == "+ PORT":
            if shapes:
                raise DefError(f"{path}:{number}: pin {name} has shapes without a placement")
            continue
        match = LAYER.match(line)
        if match:
            shapes.append((match.group(1), [int(value) for value in match.groups()[1:]]))
            continue
        match = PLACEMENT.match(line)
        if match:
            status, x, y, orientation = match.groups()
            if orientation not in ORIENTATIONS or not shapes:
                raise DefError(f"{path}:{number}: pin {name}: placement '{line}' has no shapes or an unknown orientation")
            ports.append((int(x), int(y), orientation, shapes))
            shapes = []
            continue
        raise DefError(f"{path}:{number}: unparsed line in pin {name} '{line}'")
    if not ended or shapes or not ports:
        raise DefError(f"{path}:{statement[0][0]}: pin {name} is not placed or not closed")
    return name, fields["DIRECTION"], fields.get("USE", "SIGNAL"), ports


def die_boxes(ports):
    """Each port shape in die coordinates."""
    boxes = []
    for x, y, orientation, shapes in ports:
        turn = ORIENTATIONS[orientation]
        for layer, (x1, y1, x2, y2) in shapes:
            corners = [turn(x1, y1), turn(x2, y2)]
            xs = sorted(x + corner[0] for corner in corners)
            ys = sorted(y + corner[1] for corner in corners)
            boxes.append((layer, (xs[0], ys[0], xs[1], ys[1])))
    return boxes


def placed_boxes(ports):
    """Each port shape in die coordinates, less those inside another of the same layer."""
    boxes = die_boxes(ports)
    kept = []
    for index, (layer, box) in enumerate(boxes):
        covered = any(
            other_layer == layer and other != box
            and other[0] <= box[0] and other[1] <= box[1] and other[2] >= box[2] and other[3] >= box[3]
            for other_layer, other in boxes)
        duplicate = (layer, box) in boxes[:index]
        if not covered and not duplicate:
            kept.append((layer, box))
    return kept


def sides(box, die):
    """The die edges a shape touches, or the nearest one."""
    distances = {"W": box[0] - die[0], "S": box[1] - die[1], "E": die[2] - box[2], "N": die[3] - box[3]}
    touching = [side for side in "NESW" if distances[side] <= 0]
    if touching:
        return touching
    return [min(distances, key=distances.get)]


def pin_rows(path):
    units, die, statements = read_statements(path)
    rows = []
    shapes = {}
    for statement in statements:
        name, direction, use, ports = parse_pin(path, statement)
        shapes[name] = {(layer, tuple(value / units for value in box)) for layer, box in die_boxes(ports)}
        for layer, box in placed_boxes(ports):
            x = (box[0] + box[2]) / 2 / units
            y = (box[1] + box[3]) / 2 / units
            edge = sides(box, die)
            along = x if edge[0] in "NS" else y
            rows.append((SIDE_ORDER[edge[0]], along, name, direction.lower(), use.lower(), layer,
                         x, y, " ".join(edge)))
    rows.sort(key=lambda row: (row[0], row[1], row[2]))
    return units, die, rows, shapes


def lef_pins(path, design):
    """Pin shapes of the design's macro in a LEF abstract, in um."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    pins = {}
    macro = pin = layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2:
            macro = words[1]
        elif macro != design:
            continue
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            pins[pin] = set()
        elif pin is None:
            continue
        elif words[0] == "END" and words[1:] == [pin]:
            pin = layer = None
        elif words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "RECT":
            try:
                box = tuple(round(float(value), 4) for value in words[1:])
            except ValueError:
                box = ()
            if layer is None or len(box) != 4:
                raise DefError(f"{path}:{number}: unparsed line in pin {pin} '{line}'")
            pins[pin].add((layer, box))
        elif words[0] not in ("DIRECTION", "USE", "PORT", "END", "SHAPE") and not words[0].startswith("ANTENNA"):
            raise DefError(f"{path}:{number}: unparsed line in pin {pin} '{line}'")
    if not pins:
        raise DefError(f"{path}: no pins of macro {design}")
    return pins


def compare_lef(shapes, lef, path):
    """Every pin shape of the DEF in the LEF, and no pin of the LEF that the DEF lacks."""
    misses = []
    for name in sorted(set(shapes) | set(lef)):
        ours = {(layer, tuple(round(value, 4) for value in box)) for layer, box in shapes.get(name, set())}
        theirs = lef.get(name, set())
        if name not in lef:
            misses.append(f"pin {name} is not in {path}")
        elif name not in shapes:
            misses.append(f"pin {name} of {path} is not in the DEF")
        elif ours != theirs:
            misses.append(f"pin {name}: {len(ours - theirs)} DEF shapes missing from the LEF, "
                          f"{len(theirs - ours)} LEF shapes not in the DEF")
    return misses


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", help="the level's LEF abstract, whose pins must match the DEF's")
    args = parser.parse_args()

    try:
        units, die, rows, shapes = pin_rows(args.def_file)
        misses = compare_lef(shapes, lef_pins(args.lef, args.design), args.lef) if args.lef else []
    except DefError as error:
        print(f"pin map: {error}", file=sys.stderr)
        return 1
    if misses:
        for miss in misses[:20]:
            print(f"pin map: {miss}", file=sys.stderr)
        print(f"pin map: LEF abstract and final DEF differ in {len(misses)} pin(s)", file=sys.stderr)
        return 1
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units

    counts = {}
    for row in rows:
        key = (row[8], row[5])
        counts[key] = counts.get(key, 0) + 1

    title = f"{args.design} pin map"
    lines = [
        f".. Generated by scripts/pin_map.py from the final DEF of {args.design}.",
        "",
        title,
        "=" * len(title),
        "",
        f"The block is {width:g} x {height:g} um with its origin at the lower left corner.",
        "Each row is one pin shape, with the centre of the shape in um. Side is the",
        "edge of the block that the shape touches, or the nearest edge if it touches",
        "none. Supply pins have a row for every shape.",
        "",
    ]
    lines += table(["Side", "Layer", "Shapes"],
                   [[side, layer, str(count)] for (side, layer), count in
                    sorted(counts.items(), key=lambda item: (SIDE_ORDER[item[0][0][0]], item[0]))])
    lines.append("")
    lines += table(["Pin", "Direction", "Use", "Layer", "x (um)", "y (um)", "Side"],
                   [[row[2], row[3], row[4], row[5], f"{row[6]:.3f}", f"{row[7]:.3f}", row[8]] for row in rows])

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    checked = f", every pin shape also in {args.lef}" if args.lef else ""
    print(f"pin map: {len(rows)} pin shapes of {args.design} in {args.out}{checked}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
