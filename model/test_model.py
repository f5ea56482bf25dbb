#!/usr/bin/env python3
"""Self-test of the Ketch-MWD reference model on hand-worked cases."""

import sys
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mwd_model as mwd  # noqa: E402

DEGENERATE_VALUES = {0x00000000, 0x55555555, 0xAAAAAAAA, 0xFFFFFFFF}


def grey(level):
    return (level << 16) | (level << 8) | level


def block(colour, width=16, height=16):
    return np.full((height, width), colour, dtype=np.uint32)


def test_sbox_values():
    # FIPS 197, section 5.1.1, figure 7
    table = {0x00: 0x63, 0x01: 0x7C, 0x02: 0x77, 0x10: 0xCA, 0x52: 0x00, 0x53: 0xED,
             0x80: 0xCD, 0xFF: 0x16}
    for value, expected in table.items():
        assert int(mwd.SBOX[value]) == expected, f"SBOX[{value:02X}]"
    assert sorted(mwd.SBOX.tolist()) == list(range(256))


def test_digest():
    assert mwd.pixel_digest(0x000000) == 0x63
    # R ^ rotl8(G, 3) ^ rotl8(B, 6) = 0x12 ^ 0x1A ^ 0x40 = 0x48
    assert mwd.pixel_digest(0x124301) == int(mwd.SBOX[0x48])
    greys = {mwd.pixel_digest(grey(level)) for level in range(256)}
    assert len(greys) == 256
    frame = np.array([[0x124301, 0xFFFFFF]], dtype=np.uint32)
    assert mwd.digests(frame).tolist() == [[int(mwd.SBOX[0x48]), mwd.pixel_digest(0xFFFFFF)]]


def test_uniform_column_hash():
    for digest_value in range(256):
        column = mwd.column_hash([digest_value] * 16)
        assert column in DEGENERATE_VALUES and mwd.is_degenerate(column)
    for level in (0, 1, 77, 200, 255):
        hashes = mwd.FrameHashes(block(grey(level)))
        assert int(hashes.columns[15, 0]) in DEGENERATE_VALUES
        assert hashes.degenerate[15].all()


def test_hash_formulas_agree():
    rng = np.random.default_rng(5)
    frame = rng.integers(0, 1 << 24, size=(40, 48)).astype(np.uint32)
    hashes = mwd.FrameHashes(frame)
    digest_array = mwd.digests(frame)
    for x, y in ((15, 15), (47, 39), (30, 22), (16, 15)):
        columns = [mwd.column_hash([digest_array[y - r, x - i] for r in range(16)])
                   for i in range(16)]
        assert int(hashes.columns[y, x]) == columns[0]
        assert int(hashes.windows[y, x]) == mwd.window_hash(columns)

    # line-buffer form: slot s rotated by -2s, the column XOR by 2 (y mod 16)
    for y in range(15, 40):
        value = 0
        for r in range(16):
            slot = (y - r) % 16
            value ^= mwd.rotl32(int(digest_array[y - r, 20]), -2 * slot)
        assert mwd.rotl32(value, 2 * (y % 16)) == int(hashes.columns[y, 20])


def test_flat_window():
    frame = np.zeros((16, 16), dtype=np.uint32)
    for x in range(16):
        frame[:, x] = grey(17 * x)
    hashes = mwd.FrameHashes(frame)
    assert hashes.flat[15, 15]
    assert not hashes.anchor[15, 15] and not hashes.lookup[15, 15]

    # a column repeating with period 2 is degenerate too
    frame = np.zeros((16, 16), dtype=np.uint32)
    frame[0::2, :] = grey(10)
    frame[1::2, :] = grey(200)
    assert mwd.FrameHashes(frame).flat[15, 15]

    # one pixel off breaks the column
    frame[7, 3] = grey(90)
    hashes = mwd.FrameHashes(frame)
    assert not hashes.degenerate[15, 3] and not hashes.flat[15, 15]


