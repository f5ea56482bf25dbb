#!/usr/bin/env python3
"""Pin file of a level from a released final DEF: every pin shape with its layer, rectangle and status."""

import argparse
import hashlib
import re
import sys

from pin_map import DefError, die_boxes, parse_pin, read_statements

EDGES = ("north", "east", "south", "west")


def edges_of(box, die):
    touched = []
    if box[3] >= die[3]:
        touched.append("north")
    if box[2] >= die[2]:
        touched.append("east")
    if box[1] <= die[1]:
        touched.append("south")
    if box[0] <= die[0]:
        touched.append("west")
    return ",".join(touched) or "inside"


def pin_lines(path):
    units, die, statements = read_statements(path)
    signal = []
    supply = []
    for statement in statements:
        name, direction, use, ports = parse_pin(path, statement)
        # the floorplans read the file as Tcl lists and give a signal pin one rectangle
        if not re.fullmatch(r"[\w\[\]./]+", name):
            raise DefError(f"{path}: pin name {name} needs quoting")
        if use == "SIGNAL" and (len(ports) > 1 or len(ports[0][3]) > 1):
            raise DefError(f"{path}: signal pin {name} has more than one shape")
        for x, y, orientation, shapes in ports:
            status = statement_status(path, name, statement, x, y)
            for layer, box in die_boxes([(x, y, orientation, shapes)]):
                edge = edges_of(box, die)
                row = (name, direction, use, layer, *box, status, edge)
                if use == "SIGNAL":
                    if edge not in EDGES:
                        raise DefError(f"{path}: signal pin {name} is not on exactly one edge ({edge})")
                    signal.append(row)
                else:
                    supply.append(row)

    # edge by edge, in order along it
    def along(row):
        edge = row[-1]
        position = row[4] if edge in ("north", "south") else row[5]
        return (EDGES.index(edge), position, row[0])

    signal.sort(key=along)
    supply.sort(key=lambda row: (row[0], row[3], row[4:8]))
    return units, die, signal + supply


def statement_status(path, name, statement, x, y):
    """Placement status of the port placed at (x, y)."""
    for _, line in statement:
        words = line.rstrip(";").split()
        if len(words) >= 6 and words[1] in ("PLACED", "FIXED", "COVER") and words[3:5] == [str(x), str(y)]:
            return words[1]
    raise DefError(f"{path}: no placement of pin {name} at ({x} {y})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="release whose final DEF this is")
    parser.add_argument("--digest", required=True, help="leading digits of the DEF's SHA-256 as the release gives them")
    parser.add_argument("--design", required=True)
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    try:
        with open(args.def_file, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        print(f"pin file: {args.def_file}: {error.strerror}", file=sys.stderr)
        return 1
    if not digest.startswith(args.digest.lower()):
        print(f"pin file: {args.def_file} has SHA-256 {digest}, not release {args.release}'s {args.digest}",
              file=sys.stderr)
        return 1

    try:
        units, die, rows = pin_lines(args.def_file)
    except DefError as error:
        print(f"pin file: {error}", file=sys.stderr)
        return 1
    design = None
    with open(args.def_file) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                design = words[1]
                break
    if design != args.design:
        print(f"pin file: {args.def_file} is the DEF of {design}, not {args.design}", file=sys.stderr)
        return 1

    command = (f"python3 scripts/pin_file.py --release {args.release} --digest {args.digest} "
               f"--design {args.design} FINAL_DEF {args.out}")
    lines = [
        f"# Generated, do not edit: {command}, where FINAL_DEF is release {args.release}'s final DEF "
        f"of {args.design} (SHA-256 {digest}).",
        f"design {args.design}",
        f"units {units}",
        "die " + " ".join(str(value) for value in die),
        "# name direction use layer xmin ymin xmax ymax status edge",
    ]
    for row in rows:
        lines.append("pin " + " ".join(str(value) for value in row))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    names = {row[0] for row in rows if row[2] == "SIGNAL"}
    supplies = {row[0] for row in rows if row[2] != "SIGNAL"}
    print(f"pin file: {len(names)} signal pins and {len(rows) - len(names)} shapes of "
          f"{len(supplies)} supply pins of {args.design} in {args.out}, from SHA-256 {digest[:8]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
