#!/usr/bin/env python3
"""Frame time of the periodic patterns at full height against the frame period of a grade."""

import argparse
import csv
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path
from types import SimpleNamespace

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import field_study as study  # noqa: E402
import gen_cases as gen  # noqa: E402
import mwd_model as mwd  # noqa: E402

# A frame costs its beats, its stall and the cycle that starting it takes
START_CYCLES = 1


def frame_requests(pixels):
    hashes = mwd.FrameHashes(pixels)
    return SimpleNamespace(width=hashes.width, height=hashes.height, requests=hashes.requests())


def frame_cycles(width, height, stall):
    return width * height // 2 + stall + START_CYCLES


def budget_cycles(period_ns, frame_rate):
    return int(1e9 / (frame_rate * period_ns))


def pattern_run(item):
    """Stall of each frame of the scrolled pair on its own, and of the pair back to back."""
    name, description, height, pairs = item
    tall = study.draw(description, height + gen.SCROLL_ROWS)
    first = frame_requests(tall[:height])
    second = frame_requests(tall[gen.SCROLL_ROWS:])
    row = {
        "name": name,
        "lookups": [len(first.requests["y"]), len(second.requests["y"])],
        "stall": [int(mwd.stall_estimate([first])), int(mwd.stall_estimate([second]))],
    }
    if pairs:
        row["pair_stall"] = int(mwd.stall_estimate([first, second]))
    return row


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--height", type=int, default=1080)
    parser.add_argument("--period-ns", type=float, default=7.5)
    parser.add_argument("--frame-rate", type=float, default=120.0)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--pairs", action="store_true",
                        help="also the stall of both frames back to back, as the field study counts it")
    parser.add_argument("--only", nargs="+", help="patterns by name, for example 'stripes p10 r8 c3'")
    parser.add_argument("--table", type=Path, required=True)
    parser.add_argument("--csv", type=Path)
    arguments = parser.parse_args(argv)

    width = study.PERIODIC_WIDTH
    beats = width * arguments.height // 2
    budget = budget_cycles(arguments.period_ns, arguments.frame_rate)
    items = [(name, description, arguments.height, arguments.pairs)
             for name, description in study.patterns()
             if not arguments.only or name in arguments.only]
    if not items:
        parser.error("no pattern matches --only")
    with ProcessPoolExecutor(max_workers=arguments.workers) as pool:
        rows = list(pool.map(pattern_run, items, chunksize=2))

    for row in rows:
        worst = max(row["stall"])
        row["cycles"] = frame_cycles(width, arguments.height, worst)
        row["time_ms"] = row["cycles"] * arguments.period_ns * 1e-6
        row["excess"] = row["cycles"] - budget
        row["per_row"] = worst / arguments.height

    stalling = [row for row in rows if max(row["stall"]) > 0]
    missing = sorted((row for row in rows if row["excess"] > 0), key=lambda row: -row["excess"])
    lines = [
        f"{len(rows)} periodic patterns at {width} x {arguments.height}, each frame of the scrolled "
        f"pair on its own",
        f"frame budget {budget} cycles ({arguments.frame_rate:g} Hz at {arguments.period_ns:g} ns); "
        f"a frame is {beats} beats, its stall and {START_CYCLES} start cycle",
        f"patterns that stall: {len(stalling)}; patterns over the budget: {len(missing)}",
        "",
        f"{'pattern':<22} {'lookups':>9} {'stall':>9} {'stall/row':>9} {'cycles':>10} "
        f"{'time, ms':>9} {'excess':>9} {'excess %':>8}",
    ]
    for row in sorted(stalling, key=lambda row: -max(row["stall"])):
        lines.append(
            f"{row['name']:<22} {max(row['lookups']):>9} {max(row['stall']):>9} "
            f"{row['per_row']:>9.2f} {row['cycles']:>10} {row['time_ms']:>9.4f} {row['excess']:>9} "
            f"{100 * row['excess'] / budget:>8.2f}")
    lines.append("")
    for row in missing:
        lines.append(f"MISS {row['name']}: {row['cycles']} cycles, {row['time_ms']:.4f} ms, "
                     f"{row['excess']} cycles over")
    if arguments.pairs:
        lines.append("")
        for row in sorted(stalling, key=lambda row: -row["pair_stall"]):
            lines.append(f"PAIR {row['name']}: {row['pair_stall']} stall cycles back to back, "
                         f"{row['stall'][0]} + {row['stall'][1]} on their own")

    arguments.table.parent.mkdir(parents=True, exist_ok=True)
    arguments.table.write_text("\n".join(lines) + "\n")
    if arguments.csv:
        with arguments.csv.open("w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["pattern", "lookups_first", "lookups_second", "stall_first",
                             "stall_second", "cycles", "time_ms", "excess"])
            for row in rows:
                writer.writerow([row["name"], *row["lookups"], *row["stall"], row["cycles"],
                                 f"{row['time_ms']:.6f}", row["excess"]])
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