def anchor_tile(seed):
    rng = np.random.default_rng(seed)
    while True:
        tile = rng.integers(0, 1 << 24, size=(16, 16)).astype(np.uint32)
        if mwd.FrameHashes(tile).anchor[15, 15]:
            return tile


def test_ambiguous_insert():
    table = mwd.HashTable()
    assert table.insert(3, 100, 0xBEEF, 1, 4, 5) == "new"
    assert table.insert(3, 100, 0xBEEF, 1, 9, 2) == "ambiguous"
    assert table.tx[3, 100, 0] == mwd.AMBIGUOUS and table.ty[3, 100, 0] == 5
    assert table.insert(3, 100, 0xBEEF, 1, 7, 7) == "repeat"
    hit, tile_x, _ = table.lookup(np.array([3]), np.array([100]), np.array([0xBEEF]), 2)
    assert hit[0] and tile_x[0] == mwd.AMBIGUOUS

    # two equal tiles on the grid: the entry is ambiguous and the next frame finds no move
    tile = anchor_tile(1)
    first = np.hstack([tile, tile, np.zeros((16, 16), dtype=np.uint32)])
    second = np.hstack([np.zeros((16, 16), dtype=np.uint32), tile, tile])
    model = mwd.Model()
    model.run([first, second])
    assert model.results[0].figures["inserts_ambiguous"] == 1
    assert model.results[1].figures["ambiguous_hits"] >= 1
    assert not model.results[1].candidates


def test_dropped_insert():
    table = mwd.HashTable()
    assert table.insert(0, 7, 0x0001, 2, 0, 0) == "new"
    assert table.insert(0, 7, 0x0002, 2, 1, 0) == "new"
    assert table.insert(0, 7, 0x0003, 2, 2, 0) == "dropped"
    # one frame later both entries are generation g - 1: still full
    assert table.insert(0, 7, 0x0004, 3, 3, 0) == "dropped"
    # two frames later they are old and are replaced
    table.tag[0, 7, 1] = 0x0009
    table.gen[0, 7, 1] = 3
    assert table.insert(0, 7, 0x0005, 0, 4, 0) == "new"
    assert table.tag[0, 7, 0] == 0x0005 and table.gen[0, 7, 0] == 0
    assert table.insert(0, 7, 0x0006, 0, 5, 0) == "dropped"

    # the write also empties an old entry beside it
    table = mwd.HashTable()
    table.insert(1, 1, 0x0A, 0, 0, 0)
    table.insert(1, 1, 0x0B, 0, 1, 0)
    assert table.insert(1, 1, 0x0C, 2, 2, 0) == "new"
    assert table.tx[1, 1, 1] == mwd.EMPTY


def test_scrub():
    table = mwd.HashTable()
    table.insert(2, 2, 0x11, 0, 3, 3)
    table.insert(2, 3, 0x12, 1, 3, 3)
    assert table.scrub(1) == 0
    assert table.scrub(2) == 1
    assert table.tx[2, 2, 0] == mwd.EMPTY and table.tx[2, 3, 0] == 3


def test_zero_displacement():
    tile = anchor_tile(2)
    frame = np.hstack([tile, np.full((16, 16), grey(40), dtype=np.uint32)])
    model = mwd.Model()
    model.run([frame, frame])
    figures = model.results[1].figures
    assert figures["static_hits"] >= 1
    assert not model.results[1].candidates and not model.results[1].sent


def test_moved_tile():
    tile = anchor_tile(3)
    background = grey(60)
    first = np.full((32, 64), background, dtype=np.uint32)
    second = first.copy()
    first[0:16, 0:16] = tile
    second[16:32, 32:48] = tile
    model = mwd.Model()
    model.run([first, second])
    result = model.results[1]
    moves = {(box.dx, box.dy) for box in result.sent}
    assert (32, 16) in moves
    fields = mwd.decode_record(result.sent[0].record_word())
    assert fields["dst_x"] - fields["src_x"] == result.sent[0].dx


