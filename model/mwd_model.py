#!/usr/bin/env python3
"""Reference model of the Ketch-MWD moved-window detector."""

import argparse
import random
import sys
from pathlib import Path

import numpy as np

# RECORDS is the partition's sizing parameter, chosen in the runs
RECORDS = 15
MERGE_SLOTS = 8
VERIFY_PLACES = 16
FRAME_CONTEXTS = 4
SCRUB_WORDS = 512
SCRUB_STEP_CYCLES = 3
INSERT_CYCLES = 4
READY_FREE_PLACES = 8
MERGE_EXTRA_ROWS = 32
EMPTY = 127
AMBIGUOUS = 126
CELL = 1024
NOT_CHECKED = 0xFFFFFFFF
MASK32 = 0xFFFFFFFF

COUNTER_NAMES = (
    "FRAMES", "FRAMING_ERRORS", "DROPPED_BEATS", "INSERT_DROPS",
    "CANDIDATE_DROPS", "MERGE_BYPASSES", "RECORD_DROPS", "RECORDS_SENT",
    "RECORDS_REJECTED", "MEMORY_ERRORS", "STALL_CYCLES",
)

# Cycle offsets of the lookup round trip, from the window-hash output
SRAM_SAMPLE_CYCLE = 3
CANDIDATE_CYCLE = 6
MARKER_CYCLE = 4


# Bit operations

def rotl8(value, amount):
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def rotl32(value, amount):
    amount %= 32
    if amount == 0:
        return value & MASK32
    return ((value << amount) | (value >> (32 - amount))) & MASK32


# AES S-box from its definition: inverse in GF(2^8), then the affine map

def _gf_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11B
        b >>= 1
    return product


def _build_sbox():
    inverse = [0] * 256
    for a in range(1, 256):
        inverse[a] = next(b for b in range(1, 256) if _gf_multiply(a, b) == 1)
    table = []
    for a in range(256):
        b = inverse[a]
        table.append(b ^ rotl8(b, 1) ^ rotl8(b, 2) ^ rotl8(b, 3) ^ rotl8(b, 4) ^ 0x63)
    return np.array(table, dtype=np.uint8)


SBOX = _build_sbox()


# Scalar forms, used by the self-test

def pixel_digest(rgb):
    red = (rgb >> 16) & 0xFF
    green = (rgb >> 8) & 0xFF
    blue = rgb & 0xFF
    return int(SBOX[red ^ rotl8(green, 3) ^ rotl8(blue, 6)])


def column_hash(digests):
    """digests[r] is D(x, y - r) for r = 0..15."""
    value = 0
    for row, digest_value in enumerate(digests):
        value ^= rotl32(int(digest_value), 2 * row)
    return value


def window_hash(columns):
    """columns[i] is C(x - i, y) for i = 0..15."""
    value = 0
    for index, column in enumerate(columns):
        value ^= rotl32(int(column), index)
    return value


def is_degenerate(column):
    return column == rotl32(column, 8)


# Window hash fields
#
# Release 1.2 folds W[20:19] into the anchor test and W[13:11] into the bank,
# on both lanes, for lookups and inserts alike. Bucket and tag keep their
# bits. FIELDS = "1.1" gives release 1.1's fields, for comparisons and for
# the generator's checks only.
FIELDS = "1.2"
FIELD_SETS = ("1.1", "1.2")


def window_fields(hashes, fields=None):
    """(anchor field clear, bank, partition) of window hashes, ints or arrays."""
    fields = FIELDS if fields is None else fields
    if fields == "1.2":
        clear = ((hashes >> 30) ^ ((hashes >> 19) & 3)) == 0
        bank = (hashes ^ (hashes >> 11)) & 7
    elif fields == "1.1":
        clear = (hashes >> 30) == 0
        bank = hashes & 7
    else:
        raise ValueError(f"unknown window fields {fields!r}")
    return clear, bank, bank >> 1


# Whole-frame hashes

def digests(pixels):
    pixels = np.asarray(pixels, dtype=np.uint32)
    red = (pixels >> 16) & 0xFF
    green = (pixels >> 8) & 0xFF
    blue = pixels & 0xFF
    return SBOX[red ^ rotl8(green, 3) ^ rotl8(blue, 6)]


def column_hashes(digest_array):
    height, width = digest_array.shape
    wide = digest_array.astype(np.uint32)
    columns = np.zeros((height, width), dtype=np.uint32)
    for row in range(16):
        columns[15:] ^= rotl32(wide[15 - row:height - row], 2 * row)
    return columns


def window_hashes(columns):
    height, width = columns.shape
    windows = np.zeros((height, width), dtype=np.uint32)
    for index in range(16):
        windows[:, 15:] ^= rotl32(columns[:, 15 - index:width - index], index)
    return windows


# Frames ended by a framing error
#
# Such a frame is cut at (row, taken): rows above the row are complete, and
# the row's pixels 0 to taken - 1 were taken. A window is real only when all
# its pixels were taken, so it ends above the row, or in it left of taken.
# Every real window is hashed and judged as in a complete frame.

def framing_cut(width, fault, row, beat=None):
    """(row, taken) of a frame ended by a framing error in the given row.

    fault is "start" for pix_tuser at the row's beat, "short" for an early
    pix_tlast on that beat and "long" for a missing pix_tlast on the row's
    last beat. The offending beat is never taken: a start or a short line
    leaves beats 0 to beat - 1, a long line drops its last beat.
    """
    last = width // 2 - 1
    if fault == "long":
        return row, width - 2
    if fault == "start" and 0 <= beat <= last and (row or beat):
        return row, 2 * beat
    if fault == "short" and 0 <= beat < last:
        return row, 2 * beat
    raise ValueError(f"no framing error {fault!r} at beat {beat} of row {row}")


