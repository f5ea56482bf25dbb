#!/usr/bin/env python3
"""Full-width cases: stall cycles of each case and the bank balance of one."""

import argparse
import hashlib
import importlib
import re
import sys

FIGURE_LINE = re.compile(r"FIGURE (\w+) (-?\d+)")
CASE_LINE = re.compile(r"CASE (\S+):")
TIMEOUT_STATUS = 124
BANKS = 8


class CheckError(Exception):
    pass


def read_case(folder, case):
    """(figures, problems) of one case's log; a problem means the case can't be judged."""
    problems = []
    try:
        status_text = open(f"{folder}/{case}.status").read().strip()
        lines = [line.rstrip() for line in open(f"{folder}/{case}.log", errors="replace")]
    except OSError as error:
        return {}, [f"{case}: {error.filename}: {error.strerror}"]

    if not status_text.isdigit():
        problems.append(f"{case}: exit status '{status_text}' unreadable")
    elif int(status_text) == TIMEOUT_STATUS:
        problems.append(f"{case}: the simulation timed out")
    elif int(status_text) != 0:
        problems.append(f"{case}: the simulator exited with {status_text}")

    # the run must have read this case's own folder
    folders = [match.group(1) for match in map(CASE_LINE.match, lines) if match]
    if len(folders) != 1 or folders[0].rstrip("/").split("/")[-1] != case:
        problems.append(f"{case}: the log names case folders {folders or 'none'}")

    problems += [f"{case}: {line.strip()}" for line in lines if "BENCH FAIL" in line][:3]

    # The probe prints its figures after the bench has finished.
    figures = {}
    bench_lines = []
    for line in lines:
        if "FIGURE" in line:
            match = FIGURE_LINE.fullmatch(line.strip())
            if not match:
                problems.append(f"{case}: cannot read '{line.strip()[:80]}'")
                continue
            name, value = match.group(1), int(match.group(2))
            if name in figures:
                problems.append(f"{case}: FIGURE {name} given twice")
            figures[name] = value
            if name.startswith("bank"):
                continue
        if line.strip():
            bench_lines.append(line.strip())
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        problems.append(f"{case}: the bench does not end in BENCH PASS")
    return figures, problems


def need(figures, name, case, problems):
    if name not in figures:
        problems.append(f"{case}: no FIGURE {name}")
        return None
    return figures[name]


def model_lookups(model_dir, case_dir, fields):
    """Lookups per bank that the model's window hashes give for every frame of a case."""
    sys.path.insert(0, model_dir)
    try:
        model = importlib.import_module("mwd_model")
        if fields not in model.FIELD_SETS:
            raise CheckError(f"the model has no window fields {fields}")
        model.FIELDS = fields
        _, frames, _, _ = model.load_case(case_dir)
        counts = [0] * BANKS
        for pixels in frames:
            for bank in model.FrameHashes(pixels).requests()["bank"].tolist():
                counts[bank] += 1
    except (ImportError, OSError, ValueError, AttributeError, KeyError) as error:
        raise CheckError(f"the model's lookups of {case_dir}: {error}")
    finally:
        sys.path.remove(model_dir)
    return counts


def digest(path):
    try:
        return hashlib.sha256(open(path, "rb").read()).hexdigest()[:8]
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")