def test_scroll_example():
    # specification: window (127, 399) hits tile (7, 25), bottom-right pixel (127, 415)
    box = mwd.Box.of_window(127, 399, 127 - (16 * 7 + 15), 399 - (16 * 25 + 15))
    assert (box.dx, box.dy) == (0, -16)
    fields = mwd.decode_record(box.record_word())
    assert (fields["src_x"], fields["src_y"], fields["dst_x"], fields["dst_y"]) == (112, 400,
                                                                                    112, 384)
    assert fields["width_m1"] == 15 and fields["height_m1"] == 15


def test_static_line_example():
    background = grey(236)
    for row in range(16):
        for level in (90, 70, 110, 130, 50, 30):
            frame = np.full((32, 160), background, dtype=np.uint32)
            frame[16 + row, 100:140] = grey(level)
            if mwd.FrameHashes(frame).anchor[31, 115]:
                break
        else:
            continue
        break
    hashes = mwd.FrameHashes(frame)
    assert all(hashes.windows[31, x] == hashes.windows[31, 115] for x in range(116, 140))
    assert hashes.lookup[31, 115] and not hashes.lookup[31, 127] and not hashes.insert[31, 127]

    # no record; candidates of equal hash at other places only fail the compare
    model = mwd.Model()
    model.run([frame, frame])
    assert not model.results[1].sent
    assert not any(box.dy == 0 for _, box in model.results[1].candidates)

    unsuppressed = mwd.Model(suppression=False)
    unsuppressed.run([frame, frame])
    wrong = [box for _, box in unsuppressed.results[1].candidates
             if (box.x1, box.y1, box.dx, box.dy) == (115, 31, -12, 0)]
    assert len(wrong) == 1 and mwd.compare(frame, frame, wrong[0])


def test_shift_keeps_hash():
    # W is the XOR over pixels of rotl32(D, 2r + i), so a mark on a plain
    # background keeps its hash when it moves by (2, -1) inside the window
    frame = np.full((40, 48), grey(240), dtype=np.uint32)
    frame[20:24, 20:23] = grey(30)
    frame[22, 24] = grey(90)
    hashes = mwd.FrameHashes(frame)
    assert hashes.windows[28, 30] == hashes.windows[27, 32]
    assert hashes.windows[28, 30] != hashes.windows[28, 31]


def test_box_clipped_to_grid():
    box = mwd.Box.of_window(1030, 1040, 3, 0)
    assert (box.x0, box.y0, box.x1, box.y1) == (1024, 1025, 1030, 1040)
    assert box.cell == (True, True)
    other = mwd.Box.of_window(1020, 1040, 3, 0)
    assert not box.joins(other, 32)


def test_tracker_rules():
    gap = 32
    tracker = mwd.Tracker(records=16)
    first = mwd.Box.of_window(40, 40, 5, 5)
    assert tracker.add(first, gap) == "opened"
    # 32 pixels between the boxes still joins, 33 does not
    near = mwd.Box.of_window(40 + 32 + 16, 40, 5, 5)
    assert tracker.add(near, gap) == "joined"
    assert (tracker.slots[0].x0, tracker.slots[0].x1) == (25, 88)
    far = mwd.Box.of_window(88 + 33 + 16, 40, 5, 5)
    assert tracker.add(far, gap) == "opened"
    other_move = mwd.Box.of_window(40, 40, 6, 5)
    assert tracker.add(other_move, gap) == "opened"
    # a candidate within reach of records 0 and 1 grows the lower-numbered one
    bridge = mwd.Box.of_window(110, 40, 5, 5)
    assert tracker.add(bridge, gap) == "joined"
    assert tracker.slots[0].x1 == 110 and tracker.slots[1].x0 == 122

    # full: sixteen open records, a seventeenth far away is dropped
    tracker = mwd.Tracker(records=16)
    for index in range(16):
        assert tracker.add(mwd.Box.of_window(15 + 100 * index, 15, 1, 0), gap) == "opened"
    assert tracker.add(mwd.Box.of_window(15, 500, 1, 0), gap) == "dropped"
    assert tracker.drops == 1

    # closing by raster row
    tracker = mwd.Tracker(records=16)
    tracker.add(mwd.Box.of_window(15, 31, 1, 0), gap)
    assert tracker.close_passed(31 + 48, 48) == []
    assert len(tracker.close_passed(31 + 49, 48)) == 1