def check_cut(cut, width, height):
    if cut is None:
        return None
    row, taken = cut
    if not 0 <= row < height or not 0 <= taken < width or taken % 2:
        raise ValueError(f"cut {cut} does not fit a {width}x{height} frame of two-pixel beats")
    return int(row), int(taken)


def taken_windows(width, height, cut):
    """True where a window's pixels were all taken before the cut."""
    ys = np.arange(height)[:, None]
    xs = np.arange(width)[None, :]
    row, taken = cut
    return (ys < row) | ((ys == row) & (xs < taken))


class FrameHashes:
    """Hashes and request flags of every window of one frame.

    cut, when given, is the (row, taken) of a frame ended by a framing error,
    and only windows whose pixels were all taken exist.
    """

    def __init__(self, pixels, flat_rule=True, suppression=True, flat_odd_only=False,
                 cut=None):
        self.pixels = np.asarray(pixels, dtype=np.uint32) & 0xFFFFFF
        height, width = self.pixels.shape
        if width % 16 or not 16 <= width <= 1920 or not 16 <= height <= 1200:
            raise ValueError(f"frame size {width}x{height} out of range")
        self.width = width
        self.height = height
        self.cut = check_cut(cut, width, height)
        self.digests = digests(self.pixels)
        self.columns = column_hashes(self.digests)
        self.windows = window_hashes(self.columns)

        ys = np.arange(height)[:, None]
        xs = np.arange(width)[None, :]
        self.exists = (ys >= 15) & (xs >= 15)
        if self.cut is not None:
            self.exists &= taken_windows(width, height, self.cut)

        # degenerate columns and flat windows
        self.degenerate = self.columns == rotl32(self.columns, 8)
        lively = np.cumsum(~self.degenerate, axis=1)
        count = lively.copy()
        count[:, 16:] -= lively[:, :-16]
        self.flat = self.exists & (count == 0)
        if flat_odd_only:
            self.flat &= (xs % 2) == 1

        # anchors and equal-hash suppression
        top_clear, _, _ = window_fields(self.windows)
        not_flat = ~self.flat if flat_rule else np.ones_like(self.flat)
        self.anchor = self.exists & not_flat & top_clear
        self.suppressed = np.zeros_like(self.exists)
        if suppression:
            self.suppressed[:, 16:] = self.windows[:, 16:] == self.windows[:, 15:-1]
        self.lookup = self.anchor & ~self.suppressed
        on_grid = ((ys % 16) == 15) & ((xs % 16) == 15)
        self.insert = self.lookup & on_grid

    def requests(self):
        """Requests in raster order as a dict of arrays."""
        ys, xs = np.nonzero(self.lookup)
        hashes = self.windows[ys, xs].astype(np.int64)
        _, bank, partition = window_fields(hashes)
        return {
            "y": ys.astype(np.int64),
            "x": xs.astype(np.int64),
            "hash": hashes,
            "bank": bank,
            "partition": partition,
            "bucket": (hashes >> 3) & 511,
            "tag": (hashes >> 12) & 0xFFFF,
            "insert": self.insert[ys, xs],
        }


# Hash table

class HashTable:
    """Eight banks of 512 buckets with two entries each."""

    def __init__(self):
        shape = (8, 512, 2)
        self.tag = np.zeros(shape, dtype=np.int64)
        self.gen = np.zeros(shape, dtype=np.int64)
        self.tx = np.full(shape, EMPTY, dtype=np.int64)
        self.ty = np.zeros(shape, dtype=np.int64)

    def clear(self):
        self.tag[:] = 0
        self.gen[:] = 0
        self.tx[:] = EMPTY
        self.ty[:] = 0

    def scrub(self, generation):
        """Empties every live entry of neither generation nor generation - 1.

        We apply the whole pass at the start of the frame. Every insert and
        lookup of the frame treats such entries as empty, so the outcome is
        the same as the hardware's pass spread over the frame.
        """
        live = self.tx != EMPTY
        current = (self.gen == generation) | (self.gen == (generation - 1) % 4)
        stale = live & ~current
        self.tx[stale] = EMPTY
        return int(stale.sum())

    def lookup(self, bank, bucket, tag, generation):
        """Vectorized lookup of generation - 1; returns (hit, tx, ty)."""
        wanted = (generation - 1) % 4
        live = self.tx[bank, bucket] != EMPTY
        match = live & (self.gen[bank, bucket] == wanted) & (self.tag[bank, bucket] == tag[:, None])
        first = np.where(match[:, 0], 0, 1)
        hit = match[:, 0] | match[:, 1]
        tx = self.tx[bank, bucket, first]
        ty = self.ty[bank, bucket, first]
        return hit, tx, ty

    def insert(self, bank, bucket, tag, generation, tile_x, tile_y):
        """One insert; returns 'new', 'ambiguous', 'repeat' or 'dropped'."""
        previous = (generation - 1) % 4
        for entry in range(2):
            if (self.tx[bank, bucket, entry] != EMPTY
                    and self.tag[bank, bucket, entry] == tag
                    and self.gen[bank, bucket, entry] == generation):
                if self.tx[bank, bucket, entry] == AMBIGUOUS:
                    return "repeat"
                self.tx[bank, bucket, entry] = AMBIGUOUS
                return "ambiguous"
        for entry in range(2):
            live = self.tx[bank, bucket, entry] != EMPTY
            entry_gen = self.gen[bank, bucket, entry]
            if not live or entry_gen not in (generation, previous):
                self.tag[bank, bucket, entry] = tag
                self.gen[bank, bucket, entry] = generation
                self.tx[bank, bucket, entry] = tile_x
                self.ty[bank, bucket, entry] = tile_y
                other = 1 - entry
                other_live = self.tx[bank, bucket, other] != EMPTY
                if other_live and self.gen[bank, bucket, other] not in (generation, previous):
                    self.tx[bank, bucket, other] = EMPTY
                return "new"
        return "dropped"

    def live_entries(self):
        return int((self.tx != EMPTY).sum())

    def ambiguous_entries(self, generation=None):
        marked = self.tx == AMBIGUOUS
        if generation is not None:
            marked &= self.gen == generation
        return int(marked.sum())


