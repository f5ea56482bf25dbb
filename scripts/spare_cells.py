#!/usr/bin/env python3
"""Spare clusters of a placed or routed level: mix, ties, open outputs and distance to every register."""

import argparse
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_(\d+)_([a-z]+)_(\d+)$")
REGISTER = re.compile(r"^sg13g2_s?df")


class CheckError(Exception):
    pass


def read_mix(path):
    """Kind, cell and count of one cluster, from the spare_mix list of the flow script."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    match = re.search(r"set\s+::spare_mix\s*\{([^}]*)\}", text)
    if not match:
        raise CheckError(f"{path}: no spare_mix list")
    words = match.group(1).split()
    if not words or len(words) % 3:
        raise CheckError(f"{path}: spare_mix is not a list of kind, cell and count")
    mix = Counter()
    for kind, cell, count in zip(words[0::3], words[1::3], words[2::3]):
        if not count.isdigit() or int(count) == 0:
            raise CheckError(f"{path}: spare_mix count '{count}' of {kind}")
        mix[(kind, cell)] = int(count)
    match = re.search(r"set\s+::spare_tie\s+(\S+)", text)
    if not match:
        raise CheckError(f"{path}: no spare_tie cell")
    return mix, match.group(1)


def read_taken(path):
    """Spare cells from the list that a metal-only change writes: a name and its role a line."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    names = set()
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 2 or not SPARE.match(words[0]):
            raise CheckError(f"{path}:{number}: not a spare cell and its role: '{line.strip()}'")
        names.add(words[0])
    if not names:
        raise CheckError(f"{path}: no spare cells listed")
    return names


def read_lef(paths):
    """Size and pin directions of every macro in the LEF files."""
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"{path}: {error.strerror}")
        macro = pin = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, pin = words[1], None
            elif macro and words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise CheckError(f"{path}: unparsed SIZE of {macro}: {line.strip()}")
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and len(words) > 1:
                directions[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    if not sizes:
        raise CheckError("no macros in the LEF files")
    return sizes, directions


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS line")
    dbu = int(match.group(1))

    count, body = section(text, "COMPONENTS", path)
    components = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: unparsed component '{' '.join(words[:6])}'")
        name, master = words[1].replace("\\", ""), words[2]
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        components[name] = (master, place.group(1) if place else "UNPLACED",
                            int(place.group(2)) / dbu if place else None,
                            int(place.group(3)) / dbu if place else None,
                            place.group(4) if place else None)
    if len(components) != count:
        raise CheckError(f"{path}: {len(components)} components read, the section states {count}")

    count, body = section(text, "NETS", path)
    nets = {}
    read = 0
    for statement in re.split(r";\s*$", body, flags=re.M):
        words = statement.split(None, 2)
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise CheckError(f"{path}: unparsed net '{statement.strip()[:60]}'")
        read += 1
        pins = statement.split("+", 1)[0]
        nets[words[1].replace("\\", "")] = [(inst.replace("\\", ""), pin)
                                            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins)]
    if read != count:
        raise CheckError(f"{path}: {read} nets read, the section states {count}")
    return components, nets


