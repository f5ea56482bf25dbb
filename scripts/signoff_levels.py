#!/usr/bin/env python3
"""Which partition run a top's sign-off run counted, against the one it must count.

Sign-off picks a hardened block's run by its GDS alone, and both grades
sign off the same GDS, so a top can count the other grade's partition. The
top's level check names the report it read, and its power check the
partition's power that it added.
"""

import argparse
import json
import os
import re
import sys

POWER_NOTE = re.compile(r"each (\S+) counts with the (\S+) mW of its own run")
LEVEL_TEXT = re.compile(r"^(\S+) says (\w+)")


class LevelError(Exception):
    pass


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise LevelError(f"{path}: {error}")


def check(name, path, top, top_path):
    """Lines on one block, and the misses."""
    block = load(path)
    lines, misses = [], []
    if block.get("verdict") != "PASS":
        misses.append(f"{path} says {block.get('verdict')}, not PASS")
    power = block.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or isinstance(power, bool):
        raise LevelError(f"{path}: no power_mw figure")

    levels = top.get("checks", {}).get("levels")
    if not levels:
        raise LevelError(f"{top_path}: no levels check")
    items = [item for item in levels.get("items", []) if item.get("name") == name]
    if len(items) != 1:
        raise LevelError(f"{top_path}: {len(items)} levels items for {name}, not one")
    read = LEVEL_TEXT.match(items[0].get("text", ""))
    if not read:
        raise LevelError(f"{top_path}: levels item for {name} names no report: {items[0].get('text')!r}")
    same = os.path.realpath(read[1]) == os.path.realpath(path)
    lines.append(f"levels: {name} read from {read[1]} ({read[2]})")
    if not same:
        misses.append(f"the level check read {read[1]}, not {path}")

    notes = [POWER_NOTE.search(note) for note in top.get("checks", {}).get("power", {}).get("notes", [])]
    counted = [match[2] for match in notes if match and match[1] == name]
    if len(counted) != 1:
        raise LevelError(f"{top_path}: {len(counted)} power notes on {name}, not one")
    expected = f"{power:.4g}"
    lines.append(f"power: each {name} counted at {counted[0]} mW, its run says {expected} mW")
    if counted[0] != expected:
        misses.append(f"power counted {name} at {counted[0]} mW, where {path} gives {expected} mW")
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="the top's report.json")
    parser.add_argument("--block", action="append", required=True, metavar="NAME=REPORT",
                        help="a hardened block and the report.json of the run that the top must count")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"hardened blocks counted by {args.top}"]
    misses = []
    try:
        top = load(args.top)
        for entry in args.block:
            name, _, path = entry.partition("=")
            if not path:
                raise LevelError(f"unreadable --block '{entry}'")
            found, missed = check(name, path, top, args.top)
            lines += found
            misses += missed
    except LevelError as error:
        misses.append(str(error))

    if misses:
        lines.append("FAIL levels: " + "; ".join(misses))
    else:
        lines.append("PASS levels: every block counted from the run given")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
