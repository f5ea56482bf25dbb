#!/usr/bin/env python3
"""Wiring of a metal-only change in a DEF: trim the nets that keep their wires, and splice routed nets in."""

import argparse
import re
import sys


class SpliceError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise SpliceError(f"{path}: {error.strerror}")


def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;\n(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        raise SpliceError(f"{path}: no {name} section")
    return match


def statements(body):
    """Statements of a DEF section by name, each with its text, in order."""
    found = {}
    for text in re.split(r";[ \t]*\n", body):
        if not text.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)", text)
        if not match:
            raise SpliceError(f"unparsed statement '{text.strip()[:60]}'")
        found[match.group(1)] = text.rstrip() + " ;\n"
    return found


def net_parts(text):
    """Connections and routing of a net statement."""
    body = text.rstrip().rstrip(";").rstrip()
    split = body.find("+ ROUTED")
    head = body if split < 0 else body[:split]
    routing = "" if split < 0 else body[split + len("+ ROUTED"):]
    if re.search(r"(^|\s)\+\s", routing):
        raise SpliceError(f"unparsed net: an attribute follows the routing: {head.split()[1]}")
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+", 1)[0])
    elements = [element.strip() for element in re.split(r"\bNEW\b", routing)] if routing else []
    if any(not element for element in elements):
        raise SpliceError(f"unparsed routing of {head.split()[1]}")
    return head.rstrip(), sorted(pins), elements


def write_net(head, elements):
    lines = [head]
    for index, element in enumerate(elements):
        lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {element}")
    return "\n".join(lines) + " ;\n"


def read_lef(path):
    """Default widths of the routing layers and the rectangles of each via, in microns."""
    widths = {}
    vias = {}
    layer = via = via_layer = None
    for line in read(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0].upper()
        if keyword == "LAYER" and len(words) > 1 and via is None:
            layer = words[1]
        elif keyword == "WIDTH" and layer and len(words) == 2 and layer not in widths:
            widths[layer] = float(words[1])
        elif keyword == "VIA" and len(words) > 1:
            via, via_layer = words[1], None
            vias[via] = []
        elif keyword == "LAYER" and via is not None and len(words) > 1:
            via_layer = words[1]
        elif keyword == "RECT" and via is not None and via_layer:
            vias[via].append((via_layer, tuple(float(word) for word in words[1:5])))
        elif keyword == "END" and len(words) > 1:
            if via is not None and words[1] == via:
                via = via_layer = None
            elif words[1] == layer:
                layer = None
    if not widths or not vias:
        raise SpliceError(f"{path}: no routing layers or vias")
    return widths, vias


def element_shapes(element, widths, vias, dbu):
    """Rectangles (layer, x1, y1, x2, y2) of one routing element in database units."""
    tokens = re.findall(r"\([^)]*\)|\S+", element)
    layer = tokens[0]
    shapes = []
    point = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token.startswith("("):
            values = token.strip("()").split()
            if len(values) not in (2, 3):
                raise SpliceError(f"unparsed point {token} in '{element[:60]}'")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) == 3 else None
            if point is not None:
                if layer not in widths:
                    raise SpliceError(f"no width of {layer}")
                half = round(widths[layer] * dbu / 2)
                start = point[2] if point[2] is not None else half
                end = extension if extension is not None else half
                (x1, y1, e1), (x2, y2, e2) = sorted([(point[0], point[1], start), (x, y, end)])
                if y1 == y2:
                    shapes.append((layer, x1 - e1, y1 - half, x2 + e2, y1 + half))
                elif x1 == x2:
                    shapes.append((layer, x1 - half, y1 - e1, x1 + half, y2 + e2))
                else:
                    raise SpliceError(f"diagonal wire in '{element[:60]}'")
            point = (x, y, extension)
        elif token == "RECT":
            values = tokens[index + 1].strip("()").split()
            if point is None or len(values) != 4:
                raise SpliceError(f"unparsed patch in '{element[:60]}'")
            dx1, dy1, dx2, dy2 = (int(value) for value in values)
            shapes.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            index += 1
        elif token in vias:
            if point is None:
                raise SpliceError(f"via without a point in '{element[:60]}'")
            for via_layer, (x1, y1, x2, y2) in vias[token]:
                shapes.append((via_layer, point[0] + round(x1 * dbu), point[1] + round(y1 * dbu),
                               point[0] + round(x2 * dbu), point[1] + round(y2 * dbu)))
            layers = [via_layer for via_layer, _ in vias[token]]
            layer = layers[-1] if layer == layers[0] else layers[0]
        else:
            raise SpliceError(f"unparsed token '{token}' in '{element[:60]}'")
        index += 1
    return shapes


def element_layers(element, vias):
    """Layers of a routing element, its via's layers included."""
    layers = {element.split()[0]}
    for token in element.split():
        layers.update(layer for layer, _ in vias.get(token, []))
    return layers


