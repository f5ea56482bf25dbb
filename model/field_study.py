#!/usr/bin/env python3
"""Bank load and stall estimates of release 1.1's window fields against release 1.2's."""

import argparse
import importlib.util
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import gen_cases as gen  # noqa: E402
import mwd_model as patched  # noqa: E402


def release_model(path):
    """Release 1.1's model module, loaded by path under a name of its own."""
    spec = importlib.util.spec_from_file_location("mwd_model_release", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


BEFORE = None
AFTER = patched


def models():
    return (("1.1", BEFORE), ("1.2", AFTER))


def pair_figures(module, frames, close_rows=0x40, join_gap=0x20):
    model = module.Model(close_rows, join_gap)
    results = model.run(frames)
    figures = {"lookups": [], "busiest": [], "share": [], "inserts": []}
    for result in results:
        counts = np.bincount(result.requests["bank"], minlength=8)
        figures["lookups"].append(int(counts.sum()))
        figures["busiest"].append(int(counts.max()))
        figures["share"].append(float(counts.max() / max(counts.sum(), 1)))
        figures["inserts"].append(int(result.figures["inserts"]))
    figures["stall"] = int(module.stall_estimate(results))
    figures["beats"] = sum(frame.size // 2 for frame in frames)
    return figures, results


def same_as_release(frames):
    """The patched model with release 1.1's fields must make the release model's requests."""
    AFTER.FIELDS = "1.1"
    try:
        for frame in frames:
            mine = AFTER.FrameHashes(frame).requests()
            theirs = BEFORE.FrameHashes(frame).requests()
            for key in theirs:
                if not np.array_equal(mine[key], theirs[key]):
                    raise SystemExit(f"the patched model with the 1.1 fields differs from "
                                     f"release 1.1's model in {key}")
    finally:
        AFTER.FIELDS = "1.2"


# Frame pair: text below a uniform area

def anchors_by_row(module, frame):
    hashes = module.FrameHashes(frame)
    return hashes.anchor.sum(axis=1)


def text_pair_study():
    case = gen.case_wide_text()
    same_as_release(case.frames)
    frame = case.frames[0]
    plain = np.all(frame == frame[:, :1], axis=1) & (frame[:, 0] == frame[0, 0])
    first_ink = int(np.argmin(plain))
    edge_rows = list(range(first_ink, first_ink + 4))
    width = frame.shape[1]
    print(f"(a) frame pair {width} x {frame.shape[0]}: uniform above row {gen.TEXT_TOP}, first "
          f"textured row {first_ink}, scrolled up by {gen.SCROLL_ROWS} rows")
    print(f"    windows a row: {width - 15}; edge rows (texture only in the window's bottom "
          f"four rows): {edge_rows[0]} to {edge_rows[-1]}")
    for name, module in models():
        figures, _ = pair_figures(module, case.frames, case.close_rows, case.join_gap)
        anchors = anchors_by_row(module, frame)
        edge = [int(anchors[y]) for y in edge_rows]
        textured = [int(anchors[y]) for y in range(first_ink + 4, frame.shape[0])]
        print(f"    {name}: lookups {figures['lookups']}, busiest bank "
              f"{figures['busiest']} ({', '.join(f'{s:.1%}' for s in figures['share'])}), "
              f"stall estimate {figures['stall']} cycles for {figures['beats']} beats")
        print(f"         anchors a row in the edge rows {edge}, in the rows below them "
              f"{min(textured)} to {max(textured)} (mean {np.mean(textured):.0f})")


# Sustained workload

def sustained_study(repository):
    release_case = repository / "tests" / "cases" / "workload"
    _, release_frames, _, _ = BEFORE.load_case(release_case)
    regenerated = gen.case_workload(SUSTAINED_VARIANT)
    print(f"(b) sustained workload, {release_frames[0].shape[1]} x {release_frames[0].shape[0]} "
          f"frame pair")
    for label, frames in (("release 1.1 frames (tests/cases/workload)", release_frames),
                          (f"release 1.2 frames (content variant {SUSTAINED_VARIANT})",
                           regenerated.frames)):
        for name, module in models():
            figures, _ = pair_figures(module, frames)
            print(f"    {label}, {name} fields: lookups {figures['lookups']}, busiest bank "
                  f"{figures['busiest']} a frame, stall estimate {figures['stall']} cycles")


# The variant that the generator picks for the workload case under the new fields
SUSTAINED_VARIANT = 11


# Periodic patterns

STRIPE_PERIODS = (2, 4, 6, 8, 10, 12, 14, 16)
RULE_SPACINGS = (4, 8, 16, 32)
DOT_PITCHES = (4, 5, 6, 7, 8, 10, 12, 16)
COLOUR_SETS = 8
COLOUR_SEED = 1202
PERIODIC_WIDTH = 1920
PERIODIC_HEIGHT = 48


def colour_sets():
    rng = np.random.default_rng(COLOUR_SEED)
    return [tuple(int(c) for c in rng.integers(0, 1 << 24, size=3)) for _ in range(COLOUR_SETS)]


def patterns():
    """(name, draw) of every pattern; draw(height) gives the pattern that tall."""
    out = []
    for index, (first, second, third) in enumerate(colour_sets()):
        for period in STRIPE_PERIODS:
            for spacing in RULE_SPACINGS:
                out.append((f"stripes p{period} r{spacing} c{index}",
                            ("stripes", period, spacing, first, second, third)))
        for pitch in DOT_PITCHES:
            out.append((f"dots p{pitch} c{index}", ("dots", pitch, 0, first, second, third)))
    return out


def draw(description, height):
    kind, period, spacing, first, second, third = description
    if kind == "stripes":
        image = np.full((height, PERIODIC_WIDTH), first, dtype=np.uint32)
        columns = (np.arange(PERIODIC_WIDTH) % period) >= period // 2
        image[:, columns] = second
        image[spacing - 1::spacing, :] = third
    else:
        image = np.full((height, PERIODIC_WIDTH), second, dtype=np.uint32)
        image[::period, ::period] = third
    return image


def periodic_run(item):
    name, description = item
    tall = draw(description, PERIODIC_HEIGHT + gen.SCROLL_ROWS)
    frames = [tall[:PERIODIC_HEIGHT], tall[gen.SCROLL_ROWS:]]
    row = {"name": name}
    for label, module in models():
        figures, _ = pair_figures(module, frames)
        row[label] = figures
    return row


def periodic_study(workers):
    items = patterns()
    with ProcessPoolExecutor(max_workers=workers) as pool:
        rows = list(pool.map(periodic_run, items, chunksize=4))
    print(f"(c) {len(rows)} periodic patterns, {PERIODIC_WIDTH} x {PERIODIC_HEIGHT} frame pairs "
          f"scrolled up by {gen.SCROLL_ROWS} rows: stripes of period {STRIPE_PERIODS} with a "
          f"rule every {RULE_SPACINGS} rows, dot grids of pitch {DOT_PITCHES}, {COLOUR_SETS} "
          f"colour sets from seed {COLOUR_SEED}")
    for index, colours in enumerate(colour_sets()):
        print(f"    colour set c{index}: " + ", ".join(f"{c:06X}" for c in colours))
    for label in ("1.1", "1.2"):
        stalling = [row for row in rows if row[label]["stall"] > 0]
        print(f"    {label}: {len(stalling)} patterns stall, "
              f"{sum(row[label]['stall'] for row in rows)} stall cycles in all, the worst "
              f"{max(row[label]['stall'] for row in rows)}")
    worse = [row for row in rows if row["1.2"]["stall"] > row["1.1"]["stall"]]
    print(f"    patterns that stall more with the 1.2 fields: {len(worse)}")
    for row in sorted(worse, key=lambda row: row["1.2"]["stall"] - row["1.1"]["stall"],
                      reverse=True):
        before, after = row["1.1"], row["1.2"]
        print(f"      {row['name']}: stall {before['stall']} -> {after['stall']} cycles, "
              f"lookups {sum(before['lookups'])} -> {sum(after['lookups'])}, busiest bank "
              f"{max(before['busiest'])} -> {max(after['busiest'])} a frame")
    return rows


def full_width_cases():
    print("(d) full-width bench cases, model predictions")
    for builder in (gen.case_wide_text, gen.case_wide_stripes, gen.case_wide_dots):
        case = builder()
        for name, module in models():
            figures, _ = pair_figures(module, case.frames, case.close_rows, case.join_gap)
            print(f"    {case.name}, {name} fields: lookups {figures['lookups']}, busiest bank "
                  f"share {', '.join(f'{s:.1%}' for s in figures['share'])}, stall estimate "
                  f"{figures['stall']} cycles for {figures['beats']} beats")


def main(argv=None):
    global BEFORE
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", type=Path, required=True,
                        help="checkout of release 1.1 (commit 730de0a), whose model/mwd_model.py "
                             "and tests/cases have release 1.1's fields")
    parser.add_argument("--only", nargs="+", choices=("pair", "sustained", "periodic", "cases"),
                        default=("pair", "sustained", "periodic", "cases"))
    parser.add_argument("--workers", type=int, default=3)
    arguments = parser.parse_args(argv)
    BEFORE = release_model(arguments.release / "model" / "mwd_model.py")
    if hasattr(BEFORE, "window_fields"):
        parser.error(f"{arguments.release}/model/mwd_model.py already has the new fields")
    if "pair" in arguments.only:
        text_pair_study()
    if "sustained" in arguments.only:
        sustained_study(arguments.release)
    if "periodic" in arguments.only:
        periodic_study(arguments.workers)
    if "cases" in arguments.only:
        full_width_cases()
    return 0


if __name__ == "__main__":
    sys.exit(main())
