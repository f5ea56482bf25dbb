#!/usr/bin/env python3
"""Bench case queue_pairs: both lanes push into one bank queue at an odd write place."""

import argparse
import sys
from pathlib import Path

import numpy as np

WIDTH, HEIGHT = 256, 48
BANK = 6
TILES = 6
SOURCE_ROW = 32


def tile_windows(gen, mwd, tile):
    """Requests of the grid window and of the window one pixel left of it, for a tile at x = 16."""
    frame = gen.canvas(48, 16, gen.DESKTOP)
    frame[:, 16:32] = tile
    hashes = mwd.FrameHashes(frame)
    requests = hashes.requests()
    found = {}
    for x, bank in zip(requests["x"].tolist(), requests["bank"].tolist()):
        if x in (30, 31):
            found[x] = bank
    return found.get(30), found.get(31)


def pick_tile(gen, mwd, rng, dual):
    while True:
        tile = gen.noise_tile(rng, 16, 16)
        left, grid = tile_windows(gen, mwd, tile)
        if grid == BANK and (left == BANK) == dual:
            return tile


def frames_of(tiles):
    import gen_cases as gen
    previous = gen.canvas(WIDTH, HEIGHT, gen.DESKTOP)
    current = gen.canvas(WIDTH, HEIGHT, gen.DESKTOP)
    for index, tile in enumerate(tiles):
        x = 16 * (1 + 2 * index)
        current[0:16, x:x + 16] = tile
        source_x = WIDTH - 16 * (2 + 2 * index)
        previous[SOURCE_ROW:SOURCE_ROW + 16, source_x:source_x + 16] = tile
    return [previous, current]


def odd_place_pairs(mwd, frames):
    """Cycles in which both lanes push into the bank's queue at an odd write place,
    with a tile's grid window on lane 1, as (frame, x, y)."""
    place = 0
    found = []
    for number, pixels in enumerate(frames):
        requests = mwd.FrameHashes(pixels).requests()
        pairs = {}
        for x, y, bank in zip(requests["x"].tolist(), requests["y"].tolist(), requests["bank"].tolist()):
            if bank == BANK:
                pairs.setdefault((y, x // 2), []).append(x)
        for (y, _), xs in sorted(pairs.items()):
            grid = [x for x in xs if x % 16 == 15]
            if len(xs) == 2 and place % 2 == 1 and grid:
                found.append((number, grid[0], y))
            place += len(xs)
        place += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="folder of the model and its case generator")
    parser.add_argument("--out", required=True, type=Path, help="folder of the case folders")
    parser.add_argument("--seed", type=int, default=61)
    args = parser.parse_args()

    sys.path.insert(0, args.model)
    import gen_cases as gen
    import mwd_model as mwd

    # Pick tiles until at least two tiles' lane-1 requests come second into
    # an odd place; which place a push takes depends on every request before it.
    rng = np.random.default_rng(args.seed)
    for attempt in range(200):
        tiles = [pick_tile(gen, mwd, rng, dual=index % 2 == 0) for index in range(TILES)]
        frames = frames_of(tiles)
        pushes = odd_place_pairs(mwd, frames)
        if len({number for number, _, _ in pushes}) == 2 and len(pushes) >= 3:
            break
    else:
        sys.exit("queue_case: no tile set reaches an odd place with both lanes")

    case = gen.Case("queue_pairs", frames,
                    f"Six textured tiles of bank {BANK} on a flat desktop, each moved alone; in both frames "
                    f"the lane-0 window beside a tile's grid window goes to the same bank, so both lanes "
                    f"push into its queue in one cycle, {len(pushes)} times at an odd write place.",
                    close_rows=0x10, join_gap=0)
    report = gen.predict(case)
    command = "python3 scripts/queue_case.py --model " + args.model + " --out " + str(args.out)
    gen.write_case(case, args.out / case.name, command, report)
    print(f"queue_pairs: attempt {attempt}, odd-place pushes (frame, x, y) {pushes}, mode {report['mode']}, "
          f"{sum(len(result.sent) for result in report['results'])} records")


if __name__ == "__main__":
    main()
