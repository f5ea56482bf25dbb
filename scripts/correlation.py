#!/usr/bin/env python3
"""Correlation of the flow's final timing with sign-off's, endpoint by endpoint."""

import argparse
import math
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def read_lines(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Unreadable(f"{path} is missing or empty")
    return path.read_text().splitlines()


def number(text, path, index):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise Unreadable(f"{path}:{index}: '{text}' is not a number")
    return value


def keep_worst(ends, side, role, slack, pin, start):
    if pin not in ends[side] or slack < ends[side][pin]["slack"]:
        ends[side][pin] = {"slack": slack, "role": role, "start": start}


# sign-off's per-endpoint facts
# Only the slack and worst records are used. Every other record kind that
# sign-off's timing script writes is known by name, and any other line fails.
SIGNOFF_KINDS = {
    "call", "cell", "cell_arc", "clock", "derived", "diode", "included", "loaded", "macro_pin",
    "nearest", "no_view", "origin", "pad", "pin_latency", "port", "reference", "register",
    "sdc", "sink", "unannotated", "warning", "width",
}
ROLES = {"max": {"setup", "recovery", "output setup", "clock gating setup"},
         "min": {"hold", "removal", "output hold", "clock gating hold"}}


def read_signoff(path):
    ends = {"max": {}, "min": {}}
    worst = {}
    ended = False
    for index, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        kind = fields[0]
        if ended:
            raise Unreadable(f"{path}:{index}: a line after the end record")
        if kind == "slack":
            if len(fields) != 7 or fields[1] not in ROLES or fields[2] not in ROLES[fields[1]] \
                    or fields[3] not in ("0", "1") or not fields[5]:
                raise Unreadable(f"{path}:{index}: unparsed slack line '{line}'")
            keep_worst(ends, fields[1], fields[2], number(fields[4], path, index), fields[5], fields[6])
        elif kind == "worst":
            if len(fields) != 3 or fields[1] not in ROLES or fields[1] in worst:
                raise Unreadable(f"{path}:{index}: unparsed worst line '{line}'")
            worst[fields[1]] = number(fields[2], path, index)
        elif kind == "end" and len(fields) == 1:
            ended = True
        elif kind not in SIGNOFF_KINDS:
            raise Unreadable(f"{path}:{index}: unparsed line '{line}'")
    if not ended:
        raise Unreadable(f"{path} has no end record, so its run was cut short")
    for side in ROLES:
        if side not in worst or not ends[side]:
            raise Unreadable(f"{path} lists no {side} endpoints or no worst {side} slack")
        least = min(end["slack"] for end in ends[side].values())
        if abs(least - worst[side]) > 1e-6:
            raise Unreadable(f"{path}: worst {side} slack {worst[side]} ns, its endpoints' {least} ns")
    return ends, worst


# sign-off's path report
# Every line must take one of the report's forms. The least slack in it must
# be the facts' worst, which ties the two files to one run.
REPORT_FORMS = [
    re.compile(r"^(Startpoint|Endpoint): \S+( \(.*\))?$"),
    re.compile(r"^\s+\(.*\)$"),
    re.compile(r"^Path Group: \S.*$"),
    re.compile(r"^Path Type: (max|min)$"),
    re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$"),
    re.compile(r"^-+$"),
    re.compile(r"^$"),
    re.compile(r"^(\s+-?\d+(\.\d+)?)+ (\^|v) \S+ \((\S+|in|out)\)$"),
    re.compile(r"^(\s+-?\d+(\.\d+)?)+\s+[a-z][a-z_ ]*( \(\w+ edge\))?$"),
    re.compile(r"^(\s+-?\d+(\.\d+)?)+ (\^|v) [a-z][a-z ]*$"),
    re.compile(r"^(\s+-?\d+(\.\d+)?)+\s+clock \S+ \((rise|fall) edge\)$"),
]
SLACK_LINE = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")


def check_report(path, worst):
    slacks = []
    for index, line in enumerate(read_lines(path), 1):
        found = SLACK_LINE.match(line)
        if found:
            slacks.append(float(found.group(1)))
        elif not any(form.match(line) for form in REPORT_FORMS):
            raise Unreadable(f"{path}:{index}: unparsed line '{line}'")
    if not slacks:
        raise Unreadable(f"{path} holds no slack line")
    if abs(min(slacks) - worst) > 0.00051:
        raise Unreadable(f"{path}: least slack {min(slacks)} ns, the facts' worst {worst:.4f} ns")


# the flow's timing, from correlation.tcl
def read_flow(path):
    ends = {"max": {}, "min": {}}
    header = {}
    counts = {"max": 0, "min": 0}
    worst = {}
    for index, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] in ("design", "mode", "corner", "spef") and len(fields) == 2:
            header[fields[0]] = fields[1]
        elif fields[0] == "end" and len(fields) == 6 and fields[1] in ROLES and fields[4]:
            keep_worst(ends, fields[1], fields[2], number(fields[3], path, index), fields[4], fields[5])
            counts[fields[1]] += 1
        elif fields[0] == "worst" and len(fields) == 4 and fields[1] in ROLES and fields[3].isdigit():
            worst[fields[1]] = number(fields[2], path, index)
            if int(fields[3]) != counts[fields[1]]:
                raise Unreadable(f"{path}:{index}: {fields[3]} {fields[1]} paths counted, {counts[fields[1]]} listed")
        else:
            raise Unreadable(f"{path}:{index}: unparsed line '{line}'")
    for side in ROLES:
        if side not in worst or not ends[side]:
            raise Unreadable(f"{path} lists no {side} endpoints or no worst {side} slack, so its run was cut short")
    for name in ("design", "mode", "corner", "spef"):
        if name not in header:
            raise Unreadable(f"{path} has no {name} line")
    return ends, worst, header