# Boxes and records

class Box:
    """A destination box with its displacement and 1024-pixel cell."""

    __slots__ = ("x0", "y0", "x1", "y1", "dx", "dy", "cell")

    def __init__(self, x0, y0, x1, y1, dx, dy, cell):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1
        self.dx, self.dy, self.cell = dx, dy, cell

    @classmethod
    def of_window(cls, x, y, dx, dy):
        x0 = max(x - 15, CELL if x >= CELL else 0)
        y0 = max(y - 15, CELL if y >= CELL else 0)
        return cls(x0, y0, x, y, dx, dy, (x >= CELL, y >= CELL))

    def copy(self):
        return Box(self.x0, self.y0, self.x1, self.y1, self.dx, self.dy, self.cell)

    def joins(self, other, gap):
        return (self.dx == other.dx and self.dy == other.dy and self.cell == other.cell
                and other.x0 <= self.x1 + gap + 1 and self.x0 <= other.x1 + gap + 1
                and other.y0 <= self.y1 + gap + 1 and self.y0 <= other.y1 + gap + 1)

    def grow(self, other):
        self.x0 = min(self.x0, other.x0)
        self.y0 = min(self.y0, other.y0)
        self.x1 = max(self.x1, other.x1)
        self.y1 = max(self.y1, other.y1)

    def key(self):
        return (self.x0, self.y0, self.x1, self.y1, self.dx, self.dy)

    def record_word(self):
        return encode_record(self.x0 - self.dx, self.y0 - self.dy, self.x0, self.y0,
                             self.x1 - self.x0, self.y1 - self.y0)

    def __repr__(self):
        return (f"Box(dst=({self.x0},{self.y0})-({self.x1},{self.y1}), "
                f"d=({self.dx},{self.dy}))")


def encode_record(src_x, src_y, dst_x, dst_y, width_m1, height_m1):
    for value, bits in ((src_x, 11), (src_y, 11), (dst_x, 11), (dst_y, 11),
                        (width_m1, 10), (height_m1, 10)):
        if not 0 <= value < (1 << bits):
            raise ValueError(f"record field {value} does not fit {bits} bits")
    return (src_x | src_y << 11 | dst_x << 22 | dst_y << 33
            | width_m1 << 44 | height_m1 << 54)


def decode_record(word):
    return {
        "src_x": word & 0x7FF,
        "src_y": (word >> 11) & 0x7FF,
        "dst_x": (word >> 22) & 0x7FF,
        "dst_y": (word >> 33) & 0x7FF,
        "width_m1": (word >> 44) & 0x3FF,
        "height_m1": (word >> 54) & 0x3FF,
    }


def frame_end_word(number, flags, sent, rejected):
    number &= 0x7FF
    return encode_record(number, flags, number, flags, min(sent, 1023), min(rejected, 1023))


# Tracker and merge

class Tracker:
    """Open rectangle records of one partition."""

    def __init__(self, records=RECORDS):
        self.slots = [None] * records
        self.drops = 0
        self.most_open = 0

    def add(self, candidate, gap):
        for record in self.slots:
            if record is not None and record.joins(candidate, gap):
                record.grow(candidate)
                return "joined"
        for index, record in enumerate(self.slots):
            if record is None:
                self.slots[index] = candidate.copy()
                self.most_open = max(self.most_open, self.open_count())
                return "opened"
        self.drops += 1
        return "dropped"

    def open_count(self):
        return sum(record is not None for record in self.slots)

    def close_passed(self, raster_y, close_rows):
        closed = []
        for index, record in enumerate(self.slots):
            if record is not None and raster_y > record.y1 + close_rows:
                closed.append(record)
                self.slots[index] = None
        return closed

    def close_all(self):
        closed = [record for record in self.slots if record is not None]
        self.slots = [None] * len(self.slots)
        return closed


class Merge:
    """The top's merge slots."""

    def __init__(self, slots=MERGE_SLOTS):
        self.slots = [None] * slots
        self.bypasses = 0
        self.most_used = 0

    def add(self, record, gap):
        """Returns the record when it bypasses the slots, else None."""
        for slot in self.slots:
            if slot is not None and slot.joins(record, gap):
                slot.grow(record)
                return None
        for index, slot in enumerate(self.slots):
            if slot is None:
                self.slots[index] = record.copy()
                self.most_used = max(self.most_used, sum(s is not None for s in self.slots))
                return None
        self.bypasses += 1
        return record

    def close_passed(self, raster_y, close_rows):
        closed = []
        for index, slot in enumerate(self.slots):
            if slot is not None and raster_y > slot.y1 + close_rows + MERGE_EXTRA_ROWS:
                closed.append(slot)
                self.slots[index] = None
        return closed

    def close_all(self):
        closed = [slot for slot in self.slots if slot is not None]
        self.slots = [None] * len(self.slots)
        return closed


def round_robin(lists):
    """Interleaves the partitions' closed records one at a time, partition 0 first."""
    order = []
    queues = [list(items) for items in lists]
    while any(queues):
        for queue in queues:
            if queue:
                order.append(queue.pop(0))
    return order