def test_panes_stay_apart():
    # two panes scrolled together, 200 pixels apart: two records, not one
    candidates = []
    for y in range(115, 900, 16):
        for x in list(range(15, 400, 16)) + list(range(615, 1000, 16)):
            if (x * 7 + y * 3) % 5 == 0:
                candidates.append(((x + y) % 4, mwd.Box.of_window(x, y, 0, -16)))
    leaving, figures = mwd.cluster_raster(candidates, 1200, 48, 32)
    spans = sorted((box.x0, box.x1) for box in leaving if box.y1 - box.y0 > 400)
    assert len(spans) == 2 and spans[0][1] < 400 and spans[1][0] >= 584
    assert figures["candidate_drops"] == 0


def test_merge_bypass():
    merge = mwd.Merge(slots=8)
    for index in range(8):
        assert merge.add(mwd.Box.of_window(15 + 100 * index, 15, 2, 0), 32) is None
    assert merge.add(mwd.Box.of_window(15, 600, 2, 0), 32) is not None
    assert merge.bypasses == 1
    assert merge.add(mwd.Box.of_window(115, 31, 2, 0), 32) is None


def test_compare():
    rng = np.random.default_rng(9)
    previous = rng.integers(0, 1 << 24, size=(32, 32)).astype(np.uint32)
    current = np.roll(previous, 3, axis=1)
    box = mwd.Box(3, 0, 18, 15, 3, 0, (False, False))
    assert mwd.compare(previous, current, box)
    current[5, 10] ^= 1
    assert not mwd.compare(previous, current, box)
    current[5, 10] ^= 1 | 0xFF000000
    assert mwd.compare(previous, current & 0xFFFFFF, box)


def test_frame_end_record():
    word = mwd.frame_end_word(2049, 0b101, 3, 1500)
    fields = mwd.decode_record(word)
    assert fields["src_x"] == 1 and fields["dst_x"] == 1
    assert fields["src_y"] == 5 and fields["dst_y"] == 5
    assert fields["width_m1"] == 3 and fields["height_m1"] == 1023
    expected = 1 | 2 << 11 | 3 << 22 | 4 << 33 | 5 << 44 | 6 << 54
    assert mwd.encode_record(1, 2, 3, 4, 5, 6) == expected


def test_first_frame_has_only_its_end():
    model = mwd.Model()
    result = model.run_frame(anchor_tile(4))
    assert result.words() == [mwd.frame_end_word(0, 0, 0, 0)]



def test_setting_changes():
    config = [32, 16, 4, 3, 0x30, 0x20, 0, 0, 0, 4] + mwd.change_words([(2, 64, 48, 0x38, 0x10)])
    assert config[10] == 2 << 27 | 48 << 16 | 4 and config[11] == 0x1038
    assert mwd.frame_schedule(config) == [(32, 16, 0x30, 0x20), (32, 16, 0x30, 0x20),
                                          (64, 48, 0x38, 0x10), (64, 48, 0x38, 0x10)]


def test_join_gap_per_frame():
    # two tiles 16 pixels apart move together: JOIN_GAP 16 joins them, 0 does not
    left, right = anchor_tile(11), anchor_tile(12)
    before = block(grey(40), 96, 32)
    before[16:32, 0:16] = left
    before[16:32, 32:48] = right
    after = block(grey(40), 96, 32)
    after[16:32, 48:64] = left
    after[16:32, 80:96] = right
    records = []
    for gap in (16, 0):
        model = mwd.Model()
        results = model.run([before, after], [(0x30, gap), (0x30, gap)])
        records.append(len(results[1].sent))
    assert records == [1, 2]