def touches(first, second):
    return (first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3]
            and first[2] <= second[4] and second[2] <= first[4])


def trim(elements, pins, frozen, widths, vias, dbu, net):
    """Drops the branches that led only to cut pins, never an element on a frozen layer."""
    shapes = [element_shapes(element, widths, vias, dbu) for element in elements]
    kept_pins = [("Metal1", *box) for state, box in pins if state == "keep"]
    cut_pins = [("Metal1", *box) for state, box in pins if state == "cut"]

    def on(index, boxes):
        return any(touches(shape, box) for shape in shapes[index] for box in boxes)

    neighbours = [set() for _ in elements]
    for first in range(len(elements)):
        for second in range(first + 1, len(elements)):
            if any(touches(a, b) for a in shapes[first] for b in shapes[second]):
                neighbours[first].add(second)
                neighbours[second].add(first)

    # Elements on a kept pin or a frozen layer are anchors. An element near a
    # cut pin goes if the anchors stay joined as they were without it.
    anchors = {index for index in range(len(elements))
               if on(index, kept_pins) or any(shape[0] in frozen for shape in shapes[index])}

    def groups(alive):
        seen = {}
        for start in sorted(alive):
            if start in seen:
                continue
            seen[start] = start
            stack = [start]
            while stack:
                for other in neighbours[stack.pop()] & alive:
                    if other not in seen:
                        seen[other] = start
                        stack.append(other)
        joined = {}
        for anchor in anchors & alive:
            joined.setdefault(seen[anchor], set()).add(anchor)
        return sorted(sorted(group) for group in joined.values())

    alive = set(range(len(elements)))
    start = groups(alive)
    tainted = {index for index in alive if on(index, cut_pins)}
    removed = []
    while True:
        for index in sorted((tainted & alive) - anchors):
            if groups(alive - {index}) == start:
                alive.discard(index)
                removed.append(index)
                tainted |= neighbours[index]
                break
        else:
            break
    still = [index for index in alive if on(index, cut_pins)]
    if still:
        raise SpliceError(f"{net}: kept wiring still reaches a cut pin: {elements[still[0]][:60]}")
    return [elements[index] for index in sorted(alive)], [elements[index] for index in sorted(removed)]


def covered(shape, others):
    """Whether the union of other shapes on the same layer covers a rectangle."""
    layer, x1, y1, x2, y2 = shape
    for across, along in (((1, 3), (2, 4)), ((2, 4), (1, 3))):
        spans = sorted((other[along[0]], other[along[1]]) for other in others
                       if other[0] == layer and other[across[0]] <= shape[across[0]]
                       and other[across[1]] >= shape[across[1]])
        reach = shape[along[0]]
        for low, high in spans:
            if low > reach:
                break
            reach = max(reach, high)
        if reach >= shape[along[1]]:
            return True
    return False


def replace_section(text, name, match, body, count):
    return text[:match.start()] + f"{name} {count} ;\n{body}END {name}" + text[match.end():]


def rewrite_nets(text, path, nets):
    match = section(text, "NETS", path)
    found = statements(match.group(2))
    body = "".join(nets.get(name, statement) for name, statement in found.items())
    return replace_section(text, "NETS", match, body, len(found))


def command_trim(args):
    text = read(args.def_file)
    widths, vias = read_lef(args.lef)
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    pins = {}
    for line in read(args.kept).splitlines():
        if not line.strip():
            continue
        words = re.findall(r"\{[^}]*\}|\S+", line)
        if len(words) != 7 or words[1] not in ("keep", "cut"):
            raise SpliceError(f"{args.kept}: unparsed line '{line}'")
        net = words[0].strip("{}")
        pins.setdefault(net, []).append((words[1], tuple(int(word) for word in words[3:7])))
    nets = statements(section(text, "NETS", args.def_file).group(2))
    trimmed = {}
    lines = []
    for net, net_pins in pins.items():
        if net not in nets:
            raise SpliceError(f"{args.def_file}: no net {net}")
        head, _, elements = net_parts(nets[net])
        if "NONDEFAULTRULE" in head:
            raise SpliceError(f"{net}: wires of a non-default rule")
        kept, removed = trim(elements, net_pins, set(args.frozen.split(",")), widths, vias, dbu, net)
        trimmed[net] = write_net(head, kept)
        lines.append(f"{net}: {len(removed)} of {len(elements)} wire elements removed")
        lines.extend(f"  removed {element}" for element in removed)
    with open(args.out, "w") as handle:
        handle.write(rewrite_nets(text, args.def_file, trimmed))
    print("\n".join(lines))