def cluster_raster(candidates, height, close_rows, join_gap, records=RECORDS,
                   merge_slots=MERGE_SLOTS):
    """Tracker and merge in raster order.

    candidates: (partition, Box) in raster order of their windows. height is
    the number of rows the raster passes before the frame end, which is the
    cut row + 1 in a frame ended by a framing error. Returns the records
    leaving the merge and the figures of the run.
    """
    trackers = [Tracker(records) for _ in range(4)]
    merge = Merge(merge_slots)
    leaving = []
    by_row = {}
    for partition, box in candidates:
        by_row.setdefault(box.y1, []).append((partition, box))

    for raster_y in range(height):
        leaving += merge.close_passed(raster_y, close_rows)
        closed = [tracker.close_passed(raster_y, close_rows) for tracker in trackers]
        for record in round_robin(closed):
            bypass = merge.add(record, join_gap)
            if bypass is not None:
                leaving.append(bypass)
        for partition, box in by_row.get(raster_y, ()):
            trackers[partition].add(box, join_gap)

    # frame end
    closed = [tracker.close_all() for tracker in trackers]
    for record in round_robin(closed):
        bypass = merge.add(record, join_gap)
        if bypass is not None:
            leaving.append(bypass)
    leaving += merge.close_all()

    figures = {
        "candidate_drops": sum(tracker.drops for tracker in trackers),
        "merge_bypasses": merge.bypasses,
        "most_open_records": max(tracker.most_open for tracker in trackers),
        "most_merge_slots": merge.most_used,
    }
    return leaving, figures


# Compare

def compare(previous, current, box):
    """True when the source rectangle of the previous frame equals the destination."""
    sx0, sy0 = box.x0 - box.dx, box.y0 - box.dy
    sx1, sy1 = box.x1 - box.dx, box.y1 - box.dy
    height, width = previous.shape
    if min(sx0, sy0) < 0 or sx1 >= width or sy1 >= height:
        return False
    source = previous[sy0:sy1 + 1, sx0:sx1 + 1]
    destination = current[box.y0:box.y1 + 1, box.x0:box.x1 + 1]
    return bool(np.array_equal(source & 0xFFFFFF, destination & 0xFFFFFF))


def read_beats(box):
    """Read beats of the verifier for one record: both rectangles, 4 pixels a beat."""
    height = box.y1 - box.y0 + 1
    destination = (box.x1 >> 2) - (box.x0 >> 2) + 1
    source = ((box.x1 - box.dx) >> 2) - ((box.x0 - box.dx) >> 2) + 1
    return height * (destination + source)


# Frames

class FrameResult:
    """Everything the model found in one frame."""

    def __init__(self, number, width, height, close_rows, join_gap, cut=None):
        self.number = number
        self.width = width
        self.height = height
        self.cut = cut
        self.close_rows = close_rows
        self.join_gap = join_gap
        self.requests = None
        self.candidates = []
        self.candidate_banks = []
        self.leaving = []
        self.sent = []
        self.rejected = []
        self.figures = {}
        self.end_word = 0

    def words(self):
        return [box.record_word() for box in self.sent] + [self.end_word]