def kind(pin, start, role):
    if role in ("recovery", "removal") or start.startswith("u_reset"):
        return "reset"
    if "u_macro/" in pin or "u_macro/" in start:
        return "SRAM pin"
    if re.match(r"u_part\d/", pin) or re.match(r"u_part\d/", start):
        return "partition port"
    if "/" not in pin or "/" not in start:
        return "level port"
    return "register to register"


def stats(gaps):
    return max(gaps), sum(gaps) / len(gaps), min(gaps)


def level_section(args, side, signoff, signoff_worst, flow, flow_worst):
    title = {"max": "Setup", "min": "Hold"}[side]
    corner = {"max": args.setup_corner, "min": args.hold_corner}[side]
    lines = [f"{title}, {args.mode} mode, {corner} corner: the {args.count} worst endpoints of sign-off", ""]
    ranked = sorted(signoff[side].items(), key=lambda item: (item[1]["slack"], item[0]))[:args.count]
    missing = [pin for pin, _ in ranked if pin not in flow[side]]
    if missing:
        raise Unreadable(f"{len(missing)} of sign-off's worst {side} endpoints are not in the flow's timing, "
                         f"such as {missing[0]}")

    rows = []
    gaps = []
    for rank, (pin, end) in enumerate(ranked, 1):
        mine = flow[side][pin]
        gap = mine["slack"] - end["slack"]
        gaps.append(gap)
        note = "" if mine["start"] == end["start"] else f"  flow's worst path starts at {mine['start']}"
        if mine["role"] != end["role"]:
            note += f"  flow's check is {mine['role']}"
        rows.append((rank, end["slack"], mine["slack"], gap, kind(pin, end["start"], end["role"]), pin, end["start"], note))
    lines.append(f"{'#':>3} {'sign-off':>9} {'flow':>9} {'gap':>8}  {'kind':<20} endpoint / startpoint")
    for rank, theirs, mine, gap, group, pin, start, note in rows:
        lines.append(f"{rank:>3} {theirs:9.3f} {mine:9.3f} {gap:+8.3f}  {group:<20} {pin}")
        lines.append(f"{'':>55}from {start}{note}")
    largest, mean, least = stats(gaps)
    lines.append("")
    lines.append(f"gap over these {len(gaps)}: largest {largest:+.3f} ns, mean {mean:+.3f} ns, least {least:+.3f} ns")

    theirs_pin = ranked[0][0]
    mine_pin = min(flow[side], key=lambda pin: (flow[side][pin]["slack"], pin))
    lines.append(f"worst slack: sign-off {signoff_worst[side]:.3f} ns at {theirs_pin}")
    lines.append(f"             flow     {flow_worst[side]:.3f} ns at {mine_pin}")
    lines.append(f"             gap      {flow_worst[side] - signoff_worst[side]:+.3f} ns")

    # every endpoint that both list, by kind, and those near sign-off's worst
    window = {"max": args.setup_window, "min": args.hold_window}[side]
    common = [pin for pin in signoff[side] if pin in flow[side]]
    for title, pins in (
            (f"within {window} ns of sign-off's worst", [pin for pin in common
                                                         if signoff[side][pin]["slack"] < signoff_worst[side] + window]),
            ("every endpoint that both list", common)):
        groups = {}
        for pin in pins:
            end = signoff[side][pin]
            groups.setdefault(kind(pin, end["start"], end["role"]), []).append(
                (flow[side][pin]["slack"] - end["slack"], pin))
        lines.append("")
        lines.append(f"gap by kind, {title}: {len(pins)} endpoints "
                     f"(sign-off lists {len(signoff[side])}, the flow {len(flow[side])})")
        lines.append(f"  {'kind':<20} {'count':>6} {'largest':>8} {'mean':>8} {'least':>8}  largest at")
        for group in sorted(groups):
            values = [gap for gap, _ in groups[group]]
            largest, mean, least = stats(values)
            where = max(groups[group])[1]
            lines.append(f"  {group:<20} {len(values):>6} {largest:+8.3f} {mean:+8.3f} {least:+8.3f}  {where}")
    return lines