def centre(component, sizes):
    master, _, x, y, orient = component
    if master not in sizes:
        raise CheckError(f"no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def check(args):
    mix, tie_cell = read_mix(args.mix)
    sizes, directions = read_lef(args.lef)
    components, nets = read_def(args.def_file)
    faults = []

    # clusters and their mix
    clusters = defaultdict(list)
    for name, component in components.items():
        match = SPARE.match(name)
        if match:
            clusters[int(match.group(1))].append((name, match.group(2), component))
    if sorted(clusters) != list(range(args.clusters)):
        raise CheckError(f"clusters {sorted(clusters)[:8]}... found, 0 to {args.clusters - 1} expected"
                         if clusters else "no spare cells")
    taken = set(args.taken)
    if args.taken_list:
        taken |= read_taken(args.taken_list)
    unknown = taken - {name for members in clusters.values() for name, _, _ in members}
    if unknown:
        raise CheckError(f"taken spares not in the layout: {', '.join(sorted(unknown))}")
    for number, members in sorted(clusters.items()):
        found = Counter((kind, component[0]) for _, kind, component in members if kind != "tie")
        if found != mix:
            faults.append(f"cluster {number} holds {dict(found)}, not the mix")
        for name, kind, component in members:
            if component[1] not in ("PLACED", "FIXED"):
                faults.append(f"{name} is {component[1]}")
            if kind == "tie" and component[0] != tie_cell:
                faults.append(f"{name} is {component[0]}, not {tie_cell}")

    # connections
    pin_nets = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_nets[(inst, pin)].append(net)

    def driver(net):
        for inst, pin in nets[net]:
            if inst == "PIN" or directions.get(components.get(inst, ("",))[0], {}).get(pin) == "OUTPUT":
                return inst
        return None

    for number, members in sorted(clusters.items()):
        for name, kind, component in members:
            master = component[0]
            if master not in directions:
                raise CheckError(f"no LEF pins for {master}")
            if name in taken:
                outputs = [pin for pin, direction in directions[master].items() if direction == "OUTPUT"]
                if not any(len(nets[net]) > 1 for pin in outputs for net in pin_nets.get((name, pin), [])):
                    faults.append(f"{name} is listed as taken, but drives nothing")
                continue
            for pin, direction in directions[master].items():
                if pin in ("VDD", "VSS"):
                    continue
                on = pin_nets.get((name, pin), [])
                if direction == "OUTPUT":
                    if kind == "tie":
                        if len(on) != 1:
                            faults.append(f"{name}/{pin} drives no net")
                    elif any(len(nets[net]) > 1 for net in on):
                        faults.append(f"{name}/{pin} is connected")
                    continue
                if len(on) != 1:
                    faults.append(f"{name}/{pin} is on {len(on)} nets")
                    continue
                source = driver(on[0])
                if pin == "CLK":
                    if source is None or SPARE.match(source) or "tie" in components.get(source, ("",))[0]:
                        faults.append(f"{name}/{pin} is not on a clock net")
                elif source is None or not source.startswith(f"spare_{number}_tie_"):
                    faults.append(f"{name}/{pin} is not tied in its cluster")

    # distance from every register to the nearest cluster centre
    centres = {}
    spreads = {}
    for number, members in clusters.items():
        points = [centre(component, sizes) for _, _, component in members]
        xs, ys = [x for x, _ in points], [y for _, y in points]
        middle = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        centres[number] = middle
        spreads[number] = max(abs(x - middle[0]) + abs(y - middle[1]) for x, y in points)
    registers = [(name, centre(component, sizes)) for name, component in components.items()
                 if REGISTER.match(component[0]) and not SPARE.match(name)]
    if not registers:
        raise CheckError(f"{args.def_file}: no registers")
    served = Counter()
    reach = defaultdict(float)
    farthest = (0.0, None, None)
    for name, (x, y) in registers:
        distance, number = min((abs(x - cx) + abs(y - cy), number) for number, (cx, cy) in centres.items())
        served[number] += 1
        reach[number] = max(reach[number], distance)
        if distance > farthest[0]:
            farthest = (distance, name, number)
    for number, spread in spreads.items():
        if spread > args.max_spread:
            faults.append(f"cluster {number} spreads {spread:.1f} um from its centre")
    if farthest[0] > args.max_distance:
        faults.append(f"register {farthest[1]} lies {farthest[0]:.1f} um from cluster {farthest[2]}")

    spare_cells = sum(len(members) for members in clusters.values())
    placed = sum(1 for component in components.values() if not component[0].startswith(("sg13g2_fill", "sg13g2_decap"))
                 and component[0] in sizes)
    lines = [f"spare cells of {args.def_file}",
             f"{len(clusters)} clusters, {spare_cells} spare and tie cells, {spare_cells / placed:.2%} of "
             f"{placed} standard cells without fill, {len(taken)} taken by changes",
             f"{len(registers)} registers, farthest {farthest[0]:.1f} um (Manhattan) from its cluster's centre, "
             f"limit {args.max_distance:.1f} um",
             "",
             "cluster  x (um)     y (um)     spread (um)  registers  farthest (um)"]
    if taken:
        left = Counter(kind for members in clusters.values() for name, kind, _ in members
                       if kind != "tie" and name not in taken)
        lines[3:3] = ["left after the changes: " + ", ".join(f"{left[kind]} {kind}" for kind, _ in sorted(mix))]
    for number in sorted(clusters):
        cx, cy = centres[number]
        lines.append(f"{number:<7}  {cx:<9.1f}  {cy:<9.1f}  {spreads[number]:<11.1f}  {served[number]:<9}  "
                     f"{reach[number]:.1f}")
    return faults, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's placed or final DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the standard cells")
    parser.add_argument("--mix", required=True, help="the flow script that holds spare_mix")
    parser.add_argument("--clusters", type=int, required=True)
    parser.add_argument("--max-distance", type=float, required=True,
                        help="Manhattan distance in um from any register to the nearest cluster centre")
    parser.add_argument("--max-spread", type=float, default=40.0,
                        help="Manhattan distance in um from a cluster's centre to any of its cells")
    parser.add_argument("--taken", action="append", default=[], metavar="NAME",
                        help="a spare cell that a metal-only change has wired into the design")
    parser.add_argument("--taken-list", metavar="FILE",
                        help="the list of spare cells that a metal-only change took, one name and role a line")
    parser.add_argument("--report")
    args = parser.parse_args()
    try:
        faults, lines = check(args)
    except CheckError as error:
        print(f"spare cells: {error}", file=sys.stderr)
        return 1
    verdict = f"spare cells: {'FAILED, ' + str(len(faults)) + ' faults' if faults else 'passed'}"
    text = "\n".join(lines + [""] + faults[:20] + [verdict]) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