class Model:
    """Ketch-MWD from its pixel input to its record output, frame by frame.

    The model starts from reset: an empty table and frame number 0. Every
    frame given to run_frame gets the next number.
    """

    def __init__(self, close_rows=0x30, join_gap=0x20, records=RECORDS,
                 merge_slots=MERGE_SLOTS, flat_rule=True, suppression=True, scrub=True,
                 flat_odd_only=False):
        self.close_rows = close_rows
        self.join_gap = join_gap
        self.records = records
        self.merge_slots = merge_slots
        self.flat_rule = flat_rule
        self.suppression = suppression
        self.scrub = scrub
        self.flat_odd_only = flat_odd_only
        self.table = HashTable()
        self.frame_number = 0
        self.previous = None
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.results = []

    def run_frame(self, pixels, close_rows=None, join_gap=None, cut=None):
        """One frame; close_rows and join_gap default to the model's own.

        cut is the (row, taken) of a frame ended by a framing error (see
        framing_cut). Its real windows make requests, and the rest of the
        frame is closed as a complete one, with the error flag set.
        """
        number = self.frame_number
        generation = number % 4
        close_rows = self.close_rows if close_rows is None else close_rows
        join_gap = self.join_gap if join_gap is None else join_gap
        hashes = FrameHashes(pixels, self.flat_rule, self.suppression, self.flat_odd_only, cut)
        result = FrameResult(number, hashes.width, hashes.height, close_rows, join_gap,
                             hashes.cut)
        figures = result.figures
        requests = hashes.requests()
        result.requests = requests

        figures["windows"] = int(hashes.exists.sum())
        figures["flat_windows"] = int(hashes.flat.sum())
        figures["anchors"] = int(hashes.anchor.sum())
        figures["suppressed_anchors"] = int((hashes.anchor & hashes.suppressed).sum())
        figures["lookups"] = int(len(requests["y"]))
        figures["inserts"] = int(requests["insert"].sum())
        if len(requests["y"]):
            figures["most_per_bank"] = int(np.bincount(requests["bank"], minlength=8).max())
            keys = requests["bank"] * 512 + requests["bucket"]
            figures["most_per_bucket"] = int(np.bincount(keys).max())
        else:
            figures["most_per_bank"] = 0
            figures["most_per_bucket"] = 0

        figures["scrubbed"] = self.table.scrub(generation) if self.scrub else 0

        # lookups, all against generation - 1, which no insert of this frame changes
        hit, tile_x, tile_y = self.table.lookup(requests["bank"], requests["bucket"],
                                                requests["tag"], generation)
        dx = requests["x"] - (16 * tile_x + 15)
        dy = requests["y"] - (16 * tile_y + 15)
        ambiguous = hit & (tile_x == AMBIGUOUS)
        static = hit & ~ambiguous & (dx == 0) & (dy == 0)
        moving = hit & ~ambiguous & ~static
        figures["hits"] = int(hit.sum())
        figures["ambiguous_hits"] = int(ambiguous.sum())
        figures["static_hits"] = int(static.sum())
        for index in np.nonzero(moving)[0]:
            box = Box.of_window(int(requests["x"][index]), int(requests["y"][index]),
                                int(dx[index]), int(dy[index]))
            result.candidates.append((int(requests["partition"][index]), box))
        result.candidate_banks = [int(requests["bank"][i]) for i in np.nonzero(moving)[0]]

        # inserts in raster order, which is each bank's queue order
        outcomes = {"new": 0, "ambiguous": 0, "repeat": 0, "dropped": 0}
        for index in np.nonzero(requests["insert"])[0]:
            x = int(requests["x"][index])
            y = int(requests["y"][index])
            outcome = self.table.insert(int(requests["bank"][index]),
                                        int(requests["bucket"][index]),
                                        int(requests["tag"][index]), generation,
                                        x // 16, y // 16)
            outcomes[outcome] += 1
        figures["inserts_new"] = outcomes["new"]
        figures["inserts_ambiguous"] = outcomes["ambiguous"]
        figures["inserts_repeated"] = outcomes["repeat"]
        figures["insert_drops"] = outcomes["dropped"]
        figures["ambiguous_entries"] = self.table.ambiguous_entries(generation)
        figures["live_entries"] = self.table.live_entries()
        figures["candidates"] = len(result.candidates)

        raster_rows = hashes.height if hashes.cut is None else hashes.cut[0] + 1
        leaving, cluster_figures = cluster_raster(
            result.candidates, raster_rows, close_rows, join_gap,
            self.records, self.merge_slots)
        figures.update(cluster_figures)
        result.leaving = leaving

        current = hashes.pixels
        for box in leaving:
            if self.previous is not None and compare(self.previous, current, box):
                result.sent.append(box)
            else:
                result.rejected.append(box)
        error = hashes.cut is not None
        result.end_word = frame_end_word(number, int(error), len(result.sent),
                                         len(result.rejected))

        counters = self.counters
        counters["FRAMES"] += 1
        counters["FRAMING_ERRORS"] += int(error)
        counters["INSERT_DROPS"] += outcomes["dropped"]
        counters["CANDIDATE_DROPS"] += cluster_figures["candidate_drops"]
        counters["MERGE_BYPASSES"] += cluster_figures["merge_bypasses"]
        counters["RECORDS_SENT"] += len(result.sent)
        counters["RECORDS_REJECTED"] += len(result.rejected)

        self.previous = current
        self.frame_number += 1
        self.results.append(result)
        return result

    def run(self, frames, settings=None, cuts=None):
        """settings[i] is (close_rows, join_gap) of frame i, or None for the model's own.

        cuts[i] is the cut of frame i, or None for a complete frame.
        """
        for index, pixels in enumerate(frames):
            close_rows, join_gap = settings[index] if settings else (None, None)
            self.run_frame(pixels, close_rows, join_gap, cuts[index] if cuts else None)
        return self.results


# Cycle estimate of banks, trackers, merge and verifier

def frame_starts(results):
    """Nominal first cycle of every frame: the frames before it at a beat a cycle."""
    starts = []
    cycle = 0
    for result in results:
        starts.append(cycle)
        cycle += result.width * result.height // 2
    return starts


def bank_schedule(results):
    """Serves every bank's queue in order, with scrub steps in its idle cycles.

    Returns per frame the SRAM start cycle of every request and the cycle at
    which each bank passes the end marker, and per bank the largest number
    of requests waiting. The pixel input never stalls here, so in a case
    that stalls the waiting figures exceed the hardware's.
    """
    first_cycles = frame_starts(results)
    starts = []
    markers = []
    waiting = np.zeros(8, dtype=np.int64)
    marker_waits = []
    busy_until = [0] * 8
    steps_left = [SCRUB_WORDS] * 8
    events = [[] for _ in range(8)]
    for frame_index, result in enumerate(results):
        frame_start = first_cycles[frame_index]
        beats = result.width * result.height // 2
        requests = result.requests
        times = frame_start + requests["y"] * (result.width // 2) + requests["x"] // 2
        arrival = times + SRAM_SAMPLE_CYCLE
        start = np.zeros_like(arrival)
        for bank in range(8):
            free = busy_until[bank]
            left = steps_left[bank]
            for index in np.nonzero(requests["bank"] == bank)[0]:
                when = int(arrival[index])
                if left and free < when:
                    steps = min(left, -(-(when - free) // SCRUB_STEP_CYCLES))
                    free += steps * SCRUB_STEP_CYCLES
                    left -= steps
                begin = max(free, when)
                start[index] = begin
                events[bank].append((when, begin))
                free = begin + (INSERT_CYCLES if requests["insert"][index] else 1)
            busy_until[bank] = free
            steps_left[bank] = left
        starts.append(start)

        marker_arrival = frame_start + beats + MARKER_CYCLE
        passes = []
        waits = []
        for bank in range(8):
            free = busy_until[bank]
            left = steps_left[bank]
            if left and free < marker_arrival:
                steps = min(left, -(-(marker_arrival - free) // SCRUB_STEP_CYCLES))
                free += steps * SCRUB_STEP_CYCLES
                left -= steps
            begin = max(free, marker_arrival)
            finish = begin + left * SCRUB_STEP_CYCLES
            waits.append(finish - marker_arrival)
            events[bank].append((marker_arrival, finish))
            passes.append(finish)
            busy_until[bank] = finish + 1
            steps_left[bank] = SCRUB_WORDS
        markers.append(passes)
        marker_waits.append(max(waits))

    for bank in range(8):
        timeline = []
        for when, begin in events[bank]:
            if begin > when:
                timeline.append((when, 1))
                timeline.append((begin, -1))
        timeline.sort(key=lambda item: (item[0], item[1]))
        level = 0
        for _, step in timeline:
            level += step
            waiting[bank] = max(waiting[bank], level)
    return starts, markers, waiting, marker_waits


def stall_estimate(results, room=READY_FREE_PLACES, frame_end_cycles=16):
    """Rough STALL_CYCLES: queues of `room` waiting requests hold the input.

    The input waits while the request's bank already has `room` requests
    waiting, behind an end marker whose scrub pass is not complete, or at a
    start of frame while four frames are in flight. The figure is an
    estimate for the report and is never written as an expected counter.
    """
    first_cycles = frame_starts(results)
    delay = 0
    stalls = 0
    free = [0] * 8
    steps_left = [SCRUB_WORDS] * 8
    starts = [[] for _ in range(8)]
    frame_ends = []
    for frame_index, result in enumerate(results):
        nominal = first_cycles[frame_index]
        beats = result.width * result.height // 2
        row_beats = result.width // 2
        if frame_index >= FRAME_CONTEXTS:
            wait = frame_ends[frame_index - FRAME_CONTEXTS] - (nominal + delay)
            if wait > 0:
                delay += wait
                stalls += wait
        requests = result.requests
        times = nominal + requests["y"] * row_beats + requests["x"] // 2 + SRAM_SAMPLE_CYCLE
        for when, bank, insert in zip(times.tolist(), requests["bank"].tolist(),
                                      requests["insert"].tolist()):
            arrival = when + delay
            queue = starts[bank]
            if len(queue) >= room and queue[-room] > arrival:
                wait = queue[-room] - arrival
                delay += wait
                stalls += wait
                arrival += wait
            if steps_left[bank] and free[bank] < arrival:
                steps = min(steps_left[bank], -(-(arrival - free[bank]) // SCRUB_STEP_CYCLES))
                free[bank] += steps * SCRUB_STEP_CYCLES
                steps_left[bank] -= steps
            begin = max(free[bank], arrival)
            queue.append(begin)
            if len(queue) > room:
                del queue[0]
            free[bank] = begin + (INSERT_CYCLES if insert else 1)
        marker = nominal + beats + delay + MARKER_CYCLE
        passes = []
        for bank in range(8):
            begin = max(free[bank], marker)
            finish = begin + steps_left[bank] * SCRUB_STEP_CYCLES
            starts[bank].append(finish)
            free[bank] = finish + 1
            steps_left[bank] = SCRUB_WORDS
            passes.append(finish)
        frame_ends.append(max(passes) + frame_end_cycles)
    return stalls


class TimedCluster:
    """Tracker and merge cycle by cycle for one frame."""

    def __init__(self, width, height, frame_start, close_rows, join_gap,
                 records=RECORDS, merge_slots=MERGE_SLOTS, merge_pointer=0):
        self.row_cycles = width // 2
        self.height = height
        self.frame_start = frame_start
        self.close_rows = close_rows
        self.join_gap = join_gap
        self.records = records
        self.merge_slots = merge_slots
        self.merge_pointer = merge_pointer

    def raster_y(self, cycle):
        row = (cycle - self.frame_start) // self.row_cycles
        return min(max(row, 0), self.height - 1)

    def run(self, arrivals, marker_times):
        """arrivals[p][b]: list of (cycle, Box) in bank order; marker_times[p][b]: cycle."""
        gap = self.join_gap
        slots = [[None] * self.records for _ in range(4)]
        closing = [[False] * self.records for _ in range(4)]
        outbox = [[] for _ in range(4)]
        heads = [[0, 0] for _ in range(4)]
        ended = [False] * 4
        end_sent = [False] * 4
        merge = [None] * self.merge_slots
        leaving = []
        drops = 0
        bypasses = 0
        most_open = 0
        pointer = self.merge_pointer

        cycle = self.frame_start
        last_event = max([self.frame_start + self.height * self.row_cycles]
                         + [t for p in range(4) for t in marker_times[p]])
        while True:
            raster = self.raster_y(cycle)

            # merge slots passed by the raster
            for index, slot in enumerate(merge):
                if slot is not None and raster > slot.y1 + self.close_rows + MERGE_EXTRA_ROWS:
                    leaving.append((cycle, slot))
                    merge[index] = None

            for partition in range(4):
                own = slots[partition]
                if end_sent[partition]:
                    continue
                # records passed by the raster
                for index, record in enumerate(own):
                    if record is not None and not closing[partition][index] \
                            and raster > record.y1 + self.close_rows:
                        closing[partition][index] = True
                        outbox[partition].append((cycle, index))
                # one candidate, bank 0 first
                taken = None
                for bank in range(2):
                    queue = arrivals[partition][bank]
                    head = heads[partition][bank]
                    if head < len(queue) and queue[head][0] <= cycle:
                        taken = queue[head][1]
                        heads[partition][bank] += 1
                        break
                if taken is not None:
                    joined = False
                    for index, record in enumerate(own):
                        if record is not None and not closing[partition][index] \
                                and record.joins(taken, gap):
                            record.grow(taken)
                            joined = True
                            break
                    if not joined:
                        for index, record in enumerate(own):
                            if record is None:
                                own[index] = taken.copy()
                                break
                        else:
                            drops += 1
                    most_open = max(most_open, sum(r is not None for r in own))
                # both end markers in and every candidate taken
                done = all(heads[partition][bank] >= len(arrivals[partition][bank])
                           and marker_times[partition][bank] <= cycle for bank in range(2))
                if done:
                    for index, record in enumerate(own):
                        if record is not None and not closing[partition][index]:
                            closing[partition][index] = True
                            outbox[partition].append((cycle, index))
                    outbox[partition].append((cycle, None))
                    end_sent[partition] = True

            # merge takes one record a cycle in turn
            for step in range(4):
                partition = (pointer + step) % 4
                if ended[partition] or not outbox[partition]:
                    continue
                queued, index = outbox[partition][0]
                if queued >= cycle:
                    continue
                outbox[partition].pop(0)
                pointer = (partition + 1) % 4
                if index is None:
                    ended[partition] = True
                    break
                record = slots[partition][index]
                slots[partition][index] = None
                closing[partition][index] = False
                for slot in merge:
                    if slot is not None and slot.joins(record, gap):
                        slot.grow(record)
                        break
                else:
                    for slot_index, slot in enumerate(merge):
                        if slot is None:
                            merge[slot_index] = record
                            break
                    else:
                        bypasses += 1
                        leaving.append((cycle, record))
                break

            if all(ended):
                for slot in merge:
                    if slot is not None:
                        leaving.append((cycle, slot))
                break

            # skip idle cycles
            if any(outbox) or cycle >= last_event:
                cycle += 1
                continue
            row_now = (cycle - self.frame_start) // self.row_cycles
            upcoming = [last_event, self.frame_start + (row_now + 1) * self.row_cycles]
            for p in range(4):
                for b in range(2):
                    queue = arrivals[p][b]
                    if heads[p][b] < len(queue):
                        upcoming.append(queue[heads[p][b]][0])
                    upcoming.append(marker_times[p][b])
            later = [t for t in upcoming if t > cycle]
            cycle = min(later) if later else cycle + 1

        figures = {"candidate_drops": drops, "merge_bypasses": bypasses,
                   "most_open_records": most_open}
        return leaving, figures


def timed_arrivals(result, starts, markers, rng=None, extra=0):
    """Candidate cycles at the trackers, optionally with random extra delay per bank."""
    requests = result.requests
    arrivals = [[[], []] for _ in range(4)]
    marker_times = [[0, 0] for _ in range(4)]
    positions = {(int(y), int(x)): i for i, (y, x) in enumerate(zip(requests["y"], requests["x"]))}
    last = [[0, 0] for _ in range(4)]
    for (partition, box), bank in zip(result.candidates, result.candidate_banks):
        index = positions[(box.y1, box.x1)]
        cycle = int(starts[index]) + CANDIDATE_CYCLE - SRAM_SAMPLE_CYCLE
        if rng is not None and extra:
            cycle += rng.randint(0, extra)
        half = bank & 1
        cycle = max(cycle, last[partition][half] + 1)
        last[partition][half] = cycle
        arrivals[partition][half].append((cycle, box.copy()))
    for bank in range(8):
        partition, half = bank >> 1, bank & 1
        cycle = markers[bank] + CANDIDATE_CYCLE - SRAM_SAMPLE_CYCLE
        if rng is not None and extra:
            cycle += rng.randint(0, extra)
        marker_times[partition][half] = max(cycle, last[partition][half] + 1)
    return arrivals, marker_times


def verify_queue_estimate(leaving_per_frame, frame_ends, latency=40):
    """Largest verify-queue occupancy when records are read one after another.

    A record holds its place until its compare ends, and every record pays
    the full read latency, so the figure is an upper bound for a memory of
    about that latency that never stalls.
    """
    items = []
    for frame_index, leaving in enumerate(leaving_per_frame):
        for cycle, box in leaving:
            items.append((cycle, read_beats(box) + latency))
        items.append((frame_ends[frame_index], 1))
    items.sort(key=lambda item: item[0])
    free_at = 0
    spans = []
    for arrival, service in items:
        begin = max(free_at, arrival)
        free_at = begin + service
        spans.append((arrival, free_at))
    return max((sum(1 for a, f in spans if a <= arrival < f) for arrival, _ in spans), default=0)


def analyse(frames, close_rows, join_gap, seeds=(1, 2, 3), extras=(4, 16, 48),
            model_results=None, settings=None, cuts=None):
    """Runs the raster-order model and a set of cycle estimates with other orders.

    settings gives (close_rows, join_gap) per frame where a case changes them,
    and cuts the cut of each frame ended by a framing error. The cycle
    estimate times a cut frame at its full size. Returns the figures used to
    choose a case's compare mode and counters.
    """
    frames = [np.asarray(frame, dtype=np.uint32) & 0xFFFFFF for frame in frames]
    if model_results is None:
        model = Model(close_rows, join_gap)
        model_results = model.run(frames, settings, cuts)
    starts, markers, waiting, marker_waits = bank_schedule(model_results)
    first_cycles = frame_starts(model_results)

    reference = [sorted(box.record_word() for box in result.sent) for result in model_results]
    variants = []
    nominal_leaving = None
    runs = [(None, 0, 0)] + [(seed, extra, seed % 4) for seed in seeds for extra in extras]
    for seed, extra, pointer in runs:
        rng = random.Random(seed) if seed is not None else None
        sent_sets = []
        leaving_per_frame = []
        drops = 0
        bypasses = 0
        most_open = 0
        for index, result in enumerate(model_results):
            arrivals, marker_times = timed_arrivals(result, starts[index], markers[index],
                                                    rng, extra)
            cluster = TimedCluster(result.width, result.height, first_cycles[index],
                                   result.close_rows, result.join_gap, merge_pointer=pointer)
            leaving, figures = cluster.run(arrivals, marker_times)
            drops += figures["candidate_drops"]
            bypasses += figures["merge_bypasses"]
            most_open = max(most_open, figures["most_open_records"])
            leaving_per_frame.append(leaving)
            previous = frames[index - 1] if index else None
            sent = [box for _, box in leaving
                    if previous is not None and compare(previous, frames[index], box)]
            sent_sets.append(sorted(box.record_word() for box in sent))
        if seed is None:
            nominal_leaving = leaving_per_frame
        variants.append({"seed": seed, "extra": extra, "sent": sent_sets,
                         "candidate_drops": drops, "merge_bypasses": bypasses,
                         "most_open_records": most_open})

    same = all(variant["sent"] == reference for variant in variants)
    coverage_error = 0.0
    for variant in variants:
        for index, frame in enumerate(frames):
            coverage_error = max(coverage_error,
                                 coverage_difference(reference[index], variant["sent"][index],
                                                     frame.shape))

    frame_ends = []
    for index, leaving in enumerate(nominal_leaving):
        last = max([cycle for cycle, _ in leaving] + [max(markers[index])])
        frame_ends.append(last + 1)
    verify_most = verify_queue_estimate(nominal_leaving, frame_ends)

    records_variants = {}
    for records in (8, 24):
        model = Model(close_rows, join_gap, records=records)
        other = model.run(frames, settings, cuts)
        records_variants[records] = all(
            sorted(b.record_word() for b in o.sent) == r for o, r in zip(other, reference))

    return {
        "stall_estimate": stall_estimate(model_results),
        "same_in_every_order": same,
        "coverage_error_percent": coverage_error,
        "variants": variants,
        "bank_waiting_most": int(waiting.max()),
        "marker_wait_most": int(max(marker_waits)),
        "verify_queue_most": verify_most,
        "same_for_records": records_variants,
        "results": model_results,
    }


def coverage_masks(words, shape):
    masks = {}
    for word in words:
        fields = decode_record(word)
        dx = fields["dst_x"] - fields["src_x"]
        dy = fields["dst_y"] - fields["src_y"]
        mask = masks.setdefault((dx, dy), np.zeros(shape, dtype=bool))
        mask[fields["dst_y"]:fields["dst_y"] + fields["height_m1"] + 1,
             fields["dst_x"]:fields["dst_x"] + fields["width_m1"] + 1] = True
    return masks


def coverage_difference(reference_words, other_words, shape):
    """Largest share, in percent, of pixels covered by one side only, per displacement."""
    reference = coverage_masks(reference_words, shape)
    other = coverage_masks(other_words, shape)
    worst = 0.0
    for key in set(reference) | set(other):
        mine = reference.get(key)
        theirs = other.get(key)
        if mine is None or theirs is None:
            return 100.0
        covered = max(int(mine.sum()), 1)
        worst = max(worst, 100.0 * int((mine ^ theirs).sum()) / covered)
    return worst


# Case files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.extend(int(token, 16) for token in text.split())
    return values


# A case may change its frame size and tracking settings between frames.
# Words 10 to 19 of config.hex hold up to five changes, two words each. The
# first word gives the frame from which the change applies in [31:27] and the
# new size as FRAME_SIZE holds it, HEIGHT in [26:16] and WIDTH/16 in [6:0].
# The second is the new TRACK value, JOIN_GAP in [15:8] and CLOSE_ROWS in
# [7:0]. A pair of zeros is no change, and frames.hex holds every frame at
# its own size.
SETTING_CHANGES = 5


def change_words(changes):
    """Config words 10 to 19 for changes given as (frame, width, height, close_rows, join_gap)."""
    if len(changes) > SETTING_CHANGES:
        raise ValueError("too many setting changes")
    words = []
    for frame, width, height, close_rows, join_gap in sorted(changes):
        if not 1 <= frame < 32 or width % 16 or not 0 <= close_rows < 256 or not 0 <= join_gap < 256:
            raise ValueError(f"setting change {frame, width, height, close_rows, join_gap}")
        words += [frame << 27 | height << 16 | width // 16, join_gap << 8 | close_rows]
    return words + [0] * (2 * SETTING_CHANGES - len(words))


def frame_schedule(config):
    """(width, height, close_rows, join_gap) of every frame of a case."""
    changes = {}
    for index in range(SETTING_CHANGES):
        first, track = config[10 + 2 * index], config[11 + 2 * index]
        if first or track:
            changes[first >> 27] = ((first & 0x7F) * 16, (first >> 16) & 0x7FF,
                                    track & 0xFF, (track >> 8) & 0xFF)
    current = (config[0], config[1], config[4], config[5])
    schedule = []
    for frame in range(config[2]):
        current = changes.get(frame, current)
        schedule.append(current)
    return schedule


def load_case(directory):
    directory = Path(directory)
    config = read_hex(directory / "config.hex")
    config += [0] * (16 - len(config))
    schedule = frame_schedule(config)
    pixels = np.array(read_hex(directory / "frames.hex"), dtype=np.uint32)
    frames = []
    offset = 0
    for width, height, _, _ in schedule:
        frames.append(pixels[offset:offset + width * height].reshape(height, width))
        offset += width * height
    if offset != len(pixels):
        raise ValueError(f"{directory}: frames.hex holds {len(pixels)} pixels, the schedule {offset}")
    expect = read_hex(directory / "expect.hex")
    counters = read_hex(directory / "counters.hex")
    return config, frames, expect, counters


def check_case(directory):
    """Recomputes a generated case from its frames and compares it with its files."""
    config, frames, expect, counters = load_case(directory)
    model = Model(config[4], config[5])
    results = model.run(frames, [(close, gap) for _, _, close, gap in frame_schedule(config)])
    mode = config[7]
    problems = []
    if mode != 2:
        words = []
        for result in results:
            words += result.words()
        if sorted(words) != sorted(expect) or len(expect) != config[6]:
            problems.append("records differ from expect.hex")
        for name, value, wanted in zip(COUNTER_NAMES, [model.counters[n] for n in COUNTER_NAMES],
                                       counters):
            if wanted != NOT_CHECKED and name not in ("STALL_CYCLES",) and value != wanted:
                problems.append(f"{name} {value} != {wanted}")
    return results, model.counters, problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the Ketch-MWD model on generated cases.")
    parser.add_argument("cases", nargs="+", help="case folders (tests/cases/NAME)")
    parser.add_argument("-v", "--verbose", action="store_true", help="print every record")
    arguments = parser.parse_args(argv)
    failed = 0
    for directory in arguments.cases:
        results, counters, problems = check_case(directory)
        status = "ok" if not problems else "MISMATCH: " + "; ".join(problems)
        print(f"{directory}: {len(results)} frames, "
              f"{sum(len(r.sent) for r in results)} records sent, "
              f"{sum(len(r.rejected) for r in results)} rejected, "
              f"{counters['INSERT_DROPS']} insert drops: {status}")
        if arguments.verbose:
            for result in results:
                for box in result.sent:
                    print(f"  frame {result.number}: {box}")
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
