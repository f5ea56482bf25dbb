#!/usr/bin/env python3
"""Idle against sustained standard-cell power, from sign-off's power runs.

Each level has two runs of the power check on its final netlist, one on the
sustained workload and one on the idle run. A hardened block's own runs
measure one instance in the top's bench (u_part0 for the partition), and its
cells are counted once for each instance in the top, so the other instances
are taken to be as busy as that one.
"""

import argparse
import json
import math
import os
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = "sg13g2_"
SRAM = "RM_IHPSG13_"


class CheckError(Exception):
    pass


def read_instances(path):
    """Rows of an instances.tsv as (instance, cell, total watts)."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        raise CheckError(f"{path}: the header is not {' '.join(HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER):
                raise ValueError
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read '{line[:80]}'")
        # Liberty's internal power can be slightly negative (antenna diodes).
        if not all(math.isfinite(value) for value in values):
            raise CheckError(f"{path}:{number}: power not finite in '{line[:80]}'")
        rows.append((fields[0], fields[1], values[-1]))
    if not rows:
        raise CheckError(f"{path}: no instances")
    return rows


def power_run(folder):
    """The run's instances.tsv and window, once its own items have passed.

    A failed pending row is the project's list and not the measurement, so it
    is let through.
    """
    path = os.path.join(folder, "report.json")
    try:
        report = json.load(open(path))
        check = report["checks"]["power"]
        items = {item["name"]: item["status"] for item in check["items"]}
        window = check["figures"]["workload_ns"]["value"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path}: no power check ({error})")
    failed = [name for name, status in items.items() if status != "pass" and not name.startswith("pending/")]
    if not items or failed:
        raise CheckError(f"{path}: power check items {', '.join(failed) or 'missing'} did not pass")
    return os.path.join(folder, "power", "instances.tsv"), window


def standard_cell_watts(folder, blocks):
    """Sum over standard cells, the instances of each hardened block, and the window."""
    path, window = power_run(folder)
    total = 0.0
    cells = 0
    copies = {block: 0 for block in blocks}
    for instance, cell, watts in read_instances(path):
        if cell.startswith(STANDARD_CELL):
            total += watts
            cells += 1
        elif cell in copies:
            copies[cell] += 1
        elif not cell.startswith(SRAM):
            raise CheckError(f"{path}: instance {instance} of cell {cell} is neither a standard cell, "
                             f"an SRAM nor a listed block")
    if cells == 0 or total <= 0.0:
        raise CheckError(f"{path}: no standard cell with power")
    return total, copies, window


def level_argument(text):
    parts = text.split(",")
    if len(parts) != 3 or not all(parts):
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME,SUSTAINED_RUN,IDLE_RUN")
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", type=level_argument, metavar="NAME,SUSTAINED_RUN,IDLE_RUN",
                        help="the top level; without it the blocks are judged alone, once each")
    parser.add_argument("--block", type=level_argument, action="append", default=[],
                        metavar="NAME,SUSTAINED_RUN,IDLE_RUN", help="a hardened block")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"{'level':<16} {'copies':>6} {'sustained_mw':>13} {'idle_mw':>9} {'idle_pct':>9} "
             f"{'sustained_us':>13} {'idle_us':>9}"]
    sustained = idle = 0.0
    try:
        if not args.top and not args.block:
            raise CheckError("no level given")
        blocks = [name for name, _, _ in args.block]
        copies = {name: 1 for name in blocks}
        levels = []
        if args.top:
            name, sustained_path, idle_path = args.top
            top_sustained, copies, sustained_ns = standard_cell_watts(sustained_path, blocks)
            top_idle, idle_copies, idle_ns = standard_cell_watts(idle_path, blocks)
            if idle_copies != copies:
                raise CheckError(f"the top's two runs hold different blocks: {copies}, {idle_copies}")
            for block, count in copies.items():
                if count == 0:
                    raise CheckError(f"{sustained_path}: no instance of {block}")
            levels.append((f"{name} (own)", 1, top_sustained, top_idle, sustained_ns, idle_ns))
        for name, sustained_path, idle_path in args.block:
            block_sustained, _, sustained_ns = standard_cell_watts(sustained_path, [])
            block_idle, _, idle_ns = standard_cell_watts(idle_path, [])
            levels.append((name, copies[name], block_sustained, block_idle, sustained_ns, idle_ns))
    except CheckError as error:
        lines.append(f"idle_ratio: FAIL, {error}")
        write(args.report, lines)
        return 1

    for name, count, level_sustained, level_idle, sustained_ns, idle_ns in levels:
        sustained += count * level_sustained
        idle += count * level_idle
        lines.append(f"{name:<16} {count:>6} {1e3 * level_sustained:>13.4f} {1e3 * level_idle:>9.4f} "
                     f"{100.0 * level_idle / level_sustained:>9.2f} "
                     f"{sustained_ns / 1e3:>13.1f} {idle_ns / 1e3:>9.1f}")
    ratio = 100.0 * idle / sustained
    lines.append(f"{'total':<16} {'':>6} {1e3 * sustained:>13.4f} {1e3 * idle:>9.4f} {ratio:>9.2f}")
    passed = ratio <= args.limit_pct
    lines.append(f"idle_ratio: {'PASS' if passed else 'FAIL'}, idle standard-cell power "
                 f"{ratio:.2f}% of the sustained run's (limit {args.limit_pct:g}%)")
    write(args.report, lines)
    return 0 if passed else 1


def write(path, lines):
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(path, "w") as report:
        report.write(text)


if __name__ == "__main__":
    sys.exit(main())