def judge(args):
    problems = []
    misses = []
    lines = [f"Full-width cases, {args.label}", ""]
    try:
        sources = [word for word in open(args.files).read().split() if not word.startswith(("-", "+"))]
    except OSError as error:
        raise CheckError(f"{args.files}: {error.strerror}")
    lines += [f"source   {path}  sha256 {digest(path)}" for path in sources]

    lines += ["", f"{'case':<14}{'frame cycles':>14}{'beats + start':>15}{'stall cycles':>14}  verdict"]
    balance_figures = None
    for case in args.cases:
        figures, case_problems = read_case(args.dir, case)
        frame_cycles = need(figures, f"{case}_frame_cycles", case, case_problems)
        stalls = need(figures, f"{case}_stall_cycles", case, case_problems)
        if case == args.balance:
            balance_figures = figures
        problems += case_problems
        if stalls is None or frame_cycles is None:
            lines.append(f"{case:<14}{'missing':>14}{'':>15}{'missing':>14}  FAIL")
            continue
        verdict = "met" if stalls <= 0 else "MISS"
        if stalls > 0:
            misses.append(f"{case}: {stalls} stall cycles over the frame-cycles window, the target is 0")
        lines.append(f"{case:<14}{frame_cycles:>14}{frame_cycles - stalls:>15}{stalls:>14}  {verdict}")

    if args.balance not in args.cases:
        problems.append(f"the balance case {args.balance} is not among the cases run")
    elif balance_figures is not None:
        counts = [balance_figures.get(f"bank{bank}_lookups") for bank in range(BANKS)]
        unknown = balance_figures.get("bank_unknown_lookups")
        lines += ["", f"Lookups per bank at the partitions' lane pins, {args.balance}", ""]
        if None in counts or unknown is None:
            problems.append(f"{args.balance}: the bank probe gave no lookups for banks "
                            f"{[bank for bank, count in enumerate(counts) if count is None]}"
                            f"{' or no unknown count' if unknown is None else ''}")
        elif sum(counts) == 0:
            problems.append(f"{args.balance}: the bank probe counted no lookups")
        else:
            # the probe must see exactly the lookups that the model's hashes make
            try:
                expected = model_lookups(args.model, f"{args.case_root}/{args.balance}", args.fields)
            except CheckError as error:
                problems.append(str(error))
                expected = [None] * BANKS
            mean = sum(counts) / BANKS
            busiest = max(counts)
            ratio = busiest / mean
            lines.append(f"{'bank':<30}{'probe':>8}{'model':>8}  share")
            lines += [f"{f'bank {bank} (partition {bank // 2}, bank {bank % 2})':<30}{count:>8}{str(expected[bank]):>8}"
                      f"  {count / mean:4.2f} x mean" for bank, count in enumerate(counts)]
            if counts != expected:
                problems.append(f"{args.balance}: the probe's lookups per bank differ from the model's "
                                f"({args.fields} window fields)")
            lines += ["", f"busiest bank {counts.index(busiest)}: {busiest} lookups, {ratio:.3f} x the mean of "
                          f"{mean:.1f}; target at most {args.ratio_max} x"]
            if unknown:
                problems.append(f"{args.balance}: {unknown} lookups with an unknown bank bit")
            if ratio > args.ratio_max:
                misses.append(f"{args.balance}: busiest bank at {ratio:.3f} x the mean, the target is "
                              f"at most {args.ratio_max} x")

    lines.append("")
    lines += [f"FAIL {problem}" for problem in problems]
    lines += [f"MISS {miss}" for miss in misses]
    if problems:
        result, status = "RESULT FAIL", 1
    elif misses and args.expect_miss:
        result, status = "RESULT MISS, the expected before figure", 0
    elif misses:
        result, status = "RESULT MISS", 1
    elif args.expect_miss:
        result, status = "RESULT PASS, where the before figure was expected to miss", 0
    else:
        result, status = "RESULT PASS", 0
    lines.append(result)

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder with CASE.log and CASE.status of every case")
    parser.add_argument("--files", required=True, help="the simulator's file list, for the sources' digests")
    parser.add_argument("--cases", nargs="+", required=True)
    parser.add_argument("--balance", required=True, help="case whose lookups per bank are judged")
    parser.add_argument("--ratio-max", type=float, required=True, help="busiest bank over the mean, at most")
    parser.add_argument("--case-root", required=True, help="folder of the case folders")
    parser.add_argument("--model", required=True, help="folder of the model, mwd_model.py")
    parser.add_argument("--fields", required=True, help="window fields of the simulated design, 1.1 or 1.2")
    parser.add_argument("--label", required=True, help="what was simulated, for the report")
    parser.add_argument("--expect-miss", action="store_true",
                        help="a before figure: a missed target is recorded and does not fail")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        return judge(args)
    except CheckError as error:
        print(f"wide_cases: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
