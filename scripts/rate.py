#!/usr/bin/env python3
"""Pixel rate of the sustained workload run, on the final netlists and the RTL."""

import argparse
import hashlib
import json
import re
import sys
import tomllib

FIGURE = "frame_cycles"
FIGURE_LINE = re.compile(r"FIGURE frame_cycles (\d+)")
TIMEOUT_STATUS = 124


class CheckError(Exception):
    pass


def run_plusargs(design_path, run, extra):
    """The bench's plusargs of one run, then the first clock's period as sign-off adds it, then any extra."""
    try:
        design = json.load(open(design_path))
        entries = design["bench"]["plusargs"]
        period = design["clocks"][0]["period_ns"]
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise CheckError(f"{design_path}: no bench runs or clock ({error})")
    # a run is named after its plusargs, without the plus signs
    chosen = [entry for entry in entries if ",".join(word.lstrip("+") for word in entry.split()) == run]
    if len(chosen) != 1:
        raise CheckError(f"{design_path}: {len(chosen)} bench runs named {run}")
    if not isinstance(period, (int, float)) or period <= 0:
        raise CheckError(f"{design_path}: first clock period {period!r} is not a time")
    return chosen[0].split() + [f"+period_ns={period}"] + extra


def bound_from_limits(path, figure):
    try:
        limits = tomllib.load(open(path, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"{path}: {error}")
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == figure]
    if len(goals) != 1 or not isinstance(goals[0].get("max"), int):
        raise CheckError(f"{path}: expected one goal on {figure} with an integer max, found {len(goals)}")
    return goals[0]["max"]


def read_run(name, log_path, status_path, test):
    """Judge one bench log: (frame_cycles, figure line, problems)."""
    problems = []
    try:
        status_text = open(status_path).read().strip()
        lines = [line.rstrip() for line in open(log_path, errors="replace")]
    except OSError as error:
        return None, None, [f"{name}: {error.filename}: {error.strerror}"]

    if not status_text.isdigit():
        problems.append(f"{name}: exit status '{status_text}' unreadable")
    elif int(status_text) == TIMEOUT_STATUS:
        problems.append(f"{name}: the simulation timed out")
    elif int(status_text) != 0:
        problems.append(f"{name}: the simulator exited with {status_text}")

    failures = [line for line in lines if "BENCH FAIL" in line]
    problems += [f"{name}: {line.strip()}" for line in failures[:3]]
    ending = [line for line in lines if line.strip()]
    if not ending or ending[-1] != "BENCH PASS":
        problems.append(f"{name}: the log does not end in BENCH PASS")
    if not any(line.startswith(f"SUMMARY test={test} ") for line in lines):
        problems.append(f"{name}: no SUMMARY line of test={test}")

    # every line that names the figure must parse, and exactly one may
    figure_lines = [line for line in lines if FIGURE in line and "FIGURE" in line]
    cycles = None
    if len(figure_lines) != 1:
        problems.append(f"{name}: {len(figure_lines)} lines give {FIGURE}, expected one")
    else:
        match = FIGURE_LINE.fullmatch(figure_lines[0].strip())
        if not match:
            problems.append(f"{name}: cannot read '{figure_lines[0][:80]}'")
        else:
            cycles = int(match.group(1))
            if cycles == 0:
                problems.append(f"{name}: {FIGURE} is 0")
                cycles = None
    return cycles, figure_lines[0].strip() if len(figure_lines) == 1 else None, problems


def digest(path):
    try:
        return hashlib.sha256(open(path, "rb").read()).hexdigest()[:8]
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")


def judge(args):
    plusargs = open(args.plusargs).read().split()
    tests = [word.split("=", 1)[1] for word in plusargs if word.startswith("+test=")]
    if len(tests) != 1:
        raise CheckError(f"{args.plusargs}: expected one +test= word in '{' '.join(plusargs)}'")
    if args.max_cycles is not None:
        bound, bound_source = args.max_cycles, "command line"
    else:
        bound = bound_from_limits(args.limits, args.goal)
        bound_source = f"{args.limits}, goal {args.goal}"

    netlist_cycles, netlist_line, problems = read_run("netlist", args.netlist_log, args.netlist_status, tests[0])
    rtl_cycles, rtl_line, rtl_problems = read_run("RTL", args.rtl_log, args.rtl_status, tests[0])
    problems += rtl_problems
    if netlist_cycles is not None and netlist_cycles > bound:
        problems.append(f"netlist: {FIGURE} {netlist_cycles} exceeds the bound of {bound}")

    lines = [f"Pixel rate, bench run {' '.join(plusargs)}", ""]
    lines += [f"netlist  {path}  sha256 {digest(path)}" for path in args.netlist]
    lines += ["", f"{'source':<9}{FIGURE:>14}  log"]
    for name, cycles, path in (("netlist", netlist_cycles, args.netlist_log), ("RTL", rtl_cycles, args.rtl_log)):
        lines.append(f"{name:<9}{cycles if cycles is not None else 'missing':>14}  {path}")
    if netlist_cycles is not None and rtl_cycles is not None:
        lines.append(f"{'netlist - RTL':<23}{netlist_cycles - rtl_cycles:+d}")
    lines += ["", f"bound    {bound} cycles ({bound_source})", ""]
    lines += [f"{name}: {line}" for name, line in (("netlist", netlist_line), ("RTL", rtl_line)) if line]
    lines += [f"FAIL {problem}" for problem in problems]
    lines.append("RESULT FAIL" if problems else "RESULT PASS")

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    words = commands.add_parser("plusargs", help="print one bench run's plusargs")
    words.add_argument("--design", required=True)
    words.add_argument("--run", required=True, help="run name, such as test=workload")
    words.add_argument("extra", nargs="*", help="more plusargs, such as +seed=3")

    check = commands.add_parser("judge", help="read both logs and write the report")
    check.add_argument("--plusargs", required=True, help="file with the run's plusargs")
    check.add_argument("--netlist", action="append", default=[], help="netlist simulated, for its digest")
    check.add_argument("--netlist-log", required=True)
    check.add_argument("--netlist-status", required=True)
    check.add_argument("--rtl-log", required=True)
    check.add_argument("--rtl-status", required=True)
    check.add_argument("--limits", required=True)
    check.add_argument("--goal", default=f"bench_{FIGURE}")
    check.add_argument("--max-cycles", type=int, help="bound in cycles instead of the limits file's")
    check.add_argument("--report", required=True)

    args = parser.parse_args()
    try:
        if args.command == "plusargs":
            print(" ".join(run_plusargs(args.design, args.run, args.extra)))
            return 0
        return judge(args)
    except CheckError as error:
        print(f"rate: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