# loads and slews of the same nets under two extractions
def read_loads(path):
    nets = {}
    spef = None
    for index, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if index == 1 and fields[0] == "spef" and len(fields) == 2:
            spef = fields[1]
        elif len(fields) == 5 and fields[0] and fields[1]:
            nets[fields[0]] = (fields[1], *(number(field, path, index) for field in fields[2:]))
        else:
            raise Unreadable(f"{path}:{index}: unparsed line '{line}'")
    if spef is None or not nets:
        raise Unreadable(f"{path} has no spef line or no nets")
    return nets, spef


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def loads_section(flow_file, reference_file):
    flow, flow_spef = read_loads(flow_file)
    reference, reference_spef = read_loads(reference_file)
    if set(flow) != set(reference):
        raise Unreadable(f"{flow_file} and {reference_file} list different nets")
    lines = ["Loads and slews at the slow corner: sign-off's extraction over the flow's, net by net",
             f"  flow:     {flow_spef}", f"  sign-off: {reference_spef}", "",
             f"  {'figure':<37} {'nets':>6} {'median':>7} {'95%':>7} {'99%':>7} {'largest':>8}  largest at"]
    for label, column, floor in (("capacitance, flow 0.05 pF or more", 1, 0.05),
                                 ("driver slew, flow 0.3 ns or more", 2, 0.3),
                                 ("worst load slew, flow 0.3 ns or more", 3, 0.3)):
        ratios = sorted((reference[net][column] / flow[net][column], net)
                        for net in flow if flow[net][column] >= floor)
        if not ratios:
            raise Unreadable(f"{flow_file}: no net with {label}")
        values = [ratio for ratio, _ in ratios]
        lines.append(f"  {label:<37} {len(values):>6} {quantile(values, 0.5):7.3f} {quantile(values, 0.95):7.3f} "
                     f"{quantile(values, 0.99):7.3f} {values[-1]:8.3f}  {ratios[-1][1]}")

    # drive-1 cells against their 0.3 pF limit
    single = [net for net in flow if flow[net][0].endswith("_1")]
    heaviest = max(single, key=lambda net: (reference[net][1], net))
    heavy = [net for net in single if flow[net][1] >= 0.15]
    lines.append("")
    lines.append(f"  drive-1 cells: heaviest net under sign-off's extraction {heaviest} "
                 f"({flow[heaviest][0]}), {flow[heaviest][1]:.3f} pF in the flow, {reference[heaviest][1]:.3f} pF")
    if heavy:
        worst = max(heavy, key=lambda net: (reference[net][1] / flow[net][1], net))
        lines.append(f"  drive-1 cells: of {len(heavy)} nets of 0.15 pF or more in the flow, the largest ratio is "
                     f"{reference[worst][1] / flow[worst][1]:.3f} ({worst}, {flow[worst][1]:.3f} to "
                     f"{reference[worst][1]:.3f} pF)")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--setup-corner", default="slow")
    parser.add_argument("--hold-corner", default="fast")
    parser.add_argument("--setup-window", type=float, default=0.5, help="ns above sign-off's worst setup slack")
    parser.add_argument("--hold-window", type=float, default=0.1, help="ns above sign-off's worst hold slack")
    parser.add_argument("--signoff-setup", required=True, help="sign-off's sta.tsv of the setup corner")
    parser.add_argument("--signoff-hold", required=True, help="sign-off's sta.tsv of the hold corner")
    parser.add_argument("--flow-setup", required=True, help="correlation.tcl's table of the setup corner")
    parser.add_argument("--flow-hold", required=True, help="correlation.tcl's table of the hold corner")
    parser.add_argument("--loads", help="correlation.tcl's loads of the setup corner, with the flow's SPEF")
    parser.add_argument("--reference-loads", help="the same with sign-off's SPEF")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"Correlation of {args.level}: the flow's final timing against sign-off's, endpoint by endpoint",
             "", "gap = flow slack - sign-off slack (ns). A positive gap is where the flow is optimistic.", ""]
    failure = None
    try:
        for side, signoff_file, flow_file, corner in (
                ("max", args.signoff_setup, args.flow_setup, args.setup_corner),
                ("min", args.signoff_hold, args.flow_hold, args.hold_corner)):
            signoff, signoff_worst = read_signoff(signoff_file)
            report = Path(signoff_file).with_name({"max": "setup.rpt", "min": "hold.rpt"}[side])
            check_report(report, signoff_worst[side])
            flow, flow_worst, header = read_flow(flow_file)
            if header["design"] != args.level or header["mode"] != args.mode or header["corner"] != corner:
                raise Unreadable(f"{flow_file} is of {header['design']} {header['mode']} {header['corner']}, "
                                 f"not {args.level} {args.mode} {corner}")
            lines.append(f"sign-off, {corner}: {signoff_file}")
            lines.append(f"flow, {corner}:     {flow_file}, parasitics {header['spef']}")
            lines.append("")
            lines += level_section(args, side, signoff, signoff_worst, flow, flow_worst)
            lines.append("")
        if args.loads or args.reference_loads:
            lines += loads_section(args.loads, args.reference_loads)
            lines.append("")
    except Unreadable as error:
        failure = str(error)

    lines.append(f"FAIL {failure}" if failure else
                 f"DONE both sides read in full, and every one of the {args.count} worst endpoints of each found in the flow's timing")
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failure else 0


if __name__ == "__main__":
    sys.exit(main())