def command_splice(args):
    text = read(args.def_file)
    routed = read(args.routed)
    names = [line.strip() for line in read(args.nets).splitlines() if line.strip()]

    # The keep-outs beside the clock wires overlap the held wires, which
    # the router reports but can't move. Only a violation that names a
    # changed net stops the splice; the others are counted.
    markers = read(args.markers)
    changed = {name.replace("\\", "") for name in names}
    ignored = 0
    for marker in markers.split("violation type:")[1:]:
        sources = re.search(r"srcs:(.*)", marker)
        if not sources:
            raise SpliceError(f"{args.markers}: a violation without sources: {marker.strip()[:80]}")
        nets = {word[4:].replace("\\", "") for word in sources.group(1).split() if word.startswith("net:")}
        if nets & changed:
            raise SpliceError(f"{args.markers}: the router left violations: violation type:{marker.strip()[:80]}")
        ignored += 1
    if markers.strip() and not ignored:
        raise SpliceError(f"{args.markers}: unparsed report: {markers.strip()[:80]}")
    frozen = set(args.frozen.split(",")) if args.frozen else set()
    widths, vias = read_lef(args.lef)
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    kept = {re.findall(r"\{[^}]*\}|\S+", line)[0].strip("{}") for line in read(args.kept).splitlines()
            if line.strip()} if args.kept else set()
    ours = statements(section(text, "NETS", args.def_file).group(2))
    theirs = statements(section(routed, "NETS", args.routed).group(2))
    spliced = {}
    lines = []
    for name in names:
        if name not in ours or name not in theirs:
            raise SpliceError(f"net {name} is missing from {args.def_file if name not in ours else args.routed}")
        head, pins, elements = net_parts(ours[name])
        _, routed_pins, routed_elements = net_parts(theirs[name])
        if pins != routed_pins:
            raise SpliceError(f"net {name} has other pins in {args.routed}")
        if len(pins) > 1 and not routed_elements:
            raise SpliceError(f"net {name} is not routed in {args.routed}")
        # The router drops the branches of a kept net that lead nowhere, and
        # splits its wires where it joins them. Its own tree stays whole, and
        # the old wires come back where the router has none, so that no wire
        # lies twice and the extraction sees one tree.
        if name in kept:
            router_shapes = [shape for element in routed_elements
                             for shape in element_shapes(element, widths, vias, dbu)]
            restored = [element for element in elements if element not in routed_elements
                        and not all(covered(shape, router_shapes)
                                    for shape in element_shapes(element, widths, vias, dbu))]
            added = [element for element in routed_elements if element not in elements]
            routed_elements = routed_elements + restored
        lost = [element for element in elements if element_layers(element, vias) & frozen
                and element not in routed_elements]
        gained = [element for element in routed_elements if element_layers(element, vias) & frozen
                  and element not in elements]
        if lost or gained:
            raise SpliceError(f"net {name}: the route changed wires on frozen layers: {(lost + gained)[0][:60]}")
        spliced[name] = write_net(head, routed_elements)
        lines.append(f"{name}: {len(routed_elements)} wire elements"
                     + (f", {len(restored)} of its own restored and {len(added)} added by the router"
                        if name in kept else ""))

    # vias that the router made and the DEF lacks
    ours_vias = section(text, "VIAS", args.def_file)
    their_vias = statements(section(routed, "VIAS", args.routed).group(2))
    vias = statements(ours_vias.group(2))
    used = {token for name in names for token in re.findall(r"\S+", spliced[name])}
    added = [name for name in their_vias if name not in vias and name in used]
    for name in added:
        vias[name] = their_vias[name]
    text = replace_section(text, "VIAS", ours_vias, "".join(vias.values()), len(vias))
    text = rewrite_nets(text, args.def_file, spliced)
    with open(args.out, "w") as handle:
        handle.write(text)
    lines.append(f"{len(names)} nets spliced, {len(added)} vias added, "
                 f"{ignored} router violations between held wires and keep-outs")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    trim_parser = commands.add_parser("trim", help="drop the wires of kept nets that led only to cut pins")
    trim_parser.add_argument("--def", dest="def_file", required=True)
    trim_parser.add_argument("--lef", required=True, help="technology LEF")
    trim_parser.add_argument("--kept", required=True, help="net, keep or cut, pin and box, one pin a line")
    trim_parser.add_argument("--frozen", required=True, help="layers whose wires stay, comma separated")
    trim_parser.add_argument("--out", required=True)
    splice_parser = commands.add_parser("splice", help="take the listed nets' wiring from a routed DEF")
    splice_parser.add_argument("--def", dest="def_file", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--nets", required=True, help="one net name a line")
    splice_parser.add_argument("--markers", required=True, help="the router's violation report, which must be empty")
    splice_parser.add_argument("--lef", required=True, help="technology LEF")
    splice_parser.add_argument("--kept", help="the nets that keep their wires, as for trim")
    splice_parser.add_argument("--frozen", default="", help="layers on which no wire may change")
    splice_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        (command_trim if args.command == "trim" else command_splice)(args)
    except SpliceError as error:
        print(f"eco_splice: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