def test_lone_pixel_classes():
    # One pixel on a background of digest 0: a window holding it hashes to the
    # pixel's digest rotated by 2r + i, so eight windows share each rotation,
    # and the window with the pixel in its top-left corner comes last of them
    mark = grey(250)
    frame = block(0x520000, 64, 64)
    frame[20, 21] = mark
    hashes = mwd.FrameHashes(frame)
    digest = mwd.pixel_digest(mark)
    assert mwd.pixel_digest(0x520000) == 0
    for y in range(15, 64):
        for x in range(15, 64):
            inside = x - 15 <= 21 <= x and y - 15 <= 20 <= y
            rotation = 2 * (y - 20) + (x - 21)
            expected = mwd.rotl32(digest, rotation % 32) if inside else 0
            assert int(hashes.windows[y, x]) == expected, (x, y)
    top_left = int(hashes.windows[35, 36])
    same = [(x, y) for y in range(64) for x in range(64)
            if hashes.exists[y, x] and int(hashes.windows[y, x]) == top_left]
    assert len(same) == 8 and max(same, key=lambda place: (place[1], place[0])) == (36, 35)


def test_box_cut_at_cell_keeps_source_off_grid():
    # a window across x = 1024 gives a box cut at 1024, whose source is then
    # off the 4-pixel beat grid although the tile was on the 16-pixel grid
    box = mwd.Box.of_window(1028, 31, 501, 16)
    assert (box.x0, box.x1) == (1024, 1028)
    assert (box.x0 - box.dx) % 4 == 3


def test_anchor_field_fold():
    clear, _, _ = mwd.window_fields(np.array([0x55555555, 0xAAAAAAAA], dtype=np.uint32))
    assert not clear.any()
    for value, anchor in ((0x00000000, True), (0xFFFFFFFF, True), (1 << 30, False),
                          (1 << 31, False), (1 << 19, False), (1 << 20, False),
                          (1 << 30 | 1 << 19, True), (1 << 31 | 1 << 20, True),
                          (3 << 30 | 3 << 19, True), (1 << 30 | 1 << 20, False),
                          (1 << 18 | 1 << 21 | 1 << 29, True)):
        assert mwd.window_fields(value)[0] == anchor, hex(value)
    # release 1.1's test, kept for comparisons
    assert mwd.window_fields(1 << 19, "1.1")[0] and not mwd.window_fields(0xFFFFFFFF, "1.1")[0]


def test_bank_field_fold():
    for value, bank in ((1 << 0, 1), (1 << 2, 4), (1 << 11, 1), (1 << 12, 2), (1 << 13, 4),
                        (1 << 14, 0), (1 << 10, 0), (1 << 3, 0), (1 << 11 | 1, 0),
                        (0x7 << 11 | 0x5, 2), (0xFFFFFFFF, 0)):
        _, got, partition = mwd.window_fields(value)
        assert got == bank and partition == bank >> 1, hex(value)
    assert mwd.window_fields(1 << 13, "1.1")[1] == 0
    assert mwd.window_fields(0x6, "1.1")[2] == 3


def test_fields_of_arrays_and_ints_agree():
    rng = np.random.default_rng(21)
    values = rng.integers(0, 1 << 32, size=2000, dtype=np.uint64).astype(np.uint32)
    clear, bank, partition = mwd.window_fields(values)
    for index, value in enumerate(values.tolist()):
        bits = [(value >> b) & 1 for b in range(32)]
        anchor = (bits[31] ^ bits[20]) == 0 and (bits[30] ^ bits[19]) == 0
        folded = (bits[2] ^ bits[13]) << 2 | (bits[1] ^ bits[12]) << 1 | (bits[0] ^ bits[11])
        assert (bool(clear[index]), int(bank[index]), int(partition[index])) == (
            anchor, folded, folded >> 1)
        assert mwd.window_fields(value) == (anchor, folded, folded >> 1)


def test_requests_take_the_folded_fields():
    rng = np.random.default_rng(22)
    frame = rng.integers(0, 1 << 24, size=(48, 64)).astype(np.uint32)
    hashes = mwd.FrameHashes(frame)
    windows = hashes.windows.astype(np.int64)
    clear = (((windows >> 30) ^ (windows >> 19)) & 3) == 0
    assert (hashes.anchor == (hashes.exists & ~hashes.flat & clear)).all()
    requests = hashes.requests()
    values = requests["hash"]
    assert (requests["bank"] == ((values ^ (values >> 11)) & 7)).all()
    assert (requests["partition"] == requests["bank"] >> 1).all()
    assert (requests["bucket"] == ((values >> 3) & 511)).all()
    assert (requests["tag"] == ((values >> 12) & 0xFFFF)).all()


def test_lone_pixel_rotations_share_banks():
    # rotations 0 and 11 of one digest fold into the same bank; rotation 45
    # (13) is an anchor only for digests below 0x40
    for digest_value in range(256):
        assert (mwd.window_fields(mwd.rotl32(digest_value, 0))[1]
                == mwd.window_fields(mwd.rotl32(digest_value, 11))[1])
        assert mwd.window_fields(mwd.rotl32(digest_value, 45))[0] == (digest_value < 0x40)
    assert mwd.pixel_digest(grey(250)) == 0xDC
    assert not mwd.window_fields(mwd.rotl32(0xDC, 45))[0]


def test_odd_move_hits_across_lanes():
    # inserts are on the grid at odd x (lane 1); a move by 17 columns is
    # looked up at even x (lane 0) and must reach the same bank
    tile = anchor_tile(13)
    first = block(grey(60), 64, 32)
    second = first.copy()
    first[0:16, 0:16] = tile
    second[16:32, 17:33] = tile
    model = mwd.Model()
    model.run([first, second])
    moves = [box for _, box in model.results[1].candidates if (box.dx, box.dy) == (17, 16)]
    assert moves and moves[0].x1 % 2 == 0
    assert any((box.dx, box.dy) == (17, 16) for box in model.results[1].sent)


def test_frame_time_of_a_grade():
    import field_study
    import periodic_rate
    assert periodic_rate.budget_cycles(7.5, 120) == 1111111
    plain = periodic_rate.frame_requests(block(grey(90), 64, 32))
    assert mwd.stall_estimate([plain]) == 0
    assert periodic_rate.frame_cycles(64, 32, 0) == 64 * 32 // 2 + 1
    # the field study's worst pattern, back to back as the study counts it
    description = dict(field_study.patterns())["stripes p10 r8 c3"]
    row = periodic_rate.pattern_run(("stripes p10 r8 c3", description, 48, True))
    assert row["pair_stall"] == 26151 and max(row["stall"]) == 14083

def noise(width, height, seed):
    rng = np.random.default_rng(seed)
    return rng.integers(0, 1 << 24, size=(height, width)).astype(np.uint32)


def test_cut_in_each_lane_of_a_word():
    # a start of frame at beat b of row 20 leaves pixels 0 to 2b - 1 of the
    # row, so its last window ends at x = 2b - 1; beats 28 to 31 are the
    # four lanes of the word of pixels 56 to 63
    frame = noise(64, 32, 31)
    for lane in range(4):
        beat = 28 + lane
        cut = mwd.framing_cut(64, "start", 20, beat)
        assert cut == (20, 56 + 2 * lane)
        hashes = mwd.FrameHashes(frame, cut=cut)
        ys, xs = np.nonzero(hashes.exists)
        assert ys.max() == 20 and xs[ys == 20].max() == 55 + 2 * lane
        assert hashes.exists.sum() == 5 * 49 + (41 + 2 * lane)


def test_cut_keeps_the_window_of_the_last_taken_pixel():
    # tile on the grid in frame 0, then with its window on the last pixel
    # taken in the cut row: one verified record, in a frame flagged as an error
    tile = anchor_tile(14)
    first = block(grey(60), 64, 32)
    first[0:16, 0:16] = tile
    for lane in range(4):
        last = 55 + 2 * lane
        second = block(grey(60), 64, 32)
        second[5:21, last - 15:last + 1] = tile

        model = mwd.Model()
        results = model.run([first, second], cuts=[None, (20, last + 1)])
        assert [box.key() for box in results[1].sent] == [(last - 15, 5, last, 20, last - 15, 5)]
        assert results[1].end_word == mwd.frame_end_word(1, 1, 1, 0)
        assert model.counters["FRAMING_ERRORS"] == 1 and model.counters["RECORDS_SENT"] == 1

        # one beat earlier the window is not real: no lookup, no record
        model = mwd.Model()
        results = model.run([first, second], cuts=[None, (20, last - 1)])
        requests = results[1].requests
        assert not ((requests["x"] == last) & (requests["y"] == 20)).any()
        assert not results[1].candidates and not results[1].sent
        assert results[1].end_word == mwd.frame_end_word(1, 1, 0, 0)


def test_long_line_drops_its_last_beat():
    assert mwd.framing_cut(64, "long", 29) == (29, 62)
    hashes = mwd.FrameHashes(noise(64, 32, 32), cut=(29, 62))
    assert hashes.exists[29, 61] and not hashes.exists[29, 62:].any()
    assert not hashes.exists[30:].any()
    assert hashes.exists.sum() == 14 * 49 + 47


def test_no_window_past_the_cut():
    frame = noise(48, 40, 33)
    complete = mwd.FrameHashes(frame).requests()
    for row, taken in ((15, 0), (15, 16), (22, 30), (39, 46), (30, 0)):
        requests = mwd.FrameHashes(frame, cut=(row, taken)).requests()
        assert ((requests["y"] < row) | ((requests["y"] == row) & (requests["x"] < taken))).all()
        real = (complete["y"] < row) | ((complete["y"] == row) & (complete["x"] < taken))
        for key, values in complete.items():
            assert (requests[key] == values[real]).all(), (row, taken, key)
    # a cut at the start of row 15 leaves no window at all
    assert not mwd.FrameHashes(frame, cut=(15, 0)).exists.any()


def test_uncut_frame_is_unchanged():
    frame = noise(48, 40, 34)
    assert mwd.FrameHashes(frame).cut is None
    assert mwd.FrameHashes(frame, cut=(39, 46)).exists.sum() == mwd.FrameHashes(frame).exists.sum() - 2
    model = mwd.Model()
    assert model.run_frame(frame).end_word == mwd.frame_end_word(0, 0, 0, 0)
    assert model.counters["FRAMING_ERRORS"] == 0


def test_start_and_short_line_cut_alike():
    frame = noise(64, 32, 35)
    for row in (0, 15, 20, 31):
        for beat in range(1, 31):
            start = mwd.framing_cut(64, "start", row, beat)
            short = mwd.framing_cut(64, "short", row, beat)
            assert start == short == (row, 2 * beat)
            first = mwd.FrameHashes(frame, cut=start).requests()
            second = mwd.FrameHashes(frame, cut=short).requests()
            assert all((first[key] == second[key]).all() for key in first)


def test_impossible_cuts():
    for fault, row, beat in (("short", 5, 31), ("start", 0, 0), ("start", 5, 32), ("short", 5, -1)):
        try:
            mwd.framing_cut(64, fault, row, beat)
        except ValueError:
            continue
        raise AssertionError(f"{fault} at beat {beat} of row {row} gave a cut")
    for cut in ((20, 3), (32, 0), (20, 64)):
        try:
            mwd.FrameHashes(noise(64, 32, 36), cut=cut)
        except ValueError:
            continue
        raise AssertionError(f"cut {cut} taken")


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]


def main():
    passed = failed = 0
    for test in TESTS:
        try:
            test()
            passed += 1
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
