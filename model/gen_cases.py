#!/usr/bin/env python3
"""Generates the bench cases of Ketch-MWD in tests/cases/ from the reference model."""

import argparse
import math
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mwd_model as mwd  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
FONT_SEED = 1207
NOT_CHECKED = mwd.NOT_CHECKED


def rgb(red, green, blue):
    return (red << 16) | (green << 8) | blue


def canvas(width, height, colour):
    return np.full((height, width), colour, dtype=np.uint32)


def fill(image, x, y, width, height, colour):
    image[y:y + height, x:x + width] = colour


# Procedural font

def _segment_distance(px, py, ax, ay, bx, by):
    vx, vy = bx - ax, by - ay
    length = vx * vx + vy * vy
    t = np.clip(((px - ax) * vx + (py - ay) * vy) / max(length, 1e-9), 0.0, 1.0)
    return np.hypot(px - (ax + t * vx), py - (ay + t * vy))


def make_font(seed=FONT_SEED, count=72, ink_width=6, ink_height=10, supersample=4):
    """Glyph coverage maps of 12 x 8 pixels, drawn as random strokes and box-filtered."""
    rng = np.random.default_rng(seed)
    fine_y, fine_x = np.mgrid[0:ink_height * supersample, 0:ink_width * supersample]
    px = (fine_x + 0.5) / supersample
    py = (fine_y + 0.5) / supersample
    glyphs = []
    while len(glyphs) < count:
        ink = np.zeros(px.shape, dtype=bool)
        for _ in range(rng.integers(2, 5)):
            thickness = rng.uniform(0.8, 1.5)
            if rng.random() < 0.7:
                points = rng.uniform([0.4, 0.4], [ink_width - 0.4, ink_height - 0.4],
                                     size=(rng.integers(2, 4), 2))
                for (ax, ay), (bx, by) in zip(points[:-1], points[1:]):
                    ink |= _segment_distance(px, py, ax, ay, bx, by) < thickness / 2
            else:
                cx = rng.uniform(1.5, ink_width - 1.5)
                cy = rng.uniform(2.0, ink_height - 2.0)
                rx = rng.uniform(1.0, min(cx, ink_width - cx))
                ry = rng.uniform(1.0, min(cy, ink_height - cy))
                radius = np.hypot((px - cx) / rx, (py - cy) / ry)
                angle = np.arctan2(py - cy, px - cx)
                start = rng.uniform(-math.pi, math.pi)
                span = rng.uniform(math.pi, 2 * math.pi)
                inside = ((angle - start) % (2 * math.pi)) < span
                ink |= inside & (np.abs(radius - 1.0) * min(rx, ry) < thickness / 2)
        coverage = ink.reshape(ink_height, supersample, ink_width, supersample).mean(axis=(1, 3))
        alpha = np.rint(coverage * 255).astype(np.int64)
        if alpha.sum() < 255 * 6:
            continue
        cell = np.zeros((12, 8), dtype=np.int64)
        cell[1:1 + ink_height, 1:1 + ink_width] = alpha
        glyphs.append(cell)
    return glyphs


FONT = make_font()


def blend(foreground, background, alpha):
    """Mixes two colours by an 8-bit coverage map."""
    out = np.zeros(alpha.shape, dtype=np.uint32)
    for shift in (16, 8, 0):
        front = (foreground >> shift) & 0xFF
        back = (background >> shift) & 0xFF
        channel = back + ((front - back) * alpha + 127) // 255
        out |= channel.astype(np.uint32) << shift
    return out


def draw_text(image, x, y, glyph_line, background, colours=None, foreground=rgb(24, 24, 24)):
    """Draws one 16-pixel text line; glyph_line holds glyph numbers, -1 for a space."""
    for position, glyph in enumerate(glyph_line):
        left = x + 8 * position
        if glyph < 0 or left + 8 > image.shape[1]:
            continue
        colour = colours[position] if colours is not None else foreground
        image[y + 2:y + 14, left:left + 8] = blend(colour, background, FONT[glyph])


class TextSource:
    """Lines of words from a fixed vocabulary, some words far more common than others."""

    PALETTE = (rgb(24, 24, 24), rgb(24, 24, 24), rgb(24, 24, 24), rgb(20, 60, 160),
               rgb(150, 30, 40), rgb(20, 110, 50))

    def __init__(self, seed, words=160, glyphs=len(FONT)):
        self.rng = np.random.default_rng(seed)
        self.words = [list(self.rng.integers(0, glyphs, size=self.rng.integers(1, 8)))
                      for _ in range(words)]
        weights = 1.0 / np.arange(1, words + 1) ** 1.1
        self.weights = weights / weights.sum()

    def line(self, length, indent=0):
        glyph_line = [-1] * indent
        colours = [self.PALETTE[0]] * indent
        while len(glyph_line) < length:
            word = self.words[self.rng.choice(len(self.words), p=self.weights)]
            colour = self.PALETTE[self.rng.integers(0, len(self.PALETTE))]
            glyph_line += list(word) + [-1]
            colours += [colour] * (len(word) + 1)
        return glyph_line[:length], colours[:length]

    def page(self, lines, length, blank_share=0.08):
        page = []
        for _ in range(lines):
            if self.rng.random() < blank_share:
                page.append(([-1] * length, [self.PALETTE[0]] * length))
            else:
                page.append(self.line(length, int(self.rng.choice([0, 0, 0, 2, 4]))))
        return page


def render_page(image, x, y, page, first, count, background):
    for row in range(count):
        glyph_line, colours = page[first + row]
        draw_text(image, x, y + 16 * row, glyph_line, background, colours)


def noise_tile(rng, width, height, palette=None):
    if palette is None:
        return rng.integers(0, 1 << 24, size=(height, width), dtype=np.int64).astype(np.uint32)
    choice = rng.integers(0, len(palette), size=(height, width))
    return np.array(palette, dtype=np.uint32)[choice]


def is_anchor_tile(tile):
    hashes = mwd.FrameHashes(tile)
    return bool(hashes.anchor[15, 15])


def window_at(frame, x, y, hashes=None):
    """Anchor flag, bank, bucket, tag and partition of the window with bottom-right (x, y)."""
    hashes = hashes or mwd.FrameHashes(frame)
    value = int(hashes.windows[y, x])
    _, bank, partition = mwd.window_fields(value)
    requests = hashes.requests()
    for index in np.nonzero((requests["x"] == x) & (requests["y"] == y))[0]:
        return {"anchor": True, "bank": int(bank), "partition": int(partition),
                "bucket": int(requests["bucket"][index]), "tag": int(requests["tag"][index]),
                "hash": value}
    return {"anchor": bool(hashes.anchor[y, x]), "bank": int(bank),
            "partition": int(partition), "bucket": None, "tag": None, "hash": value}


# Corners that a case must reach. Each miss is collected, and the generator
# stops after the case with every miss listed.
MISSED = []
CHECKED = []


def reach(condition, corner):
    CHECKED.append(corner)
    if not condition:
        MISSED.append(corner)
    return bool(condition)


# Cases

def picture(rng, width, height):
    """A photo-like texture: a few smooth waves per channel and a little noise."""
    ys, xs = np.mgrid[0:height, 0:width].astype(np.float64)
    out = np.zeros((height, width), dtype=np.uint32)
    for shift in (16, 8, 0):
        field = np.zeros((height, width))
        for _ in range(4):
            fx, fy = rng.uniform(-0.15, 0.15, size=2)
            field += np.sin(fx * xs + fy * ys + rng.uniform(0, 2 * math.pi))
        field = 128 + 20 * field + rng.integers(-6, 7, size=(height, width))
        out |= np.clip(field, 0, 255).astype(np.uint32) << shift
    return out


def anchored_page(source, lines, length, background):
    """Text lines whose every 16-pixel tile (a glyph pair on the grid) is an anchor."""
    page = []
    for _ in range(lines):
        glyph_line, colours = source.line(length)
        for pair in range(0, length, 2):
            while True:
                tile = canvas(16, 16, background)
                draw_text(tile, 0, 0, glyph_line[pair:pair + 2], background,
                          colours[pair:pair + 2])
                if is_anchor_tile(tile):
                    break
                glyph_line[pair:pair + 2] = [int(g) for g in source.rng.integers(0, len(FONT), 2)]
        page.append((glyph_line, colours))
    return page


class Case:
    def __init__(self, name, frames, summary, fb_count=3, close_rows=0x30, join_gap=0x20,
                 mode=None, unchecked=(), counter_notes=None, assumptions=(), changes=()):
        self.name = name
        self.frames = [np.asarray(frame, dtype=np.uint32) & 0xFFFFFF for frame in frames]
        self.summary = summary
        self.fb_count = fb_count
        self.close_rows = close_rows
        self.join_gap = join_gap
        self.changes = list(changes)
        self.mode = mode
        self.unchecked = set(unchecked)
        self.counter_notes = counter_notes or {}
        self.assumptions = list(assumptions)
        self.no_expect = False
        self.prompt = None
        self.what_if = None
        self.corners = None
        self.stream = None

    def played(self):
        """Frames, settings and cuts of the numbered frames in the order they are streamed."""
        schedule = self.settings()
        if self.stream is None:
            return self.frames, schedule, None
        numbered = [item for item in self.stream if item.numbered]
        return ([self.frames[item.frame] for item in numbered],
                [schedule[item.frame] for item in numbered],
                [item.cut for item in numbered])

    def settings(self):
        """(close_rows, join_gap) of every frame, after the case's setting changes."""
        current = (self.close_rows, self.join_gap)
        changes = {frame: (close_rows, join_gap) for frame, _, _, close_rows, join_gap in self.changes}
        schedule = []
        for index, frame in enumerate(self.frames):
            current = changes.get(index, current)
            schedule.append(current)
            if index in changes:
                size = next((w, h) for f, w, h, _, _ in self.changes if f == index)
                if (frame.shape[1], frame.shape[0]) != size:
                    raise ValueError(f"{self.name}: frame {index} is not {size[0]} x {size[1]}")
            elif index and frame.shape != self.frames[index - 1].shape:
                raise ValueError(f"{self.name}: frame {index} changes size without a setting change")
        return schedule


DESKTOP = rgb(58, 110, 165)
PAPER = rgb(250, 250, 246)
TITLE = rgb(70, 100, 180)
FRAME_GREY = rgb(40, 40, 40)


def case_workload(variant=0):
    width, height = 256, 160
    page = TextSource(seed=11 + 1000 * variant).page(11, 31)
    frames = []
    for first in (0, 1):
        image = canvas(width, height, PAPER)
        render_page(image, 4, 0, page, first, 10, PAPER)
        frames.append(image)
    return Case("workload", frames,
                "Dense text, 31 columns of 8 pixels, the second frame scrolled up by 16 lines.",
                close_rows=0x40)


def _static_line_choice(background):
    """Row and colour of the static line whose window at x = 115 is an anchor."""
    for row in range(80, 96):
        for level in (90, 70, 110, 130, 50):
            colour = rgb(level, level, level)
            block = canvas(16, 16, background)
            block[row - 80, 4:] = colour
            if mwd.FrameHashes(block).anchor[15, 15]:
                return row, colour
    raise RuntimeError("no anchor for the static line")


def _titled_window(rng, width, height, seed):
    window = canvas(width, height, FRAME_GREY)
    title, _ = TextSource(seed=seed).line(max(2, (width - 16) // 8))
    bar = canvas(width - 2, 16, TITLE)
    draw_text(bar, 4, 0, title, TITLE, foreground=rgb(250, 250, 250))
    window[1:9, 1:width - 1] = bar[4:12]
    window[9:height - 1, 1:width - 1] = picture(rng, width - 2, height - 10)
    return window


def case_panes(variant=0):
    width, height = 256, 160
    gap_colour = rgb(236, 236, 232)
    rng = np.random.default_rng(23 + 1000 * variant)
    icons = [((96, 8), noise_tile(rng, 14, 14, [rgb(200, 60, 40), rgb(250, 210, 60),
                                                  rgb(60, 60, 60)])),
             ((136, 24), noise_tile(rng, 14, 14, [rgb(40, 120, 200), rgb(240, 240, 240),
                                                    rgb(30, 30, 90)])),
             ((112, 48), noise_tile(rng, 14, 14, [rgb(40, 160, 80), rgb(20, 70, 30),
                                                    rgb(230, 230, 200)]))]
    line_row, line_colour = _static_line_choice(gap_colour)
    left_text = anchored_page(TextSource(seed=31 + 1000 * variant), 8, 10, PAPER)
    right_text = anchored_page(TextSource(seed=37 + 1000 * variant), 8, 10, PAPER)
    small = _titled_window(rng, 40, 28, 41)
    frames = []
    for first, (x, y) in ((0, (205, 121)), (1, (216, 132))):
        image = canvas(width, height, gap_colour)
        fill(image, 0, 0, 80, 112, PAPER)
        fill(image, 176, 0, 80, 112, PAPER)
        render_page(image, 0, 0, left_text, first, 7, PAPER)
        render_page(image, 176, 0, right_text, first, 7, PAPER)
        for (icon_x, icon_y), icon in icons:
            image[icon_y:icon_y + 14, icon_x:icon_x + 14] = icon
        fill(image, 100, line_row, 40, 1, line_colour)
        image[y:y + 28, x:x + 40] = small
        frames.append(image)
    case = Case("panes", frames,
                "Two text panes (x 0-79 and 176-255, rows 0-111) scrolled up by 16 with static "
                f"icons between them, a static line from x 100 to 139 at row {line_row}, and a "
                "40 x 28 window moved by (11, 11) into the bottom-right corner.", fb_count=4)
    case.what_if = _panes_what_if
    return case


def _panes_what_if(case):
    model = mwd.Model(case.close_rows, case.join_gap, suppression=False)
    results = model.run(case.frames)
    line = [box for box in results[1].sent + results[1].rejected
            if 84 <= box.x0 and box.x1 <= 171]
    return (f"without equal-hash suppression the static line gives {len(line)} record(s) "
            f"in frame 1: {line}")


def zero_hash_tile(rng):
    """A grey tile that is no flat window and whose hash is 0, as every uniform window's is.

    The digests 0, 4, 8 and 12 rows above the bottom-right pixel enter the
    hash rotated by 0, 8, 16 and 24 bits, so each can cancel one byte of it.
    """
    levels = {mwd.pixel_digest(rgb(level, level, level)): level for level in range(256)}

    def greys(digest_values):
        grey = np.array([levels[int(d)] for d in digest_values.reshape(-1)], dtype=np.uint32)
        return ((grey << 16) | (grey << 8) | grey).reshape(digest_values.shape)

    while True:
        digest_values = rng.integers(0, 256, size=(16, 16))
        value = int(mwd.FrameHashes(greys(digest_values)).windows[15, 15])
        for lane, row in enumerate((15, 11, 7, 3)):
            digest_values[row, 15] ^= (value >> (8 * lane)) & 0xFF
        tile = greys(digest_values)
        hashes = mwd.FrameHashes(tile)
        if int(hashes.windows[15, 15]) == 0 and hashes.anchor[15, 15]:
            return tile


def case_drag(variant=0):
    width, height = 192, 128
    rng = np.random.default_rng(53 + 1000 * variant)
    window = _titled_window(rng, 112, 80, 59)
    icon = zero_hash_tile(rng)
    frames = []
    for x, y in ((24, 16), (61, 37), (38, 48)):
        image = canvas(width, height, DESKTOP)
        image[0:16, 0:16] = icon
        image[y:y + 80, x:x + 112] = window
        frames.append(image)
    case = Case("drag", frames,
                "A 112 x 80 bordered window with a picture dragged over a flat desktop, by "
                "(37, 21) and then (-23, 11). A static icon at the top left hashes to 0, as "
                "every uniform window does, so a flat window that makes a request would hit "
                "it.", fb_count=4, close_rows=0x40)
    case.what_if = _drag_what_if
    case.corners = _drag_corners
    return case


def _drag_corners(case, report):
    # The grid's inserts are on lane 1, so a window moved by an odd dx is looked
    # up on lane 0. Every such lookup of the first move must hit its insert.
    move = (37, 21)
    before, after = report["results"][:2]
    inserted = {}
    for x, y, value, insert in zip(before.requests["x"].tolist(), before.requests["y"].tolist(),
                                   before.requests["hash"].tolist(),
                                   before.requests["insert"].tolist()):
        if insert:
            inserted.setdefault(value, []).append((x, y))
    looked_up = {(x, y): value for x, y, value in zip(after.requests["x"].tolist(),
                                                      after.requests["y"].tolist(),
                                                      after.requests["hash"].tolist())}
    expected = [(x + move[0], y + move[1]) for value, places in inserted.items()
                if len(places) == 1 for x, y in places
                if looked_up.get((x + move[0], y + move[1])) == value]
    found = {(box.x1, box.y1) for _, box in after.candidates if (box.dx, box.dy) == move}
    missing = [place for place in expected if place not in found]
    reach(expected and not missing,
          f"drag: of {len(expected)} lane-0 lookups of windows inserted on lane 1 and moved by "
          f"{move}, {len(missing)} do not hit")


def _drag_what_if(case):
    model = mwd.Model(case.close_rows, case.join_gap, flat_odd_only=True)
    results = model.run(case.frames)
    lines = [f"with the flat rule at odd x only: {[len(r.sent) for r in results]} sent, "
             f"{[len(r.rejected) for r in results]} rejected per frame"]
    for flat_rule in (True, False):
        hashes = mwd.FrameHashes(case.frames[1], flat_rule=flat_rule)
        requests = hashes.requests()
        keys = requests["bank"] * 512 + requests["bucket"]
        counts = np.bincount(keys)
        top = int(counts.argmax())
        same = requests["hash"][keys == top]
        values, repeats = np.unique(same, return_counts=True)
        lines.append(f"flat rule {'on' if flat_rule else 'off'}: {len(keys)} lookups, "
                     f"{int(counts.max())} to bank {top >> 9} bucket {top & 511}, "
                     f"{int(repeats.max())} of them with hash {int(values[repeats.argmax()]):08X}")
    return "; ".join(lines)


def _colliding_tiles(rng, count=3, tries=20000, even_bank=False):
    """Random anchor tiles of which `count` share one bank and bucket, an even one if asked."""
    seen = {}
    for _ in range(tries):
        tile = noise_tile(rng, 16, 16, [rgb(200, 200, 200), rgb(30, 30, 30), rgb(200, 40, 40),
                                        rgb(40, 40, 200)])
        window = window_at(tile, 15, 15)
        if not window["anchor"]:
            continue
        if even_bank and window["bank"] % 2:
            continue
        group = seen.setdefault((window["bank"], window["bucket"]), {})
        group.setdefault(window["tag"], tile)
        if len(group) == count:
            return list(group.values())
    raise RuntimeError("no colliding tiles found")


def case_repeat(variant=0):
    width, height = 256, 160
    rng = np.random.default_rng(71 + 1000 * variant)
    paper = canvas(32, 32, rgb(214, 206, 186))
    for index in range(32):
        paper[index, (index + np.arange(4)) % 32] = rgb(190, 180, 160)
        paper[index, (31 - index + np.arange(2)) % 32] = rgb(160, 150, 130)
    for colour in (rgb(120, 90, 60), rgb(90, 110, 70)):
        x, y = rng.integers(0, 28, size=2)
        paper[y:y + 4, x:x + 4] = colour
    wallpaper = np.tile(paper, (height // 32, width // 32))

    source = TextSource(seed=73 + 1000 * variant, words=24)
    labels = [source.words[0][:2] + [-1, -1], source.words[1][:2] + [-1, -1]]
    lines = []
    for row in range(8):
        body, colours = source.line(14)
        lines.append((labels[row % 2] + body, [rgb(150, 30, 40)] * 4 + colours))
    panel = canvas(144, 128, PAPER)
    render_page(panel, 0, 0, lines, 0, 8, PAPER)

    colliding = _colliding_tiles(rng)
    frames = []
    for panel_x in (32, 56):
        image = wallpaper.copy()
        image[16:144, panel_x:panel_x + 144] = panel
        fill(image, 0, 144, 256, 16, rgb(200, 200, 200))
        for index, tile in enumerate(colliding):
            image[144:160, 16 + 96 * index:32 + 96 * index] = tile
        frames.append(image)
    return Case("repeat", frames,
                "A wallpaper of period 32 behind a text panel whose lines start with one of two "
                "labels on the grid; the panel moves by (24, 0). A static status bar holds "
                "three tiles that share one bucket.", close_rows=0x40)


def case_gradient(variant=0):
    width, height = 256, 128
    for base in range(0, 64):
        frames = []
        for offset in (0, 16):
            image = canvas(width, height, 0)
            for y in range(96):
                level = (base + 2 * (y + offset)) & 0xFF
                image[y, :] = rgb(level, level, level)
            levels = np.arange(width, dtype=np.uint32)
            image[96:, :] = (levels << 16) | (levels << 8) | levels
            frames.append(image)
        hashes = mwd.FrameHashes(frames[0])
        anchors = sum(bool(hashes.anchor[y, 15]) for y in (31, 47, 63, 79, 95))
        if anchors >= 3:
            break
    case = Case("gradient", frames,
                "Rows 0-95 are grey bands that change every row (a toolbar gradient), scrolled "
                "up by 16 in the second frame; rows 96-127 are a gradient along x.")
    case.what_if = _gradient_what_if
    return case


def _gradient_what_if(case):
    model = mwd.Model(case.close_rows, case.join_gap, suppression=False)
    results = model.run(case.frames)
    height, width = case.frames[0].shape
    stalls = mwd.stall_estimate(results)
    return (f"without equal-hash suppression: {results[1].figures['lookups']} lookups in "
            f"frame 1, {results[1].figures['most_per_bank']} to one bank, about {stalls} "
            f"stall cycles for {len(results) * width * height // 2} beats")


def case_buffers(variant=0):
    width, height = 128, 96
    page = anchored_page(TextSource(seed=83 + 1000 * variant), 10, 16, PAPER)
    frames = []
    for first in range(5):
        image = canvas(width, height, PAPER)
        render_page(image, 0, 0, page, first, 6, PAPER)
        frames.append(image)
    return Case("buffers", frames,
                "Five frames of text, each scrolled up by 16 from the one before, with three "
                "frame buffers.", fb_count=3, close_rows=0x40)


def case_small(variant=0):
    rng = np.random.default_rng(97 + 1000 * variant)
    tiles = []
    while len(tiles) < 15:
        tile = noise_tile(rng, 16, 16)
        if is_anchor_tile(tile):
            tiles.append(tile)
    a, b, c, d, e, f, g, h, i, j, k, l, m, n, o = tiles
    sequence = [(a, b), (b, a), (c, d), (e, f), (g, h), (b, i), (i, b), (j, k), (l, m),
                (n, o), (a, b), (b, a), (k, j), (j, k)]
    frames = [np.hstack(pair) for pair in sequence]
    source, destination, figures = crowd_frames(rng)
    frames += [source, destination]
    frames += lone_mark_frames()
    frames += wide_frames(np.random.default_rng(193 + 1000 * variant))
    frames += scrub_lag_frames(np.random.default_rng(197 + 1000 * variant))
    frames += queue_frames(np.random.default_rng(199 + 1000 * variant))
    case = Case("small", frames,
                "Fourteen 32 x 16 frames of two anchor tiles each; tiles swap places in frames 1, "
                "6, 11 and 13, and frames 5 and 10 repeat tiles of frames four and five frames "
                "earlier, which only aliasing would find. Frames 14 and 15 are "
                f"{CROWD_WIDTH} x {CROWD_HEIGHT} with CLOSE_ROWS {CROWD_CLOSE_ROWS} and JOIN_GAP "
                f"{CROWD_JOIN_GAP}: {figures}. Frames 16 and 17 are {LONE_WIDTH} x {LONE_HEIGHT} "
                f"with CLOSE_ROWS {LONE_CLOSE_ROWS} and JOIN_GAP {LONE_JOIN_GAP}: one pixel on a "
                "background of digest 0 moved by "
                f"{LONE_DESTINATION[0] - LONE_SOURCE[0], LONE_DESTINATION[1] - LONE_SOURCE[1]}, "
                "whose last lookup is the last request of its frame. Frames 18 and 19 are "
                f"{WIDE_WIDTH} x {WIDE_HEIGHT}: six tiles of partition 0, the fifth right of "
                "x = 1024 and the sixth a row below, and two tiles moved together across "
                f"x = 1024 by (501, 16). Frame 20 is {LAG_WIDTH} x {LAG_HEIGHT} of tiles that all "
                f"go to bank 0 of partition {LAG_PARTITION}, and frames 21 to 23 are "
                f"{LAG_SMALL[0]} x {LAG_SMALL[1]}: a blank one, then three tiles of bank 1 of "
                f"that partition that move in the last. Frames 24 to {23 + QUEUE_FRAMES} repeat "
                "two grey pixels on the background of digest 0, which give bank 1 of partition 0 "
                "two lookups on lane 1 in each frame, and the last two frames move three tiles "
                "of that bank.",
                unchecked={"STALL_CYCLES"},
                changes=[(14, CROWD_WIDTH, CROWD_HEIGHT, CROWD_CLOSE_ROWS, CROWD_JOIN_GAP),
                         (16, LONE_WIDTH, LONE_HEIGHT, LONE_CLOSE_ROWS, LONE_JOIN_GAP),
                         (18, WIDE_WIDTH, WIDE_HEIGHT, WIDE_CLOSE_ROWS, WIDE_JOIN_GAP),
                         (20, LAG_WIDTH, LAG_HEIGHT, CROWD_CLOSE_ROWS, CROWD_JOIN_GAP),
                         (21, LAG_SMALL[0], LAG_SMALL[1], CROWD_CLOSE_ROWS, CROWD_JOIN_GAP)])
    case.prompt = (17, PROMPT_ROWS)
    case.what_if = _small_what_if
    case.corners = small_corners
    return case


# A lone pixel on a background of digest 0. Every window without the pixel is
# flat, and the window with the pixel in its top-left corner is the last one
# that holds it, so its lookup is the frame's last request and its candidate
# reaches a tracker with no record open. The other seven windows of its hash
# class hit the same tile, and CLOSE_ROWS is small enough that their records
# have left before it arrives.
#
# That window rotates the digest by 45 (2r + i with r = i = 15), so its hash
# is the digest in W[20:13], and the new anchor test needs the digest below
# 0x40. Grey 242 has digest 0x35 (W = 0x0006A000), whose W[13] = 1 puts the
# window in bank 4, partition 2. Release 1.1's white mark (digest 0xDC) is
# no anchor under the new fields.
LONE_WIDTH = 64
LONE_HEIGHT = 256
LONE_CLOSE_ROWS = 4
LONE_JOIN_GAP = 0
LONE_BACKGROUND = rgb(0x52, 0, 0)
LONE_MARK = rgb(242, 242, 242)
LONE_PARTITION = 2
LONE_SOURCE = (16, 64)
LONE_DESTINATION = (37, 101)

# Rows past a record's merge close (CLOSE_ROWS + 32 below its bottom row)
# by which the record must have been sent, in the frames that the case names
PROMPT_ROWS = 96


def lone_mark_frames():
    frames = []
    for x, y in (LONE_SOURCE, LONE_DESTINATION):
        image = canvas(LONE_WIDTH, LONE_HEIGHT, LONE_BACKGROUND)
        image[y, x] = LONE_MARK
        frames.append(image)
    if mwd.pixel_digest(LONE_BACKGROUND) != 0:
        raise RuntimeError("the lone mark's background has a digest")
    return frames


def lone_mark_corners(source, destination, result):
    """The lone mark inserts in frame 16, and its last lookup forms its record in frame 17."""
    x, y = LONE_SOURCE
    inserted = window_at(source, x + 15, y + 15)
    reach(inserted["anchor"] and (x + 15) % 16 == 15 and (y + 15) % 16 == 15,
          f"lone mark: the window of frame 16 with the mark in its top-left corner is no anchor "
          f"(W = {inserted['hash']:08X})")
    x, y = LONE_DESTINATION
    last = window_at(destination, x + 15, y + 15)
    reach(last["anchor"] and last["partition"] == LONE_PARTITION,
          f"lone mark: the last window of frame 17 is no anchor of partition {LONE_PARTITION} "
          f"(W = {last['hash']:08X}, anchor {last['anchor']}, partition {last['partition']})")
    requests = result.requests
    order = list(zip(requests["y"].tolist(), requests["x"].tolist()))
    reach(order and max(order) == (y + 15, x + 15) and (x + 15) % 16 != 15,
          "lone mark: its lookup is not the last request of frame 17, or it inserts")
    move = (LONE_DESTINATION[0] - LONE_SOURCE[0], LONE_DESTINATION[1] - LONE_SOURCE[1])
    found = [box for _, box in result.candidates
             if (box.x1, box.y1) == (x + 15, y + 15) and (box.dx, box.dy) == move]
    earlier = [box for partition, box in result.candidates
               if partition == LONE_PARTITION and box.y1 < y + 15]
    reach(found and all(box.y1 + LONE_CLOSE_ROWS < y + 15 for box in earlier),
          "lone mark: its last lookup gives no candidate, or a record of its partition is "
          "still open when the candidate arrives")
    reach(any((box.dx, box.dy) == move and (box.x0, box.y0) == LONE_DESTINATION
              for box in result.sent),
          f"lone mark: its record of {move} is not sent in frame 17")
    # an insert on lane 1 found by a lookup on lane 0: the window is on the
    # grid at an odd x, and the move is odd
    reach(found and (x + 15) % 2 == 0 and (x + 15 - move[0]) % 2 == 1,
          "lone mark: its hit does not cross the lanes")


# Six anchor tiles of partition 0 in a frame wider than 1024: five records
# open, the fifth in the cell right of x = 1024, and a sixth candidate left of
# it a row later, while all are still open. Two tiles of partition 1 move
# together across x = 1024 by (501, 16). Their record is cut at x = 1024, so
# its source starts in lane 3 of a beat and its destination in lane 0, and
# its rows are longer than one compare group. Every record whose box the
# grid does not cut has its source on the 16-pixel grid.
WIDE_WIDTH = 1056
WIDE_HEIGHT = 32
WIDE_CLOSE_ROWS = 0x30
WIDE_JOIN_GAP = 0x20
WIDE_PLACES = [(0, (0, 0), (160, 16)), (0, (48, 0), (224, 16)), (0, (96, 0), (288, 16)),
               (0, (144, 0), (352, 16)), (0, (1024, 0), (416, 16)), (0, (16, 16), (480, 0)),
               (1, (1013, 16), (512, 0)), (1, (1029, 16), (528, 0))]


# Bank 0 of one partition fills about half its buckets in one frame. Two
# frames later its scrub pass must write each of those words back, so it
# ends some 250 cycles after the pass of bank 1, which holds none. The frames
# after the big one are small, so each end marker waits for its pass, and
# bank 1 passes its marker long before bank 0. The next frame's three hits
# in bank 1 then wait behind that marker, and its output buffer holds four
# entries when both markers leave.
LAG_PARTITION = 1
LAG_WIDTH = 512
LAG_HEIGHT = 176
LAG_SMALL = (48, 16)


def scrub_lag_frames(rng):
    filled = canvas(LAG_WIDTH, LAG_HEIGHT, CROWD_BACKGROUND)
    for y in range(0, LAG_HEIGHT, 16):
        for x in range(0, LAG_WIDTH, 16):
            filled[y:y + 16, x:x + 16] = crowd_tile(rng, LAG_PARTITION, 2 * LAG_PARTITION)
    blank = canvas(LAG_SMALL[0], LAG_SMALL[1], CROWD_BACKGROUND)
    tiles = [crowd_tile(rng, LAG_PARTITION, 2 * LAG_PARTITION + 1) for _ in range(3)]
    return [filled, blank, np.hstack(tiles), np.hstack(tiles[1:] + tiles[:1])]


# The big frame must leave bank 0 of the partition at least this many entries
# of its generation, and bank 1 none
LAG_ENTRIES = 300


def scrub_lag_corners(frames, first, settings):
    lag_bank = 2 * LAG_PARTITION
    filled = frames[first]
    hashes = mwd.FrameHashes(filled)
    banks = [window_at(filled, x + 15, y + 15, hashes)
             for y in range(0, LAG_HEIGHT, 16) for x in range(0, LAG_WIDTH, 16)]
    outside = sum(1 for window in banks if not window["anchor"] or window["bank"] != lag_bank)
    reach(not outside, f"scrub lag: {outside} of {len(banks)} tiles of frame {first} are no "
                       f"anchor of bank {lag_bank}")

    model = mwd.Model()
    model.run(frames[:first + 1], settings[:first + 1])
    table = model.table
    generation = first % 4
    held = ((table.tx != mwd.EMPTY) & (table.gen == generation)).sum(axis=(1, 2))
    reach(held[lag_bank] >= LAG_ENTRIES and held[lag_bank + 1] == 0,
          f"scrub lag: frame {first} leaves {held[lag_bank]} entries in bank {lag_bank} and "
          f"{held[lag_bank + 1]} in bank {lag_bank + 1}")

    last = model.run(frames[first + 1:first + 4], settings[first + 1:first + 4])[-1]
    moved = [bank for bank in last.candidate_banks if bank == lag_bank + 1]
    reach(len(moved) == 3 and last.sent,
          f"scrub lag: the last frame gives {len(moved)} candidates in bank {lag_bank + 1} "
          f"and {len(last.sent)} records")


# Small frames that each give bank 1 of partition 0 exactly two lookups, both
# on lane 1, besides the end marker. A window that holds one pixel on the
# background of digest 0 hashes to the pixel's digest rotated by 2r + i. With
# the bank folded from W[2:0] and W[13:11], rotations 0 and 11 of one digest
# always share a bank, so each grey is placed where exactly one of its
# windows reaches that bank, at an odd x. The scrub pass is longer than each
# frame, so every request waits in the queue, whose ring of 16 places moves
# on by three places a frame. Three and 16 share no factor, so after the
# first 16 pushes every place in turn takes a lane-1 lookup where an end
# marker stood 16 pushes before, whatever place the run starts from. A place
# that misses that push sends the old marker again, and the bank's markers
# stay one ahead, so the candidates of the last frame, three tiles moved in
# that bank, never leave it.
QUEUE_FRAMES = 22
QUEUE_BANK = 1
QUEUE_MARKS = [(13, 1), (29, 1)]
QUEUE_RING = 16


def queue_greys():
    greys = []
    for x, y in QUEUE_MARKS:
        for level in range(256):
            colour = rgb(level, level, level)
            if colour in greys:
                continue
            image = canvas(LAG_SMALL[0], LAG_SMALL[1], LONE_BACKGROUND)
            image[y, x] = colour
            requests = mwd.FrameHashes(image).requests()
            chosen = requests["x"][requests["bank"] == QUEUE_BANK]
            if len(chosen) == 1 and chosen[0] % 2 == 1:
                greys.append(colour)
                break
        else:
            raise RuntimeError(f"no grey at {x, y} reaches the queue's bank alone")
    return greys


def queue_frames(rng):
    image = canvas(LAG_SMALL[0], LAG_SMALL[1], LONE_BACKGROUND)
    for (x, y), grey in zip(QUEUE_MARKS, queue_greys()):
        image[y, x] = grey
    tiles = [crowd_tile(rng, 0, QUEUE_BANK) for _ in range(3)]
    return [image] * QUEUE_FRAMES + [np.hstack(tiles), np.hstack(tiles[1:] + tiles[:1])]


def queue_corners(results, first):
    """Two lane-1 lookups a frame in the queue's bank, all waiting, and a ring that wraps."""
    frames = results[first:first + QUEUE_FRAMES]
    lanes = []
    for result in frames:
        requests = result.requests
        chosen = requests["bank"] == QUEUE_BANK
        lanes.append(sorted((requests["x"][chosen] % 2).tolist()))
    reach(all(lane == [1, 1] for lane in lanes),
          f"queue: the queue's bank does not get exactly two lane-1 lookups in every grey frame "
          f"(lanes of the first frames: {lanes[:3]})")

    starts, _, _, _ = mwd.bank_schedule(results)
    beginnings = mwd.frame_starts(results)
    waiting = True
    for index, result in enumerate(frames, start=first):
        requests = result.requests
        chosen = np.nonzero(requests["bank"] == QUEUE_BANK)[0]
        arrival = (beginnings[index] + requests["y"][chosen] * (result.width // 2)
                   + requests["x"][chosen] // 2 + mwd.SRAM_SAMPLE_CYCLE)
        waiting &= bool(len(chosen)) and bool((starts[index][chosen] > arrival).all())
    reach(waiting, "queue: some request of the queue's bank does not wait in its queue")

    pushes = []
    for lane in lanes:
        pushes += ["lookup"] * len(lane) + ["marker"]
    places = {place % QUEUE_RING for place in range(QUEUE_RING, len(pushes))
              if pushes[place] == "lookup" and pushes[place - QUEUE_RING] == "marker"}
    reach(len(places) == QUEUE_RING,
          f"queue: the ring does not wrap, only {len(places)} of {QUEUE_RING} places take a "
          f"lookup where an end marker stood {QUEUE_RING} pushes before")

    last = results[first + QUEUE_FRAMES + 1]
    moved = [bank for bank in last.candidate_banks if bank == QUEUE_BANK]
    reach(len(moved) == 3 and last.sent,
          f"queue: the last frame's three tiles give {len(moved)} candidates in the queue's bank "
          f"and {len(last.sent)} records")


def wide_frames(rng):
    source = canvas(WIDE_WIDTH, WIDE_HEIGHT, CROWD_BACKGROUND)
    destination = canvas(WIDE_WIDTH, WIDE_HEIGHT, CROWD_BACKGROUND)
    for partition, (x, y), (source_x, source_y) in WIDE_PLACES:
        tile = crowd_tile(rng, partition)
        destination[y:y + 16, x:x + 16] = tile
        source[source_y:source_y + 16, source_x:source_x + 16] = tile
    return [source, destination]


def wide_corners(destination, result):
    hashes = mwd.FrameHashes(destination)
    for partition, (x, y), _ in WIDE_PLACES:
        window = window_at(destination, x + 15, y + 15, hashes)
        reach(window["anchor"] and window["partition"] == partition,
              f"x = 1024: the tile at {x, y} is no anchor of partition {partition} "
              f"(W = {window['hash']:08X})")

    own = [(partition, box) for partition, box in result.candidates if partition == 0]
    _, figures = mwd.cluster_raster(own, result.height, result.close_rows, result.join_gap)
    reach(figures["most_open_records"] >= 6 and any(box.x0 >= mwd.CELL for _, box in own),
          f"x = 1024: partition 0 holds {figures['most_open_records']} open records at most, "
          f"not six with one right of x = 1024")

    # both tiles of the move join in one record, cut at x = 1024
    split = [box for box in result.sent if (box.dx, box.dy) == (501, 16)]
    reach(len(split) == 1 and split[0].x0 == mwd.CELL and (split[0].x0 - split[0].dx) % 4 == 3
          and split[0].x1 == WIDE_PLACES[-1][1][0] + 15,
          f"x = 1024: the move by (501, 16) is not sent as one record cut at x = 1024 with its "
          f"source in lane 3 ({split})")


# Crowd frames: single anchor tiles, each moved by a displacement of its own
# unless it belongs to a group, and placed so that every tracker holds many
# records at once. A tile's partition is W[2:1] of its hash, so it can be
# chosen. Destinations are on the 16-pixel grid, so every source is a tile.
CROWD_WIDTH = 192
CROWD_HEIGHT = 1152
CROWD_CLOSE_ROWS = 0x38
CROWD_JOIN_GAP = 0x10
CROWD_BACKGROUND = rgb(92, 96, 104)

# (partition, x, y, group); a group moves as one, every other tile alone, and
# a partition of None takes the next tile of a pair that shares one bucket.
# The tiles of row 0 all go to bank 6, so that their requests follow each other
# through one queue.
QUEUED_ROW = 0
QUEUED_BANK = 6
CROWD_LAYOUT = (
    # looked up while every bank still scrubs, so their requests wait in a queue
    [(3, 16 * column, 0, None) for column in range(0, 12, 2)]
    # seven partition 2 records and five partition 3 records open
    + [(2, 16 * column, 64, None) for column in range(7)]
    + [(3, 16 * column, 64, None) for column in range(7, 12)]
    # partition 2 reaches 12 open records, and the 13th grows to the right and then
    # down and to the left; partition 3 opens its 7th, and partition 0 its first two
    + [(2, 16 * column, 80, None) for column in range(5)]
    + [(2, 96, 80, "wide"), (2, 112, 80, "wide"), (3, 128, 80, None), (3, 144, 80, "reach"),
       (0, 160, 80, None), (0, 176, 80, None)]
    # a motion split over partitions 1 and 3, partition 3's 10th record growing to
    # the right, and the third partition 0 record
    + [(1, 0, 96, "split"), (3, 16, 96, "split"), (3, 32, 96, None), (3, 48, 96, "right"),
       (3, 64, 96, "right"), (2, 80, 96, "wide"), (0, 176, 96, "tall")]
    # two tiles JOIN_GAP apart, the first of a pair of tiles in one bucket,
    # partition 2's 14th record growing to the right and its 15th, and the
    # partition 0 record growing down
    + [(1, 0, 112, "gap"), (1, 32, 112, "gap"), (None, 64, 112, None),
       (2, 112, 112, "fourteenth"), (2, 128, 112, "fourteenth"), (2, 160, 112, None),
       (0, 176, 112, "tall")]
    # the bucket pair's second tile, partition 2's 14th record growing down and to
    # the left, and a tile more than JOIN_GAP below the partition 3 group's first
    + [(None, 0, 128, None), (2, 96, 128, "fourteenth"), (3, 144, 128, "reach")]
    # another split motion, partition 1's part in its 7th record, which no tile
    # above has used, followed by rows with no request at all
    + [(1, 16 * column, 320, None) for column in range(6)]
    + [(3, 96, 320, "late"), (1, 112, 320, "late")]
    # partitions 0 and 1 fill all 15 records
    + [(partition, 16 * column, 576 + 16 * row, None)
       for row in range(3) for column, partition in enumerate([0] * 6 + [1] * 6)
       if row < 2 or column % 6 < 3]
    # five partition 0 records open just above y = 1024, then one below it
    + [(0, 16 * column, 992, None) for column in range(5)]
    + [(0, 0, 1024, None)]
    # records in the lower cell, passed by the raster before the frame ends
    + [(partition, 16 * column, 1040 + 16 * row, None)
       for row in range(5) for partition, column in ((row % 4, 4), ((row + 2) % 4, 9))]
)


def crowd_tile(rng, partition, bank=None):
    while True:
        tile = noise_tile(rng, 16, 16)
        window = window_at(tile, 15, 15)
        if window["anchor"] and window["partition"] == partition and bank in (None, window["bank"]):
            return tile


def crowd_frames(rng):
    """The source and destination frames of the crowd, and a summary of its groups."""
    destination = canvas(CROWD_WIDTH, CROWD_HEIGHT, CROWD_BACKGROUND)
    moves = {}
    shared = _colliding_tiles(rng, count=2, even_bank=True)
    for partition, x, y, group in CROWD_LAYOUT:
        if partition is None:
            tile = shared.pop(0)
        else:
            tile = crowd_tile(rng, partition, QUEUED_BANK if y == QUEUED_ROW else None)
        destination[y:y + 16, x:x + 16] = tile
        key = group if group is not None else (x, y)
        x0, y0, x1, y1 = moves.get(key, (x, y, x + 16, y + 16))
        moves[key] = (min(x0, x), min(y0, y), max(x1, x + 16), max(y1, y + 16))

    # every moving block comes from a place of its own in rows 256 to 895
    source = canvas(CROWD_WIDTH, CROWD_HEIGHT, CROWD_BACKGROUND)
    place_x, place_y, row_height = 0, 256, 0
    displacements = {(0, 0)}
    for x0, y0, x1, y1 in moves.values():
        width, height = x1 - x0, y1 - y0
        while True:
            if place_x + width > CROWD_WIDTH:
                place_x, place_y, row_height = 0, place_y + row_height + 16, 0
            if place_y + height > 896:
                raise RuntimeError("crowd sources do not fit")
            if (x0 - place_x, y0 - place_y) not in displacements:
                break
            place_x += 16
        source[place_y:place_y + height, place_x:place_x + width] = destination[y0:y1, x0:x1]
        displacements.add((x0 - place_x, y0 - place_y))
        place_x += width + 16
        row_height = max(row_height, height)
    groups = sum(1 for key in moves if isinstance(key, str))
    return source, destination, (f"{len(CROWD_LAYOUT)} tiles in {len(moves)} motions, "
                                 f"{groups} of them groups of tiles, in bands at rows 0, 64, 320, "
                                 f"576, 992 and 1040")


def crowd_corners(destination, result):
    hashes = mwd.FrameHashes(destination)
    shared = []
    wrong = []
    for partition, x, y, _ in CROWD_LAYOUT:
        window = window_at(destination, x + 15, y + 15, hashes)
        if partition is None:
            shared.append(window)
            continue
        bank = QUEUED_BANK if y == QUEUED_ROW else None
        if not window["anchor"] or window["partition"] != partition or bank not in (None, window["bank"]):
            wrong.append((x, y))
    reach(not wrong, f"crowd: tiles at {wrong} are not anchors of their partition and bank")
    reach(len(shared) == 2 and all(window["anchor"] for window in shared)
          and shared[0]["bank"] == shared[1]["bank"] and shared[0]["bank"] % 2 == 0
          and shared[0]["bucket"] == shared[1]["bucket"] and shared[0]["tag"] != shared[1]["tag"],
          "crowd: the colliding tiles do not share one bucket of an even bank")

    for partition in (0, 1):
        own = [(p, box) for p, box in result.candidates if p == partition]
        _, figures = mwd.cluster_raster(own, result.height, result.close_rows, result.join_gap)
        reach(figures["most_open_records"] == mwd.RECORDS,
              f"crowd: partition {partition} opens {figures['most_open_records']} records at "
              f"most, not all {mwd.RECORDS}")


def small_corners(case, report):
    results = report["results"]
    settings = case.settings()
    for index in range(14):
        tiles = [window_at(case.frames[index], x, 15)["anchor"] for x in (15, 31)]
        reach(all(tiles), f"tile frames: frame {index} holds a tile that is no anchor")
    for index in (1, 6, 11, 13):
        reach(len(results[index].sent) == 2, f"tile frames: frame {index} sends "
                                             f"{len(results[index].sent)} records, not 2")
    crowd_corners(case.frames[15], results[15])
    lone_mark_corners(case.frames[16], case.frames[17], results[17])
    wide_corners(case.frames[19], results[19])
    scrub_lag_corners(case.frames, 20, settings)
    queue_corners(results, 24)


def _small_what_if(case):
    model = mwd.Model(case.close_rows, case.join_gap, scrub=False)
    results = model.run(case.frames)
    return (f"without the scrub: records sent per frame "
            f"{[len(r.sent) for r in results]}, rejected {[len(r.rejected) for r in results]}")


# Frames that repeat the one before may overwrite a buffer still read, so four
# of them can be in flight at once.
STILL_FRAMES = 6


def case_backpressure(variant=0):
    width, height = 128, 96
    rng = np.random.default_rng(101 + 1000 * variant)
    sprites = [noise_tile(rng, 28, 28, [rgb(230, 230, 230), rgb(30, 30, 30),
                                        rgb(200, 50, 50), rgb(50, 50, 200)]) for _ in range(6)]
    moves = rng.integers(0, 12, size=(6, 6, 2))
    frames = []
    for frame in range(6):
        image = canvas(width, height, rgb(90, 120, 90))
        for index, sprite in enumerate(sprites):
            x = 42 * (index % 3) + int(moves[frame, index, 0])
            y = 48 * (index // 3) + int(moves[frame, index, 1]) + 4
            image[y:y + 28, x:x + 28] = sprite
        frames.append(image)
    frames += [frames[-1]] * STILL_FRAMES
    return Case("backpressure", frames,
                "Six textured 28 x 28 sprites on a flat background, each moved every frame, "
                f"then {STILL_FRAMES} repeats of the last frame, which fill the four frame "
                "contexts while the record sink is held.",
                fb_count=4, mode=2, close_rows=0x40,
                unchecked={"RECORD_DROPS", "RECORDS_SENT", "RECORDS_REJECTED", "STALL_CYCLES"},
                assumptions=["rec_tready and the memory stall, so record drops, records sent "
                             "and rejects depend on timing; records are not compared."])


def case_reset_core(variant=0):
    width, height = 128, 64
    rng = np.random.default_rng(113 + 1000 * variant)
    window = _titled_window(rng, 56, 40, 117)
    frames = []
    for x, y in ((20, 12), (33, 19), (20, 12)):
        image = canvas(width, height, DESKTOP)
        image[y:y + 40, x:x + 56] = window
        frames.append(image)
    return Case("reset_core", frames,
                "A 56 x 40 window moved by (13, 7) and back: the frames streamed after the "
                "last rst_n. The third frame finds the second frame's entries, which the "
                "table held before the reset too.", close_rows=0x40,
                unchecked={"DROPPED_BEATS", "STALL_CYCLES"},
                assumptions=["The counters are those of the clean frames after the last "
                             "rst_n, streamed as frames 0 to 2."])


def case_reset_ctl(variant=0):
    width, height = 128, 64
    page = anchored_page(TextSource(seed=127 + 1000 * variant), 5, 16, PAPER)
    frames = []
    for first in (0, 1, 1):
        image = canvas(width, height, PAPER)
        render_page(image, 0, 0, page, first, 4, PAPER)
        frames.append(image)
    return Case("reset_ctl", frames,
                "Text scrolled up by 16 in frame 1; frame 2 repeats frame 1, so it sends no "
                "record whether it is ignored or, after the registers are written again, "
                "numbered.", mode=2, close_rows=0x40,
                unchecked={"FRAMES", "DROPPED_BEATS", "RECORDS_REJECTED"},
                assumptions=["expect.hex holds frames 0 and 1 as streamed around rst_ctl_n "
                             "and frame 2 as if it were numbered."])


class Streamed:
    """One frame as the bench streams it, and what the block makes of it."""

    def __init__(self, frame, fault=None, row=None, beat=None, width=None):
        self.frame = frame
        self.fault = fault
        self.row = row
        self.beat = beat
        self.numbered = fault not in ("no start", "size")
        self.error = fault not in (None, "no start")
        self.cut = None
        if fault in ("start", "short", "long"):
            self.cut = mwd.framing_cut(width, fault, row, beat)

    def __repr__(self):
        if self.fault is None:
            return f"{self.frame}"
        if self.fault == "no start":
            return f"{self.frame} (no start of frame)"
        if self.fault == "size":
            return f"{self.frame} (out-of-range size)"
        where = {"start": f"start of frame at beat {self.beat} of row",
                 "short": f"short line at beat {self.beat} of row",
                 "long": "long line at row"}[self.fault]
        return f"{self.frame} ({where} {self.row}, {self.cut[1]} pixels of it taken)"


def framing_stream(width, height, count):
    """The framing case in the order of the bench's task run_framing.

    The bench counts its jobs through the case's frames, and its faults and
    rows follow from the frame size. Stray beats between frames touch no
    frame and are left out.
    """
    half = width // 2
    faults = [(None,), ("short", height // 2, half // 2), (None,), ("long", height - 3),
              (None,), ("no start",), ("start", height // 3, 3), (None,), ("size",),
              (None,), (None,)]
    stream = []
    for index, (fault, *place) in enumerate(faults):
        row, beat = (place + [None, None])[:2]
        stream.append(Streamed(index % count, fault, row, beat, width))
    return stream


# The moved tile of the framing case: on the grid in frame 2, and in frame 3
# at the window that ends on the last pixel taken before the long line's
# dropped beat
FRAMING_SOURCE = (16, 0)
FRAMING_FROM, FRAMING_TO = 2, 3


def framing_target(case):
    """(x, y) of the window in frame 3 that ends on the long line's last taken pixel."""
    item = next(item for item in case.stream if item.frame == FRAMING_TO and item.cut)
    row, taken = item.cut
    return taken - 1, row


def case_framing(variant=0):
    width, height = 64, 32
    rng = np.random.default_rng(131 + 1000 * variant)
    frames = [noise_tile(rng, width, height) for _ in range(6)]
    tile = noise_tile(rng, 16, 16)
    while not is_anchor_tile(tile):
        tile = noise_tile(rng, 16, 16)
    case = Case("framing", frames, "", mode=2,
                unchecked={"FRAMES", "DROPPED_BEATS", "STALL_CYCLES"})
    case.stream = framing_stream(width, height, len(frames))
    x, y = framing_target(case)
    source_x, source_y = FRAMING_SOURCE
    case.frames[FRAMING_FROM][source_y:source_y + 16, source_x:source_x + 16] = tile
    case.frames[FRAMING_TO][y - 15:y + 1, x - 15:x + 1] = tile

    case.summary = (f"Six frames of random pixels. A 16 x 16 anchor tile on the grid of frame "
                    f"{FRAMING_FROM} at ({source_x}, {source_y}) moves in frame {FRAMING_TO} to "
                    f"the window that ends at ({x}, {y}), the last pixel taken before the long "
                    f"line's dropped beat, so that frame sends one verified record. No other "
                    f"window of one frame matches a tile of another.")
    case.assumptions = [
        "Streamed as frames " + ", ".join(map(repr, case.stream)) + ", with stray beats "
        "after the first frame.",
        "One short line, one long line, one early start of frame and one out-of-range size, "
        "each counting one framing error; a missing start of frame counts dropped beats only.",
        "The counters are the model's for the numbered frames in that order. A frame ended "
        "by an error makes requests for the windows whose pixels were all taken, and is "
        "then closed like a complete one."]
    case.no_expect = True
    case.corners = _framing_check
    case.what_if = _framing_what_if
    return case


def _framing_check(case, report):
    """Exactly one lookup matches an insert of another frame: the moved tile, left of the cut."""
    x, y = framing_target(case)
    source = (FRAMING_SOURCE[0] + 15, FRAMING_SOURCE[1] + 15)
    looked_up = []
    inserted = {}
    for index, frame in enumerate(case.frames):
        requests = mwd.FrameHashes(frame).requests()
        for place in zip(requests["x"].tolist(), requests["y"].tolist(), requests["bank"].tolist(),
                         requests["bucket"].tolist(), requests["tag"].tolist(),
                         requests["insert"].tolist()):
            key = place[2:5]
            looked_up.append((index, place[:2], key))
            if place[5]:
                inserted.setdefault(key, []).append((index, place[:2]))
    pairs = [(index, place, other, where) for index, place, key in looked_up
             for other, where in inserted.get(key, ()) if other != index]
    reach(pairs == [(FRAMING_TO, (x, y), FRAMING_FROM, source)],
          f"framing: the lookups that match an insert of another frame are {pairs}, not only "
          f"frame {FRAMING_TO} at ({x}, {y}) against frame {FRAMING_FROM} at {source}")
    buckets = {}
    for bank, bucket, tag in inserted:
        buckets.setdefault((bank, bucket), set()).add(tag)
    fullest = max(len(tags) for tags in buckets.values())
    reach(fullest <= 2, f"framing: a bucket receives {fullest} tags over all frames, so an "
                        f"insert could be dropped")

    taken = x + 1
    reach(taken % 8 and x // 8 == taken // 8,
          f"framing: the window at x = {x} does not end in the cut row's last, incomplete "
          f"8-pixel word")
    played = [item for item in case.stream if item.numbered]
    sent = [(played[result.number].frame, box.key()) for result in report["results"]
            for box in result.sent]
    rejected = sum(len(result.rejected) for result in report["results"])
    move = (x - source[0], y - source[1])
    wanted = [(FRAMING_TO, (x - 15, y - 15, x, y) + move)]
    reach(sent == wanted and rejected == 0,
          f"framing: the stream sends {sent} and rejects {rejected}, not one record {wanted}")
    errors = report["expected_counters"]["FRAMING_ERRORS"]
    reach(errors == 4, f"framing: {errors} framing errors, not one for each of the four faults")


def _framing_what_if(case):
    """Counters when the windows of the cut row's last, incomplete 8-pixel word are dropped."""
    frames, settings, cuts = case.played()
    whole_words = [cut if cut is None else (cut[0], cut[1] - cut[1] % 8) for cut in cuts]
    model = mwd.Model(case.close_rows, case.join_gap)
    model.run(frames, settings, whole_words)
    counters = model.counters
    return (f"with the windows of the cut row's last, incomplete 8-pixel word dropped, "
            f"RECORDS_SENT {counters['RECORDS_SENT']} and RECORDS_REJECTED "
            f"{counters['RECORDS_REJECTED']}")


def case_idle(variant=0):
    width, height = 128, 64
    page = TextSource(seed=137 + 1000 * variant).page(4, 15)
    image = canvas(width, height, PAPER)
    render_page(image, 4, 0, page, 0, 4, PAPER)
    return Case("idle", [image], "One frame of text, then 20,000 idle cycles.")


def case_fullscreen(variant=0):
    width, height = 1920, 1200
    page = TextSource(seed=149 + 1000 * variant, words=4000).page(76, 238)
    frames = []
    for first in (0, 1):
        image = canvas(width, height, PAPER)
        render_page(image, 4, 0, page, first, 75, PAPER)
        frames.append(image)
    return Case("fullscreen", frames, "A 1920 x 1200 screen of text scrolled up by one line.",
                close_rows=0x40, unchecked={"STALL_CYCLES"})


# Full-width frame pairs of text below a uniform area, whose edge rows see
# texture in their bottom rows only, and of periodic content. The second
# frame of each is the first scrolled up by SCROLL_ROWS.
FULL_WIDTH = 1920
SCROLL_ROWS = 4
TEXT_HEIGHT = 96
TEXT_TOP = 48
PERIODIC_HEIGHT = 48
# White and black stripes under a blue rule hash to 0x55555555 and
# 0xAAAAAAAA, alternating along the row, so equal-hash suppression never
# applies to them. Other colours can give 0 or 0xFFFFFFFF instead.
STRIPE_COLOURS = (rgb(255, 255, 255), rgb(0, 0, 0))
RULE_COLOUR = rgb(70, 100, 180)
STRIPE_HASHES = {0x55555555, 0xAAAAAAAA}
RULE_PERIOD = 8
DOT_PITCH = 8

# Busiest bank of a frame against the mean of the eight, at most
BANK_SHARE_LIMIT = 1.5


def scrolled_pair(draw, height):
    """Two frames: rows 0 to height - 1 of a taller drawing, then rows from SCROLL_ROWS."""
    tall = draw(height + SCROLL_ROWS)
    return [tall[:height], tall[SCROLL_ROWS:SCROLL_ROWS + height]]


def case_wide_text(variant=0):
    page = TextSource(seed=151 + 1000 * variant, words=4000).page(4, 238, blank_share=0)

    def draw(height):
        lines = (height - TEXT_TOP + 15) // 16
        image = canvas(FULL_WIDTH, TEXT_TOP + 16 * lines, PAPER)
        render_page(image, 4, TEXT_TOP, page, 0, lines, PAPER)
        return image[:height]

    case = Case("wide_text", scrolled_pair(draw, TEXT_HEIGHT),
                f"A {FULL_WIDTH} x {TEXT_HEIGHT} screen, uniform above row {TEXT_TOP} and three "
                f"lines of text below, scrolled up by {SCROLL_ROWS} rows in the second frame.",
                close_rows=0x40, mode=2,
                unchecked={"RECORD_DROPS", "RECORDS_SENT", "RECORDS_REJECTED"},
                assumptions=["The verify queue cannot take every record of a full-width "
                             "scroll, so records drop there and are not compared. The case "
                             "is for the load of the banks."])
    case.corners = _full_width_corners
    return case


def case_wide_stripes(variant=0):
    def draw(height):
        image = canvas(FULL_WIDTH, height, STRIPE_COLOURS[0])
        image[:, 1::2] = STRIPE_COLOURS[1]
        image[RULE_PERIOD - 1::RULE_PERIOD, :] = RULE_COLOUR
        return image

    case = Case("wide_stripes", scrolled_pair(draw, PERIODIC_HEIGHT),
                f"Vertical stripes of period 2 with a rule every {RULE_PERIOD} rows, "
                f"{FULL_WIDTH} x {PERIODIC_HEIGHT}, scrolled up by {SCROLL_ROWS} rows in the "
                "second frame. Every window that is not flat hashes to 55555555 or AAAAAAAA, "
                "and none is an anchor.", close_rows=0x40)
    case.corners = _stripes_corners
    return case


def _stripes_corners(case, report):
    for index, frame in enumerate(case.frames):
        hashes = mwd.FrameHashes(frame)
        textured = hashes.exists & ~hashes.flat
        values = set(np.unique(hashes.windows[textured]).tolist())
        reach(values == STRIPE_HASHES,
              f"wide_stripes: frame {index} hashes to {sorted(f'{v:08X}' for v in values)[:4]}, "
              "not 55555555 and AAAAAAAA alone")
        reach(not hashes.anchor.any(), f"wide_stripes: frame {index} holds "
                                       f"{int(hashes.anchor.sum())} anchors")
    _full_width_corners(case, report)


def case_wide_dots(variant=0):
    def draw(height):
        image = canvas(FULL_WIDTH, height, rgb(255, 255, 255))
        image[::DOT_PITCH, ::DOT_PITCH] = 0
        return image

    case = Case("wide_dots", scrolled_pair(draw, PERIODIC_HEIGHT),
                f"A black dot every {DOT_PITCH} pixels on white, {FULL_WIDTH} x "
                f"{PERIODIC_HEIGHT}, scrolled up by {SCROLL_ROWS} rows in the second frame.",
                close_rows=0x40)
    case.corners = _full_width_corners
    return case


def _full_width_corners(case, report):
    analysis = report["analysis"]
    reach(analysis["stall_estimate"] == 0,
          f"{case.name}: the stall estimate is {analysis['stall_estimate']} cycles, not 0")
    reach(analysis["bank_waiting_most"] <= STALL_FREE_WAITING,
          f"{case.name}: a bank queue holds {analysis['bank_waiting_most']} waiting requests, "
          f"more than the {STALL_FREE_WAITING} that STALL_CYCLES = 0 allows")
    if case.name != "wide_text":
        return
    for result in report["results"]:
        counts = np.bincount(result.requests["bank"], minlength=8)
        reach(counts.max() <= BANK_SHARE_LIMIT * counts.mean(),
              f"{case.name}: frame {result.number} sends {counts.max()} of {counts.sum()} "
              f"lookups to bank {counts.argmax()}, more than {BANK_SHARE_LIMIT} times the mean")


CI_CASES = {
    "workload": case_workload,
    "reset_core": case_reset_core,
    "reset_ctl": case_reset_ctl,
    "framing": case_framing,
    "backpressure": case_backpressure,
    "drag": case_drag,
    "repeat": case_repeat,
    "gradient": case_gradient,
    "panes": case_panes,
    "buffers": case_buffers,
    "small": case_small,
    "idle": case_idle,
    "wide_text": case_wide_text,
    "wide_stripes": case_wide_stripes,
    "wide_dots": case_wide_dots,
}


def _repeat_goal(case, report):
    first, second = report["results"]
    return (first.figures["inserts_repeated"] >= 3 and report["counters"]["INSERT_DROPS"] >= 4
            and report["analysis"]["bank_waiting_most"] <= 6
            and any((box.dx, box.dy) == (24, 0) for box in second.sent))


def _panes_goal(case, report):
    sent = report["results"][1].sent
    scroll = [box for box in sent if (box.dx, box.dy) == (0, -16)]
    return (len(scroll) == 2 and sum(box.x1 < 88 for box in scroll) == 1
            and sum(box.x0 >= 168 for box in scroll) == 1
            and sum((box.dx, box.dy) == (11, 11) for box in sent) == 1
            and not any(84 <= box.x0 and box.x1 <= 171 for box in sent))


def _drag_goal(case, report):
    _, first, second = report["results"]
    return (any((box.dx, box.dy) == (37, 21) for box in first.sent)
            and any((box.dx, box.dy) == (-23, 11) for box in second.sent))


# Cases whose content seed is searched until every order gives the same records
SEARCHED = {
    "workload": None,
    "drag": _drag_goal,
    "repeat": _repeat_goal,
    "panes": _panes_goal,
    "buffers": None,
    "reset_core": None,
    "reset_ctl": None,
}
VARIANTS = 40

# The lanes are held when a queue has fewer than 8 free places. We claim no
# stall only with two places to spare, for the requests already on their way.
STALL_FREE_WAITING = mwd.READY_FREE_PLACES - 2


# Expected results

def predict(case, analysis_enabled=True):
    frames, settings, cuts = case.played()
    model = mwd.Model(case.close_rows, case.join_gap)
    results = model.run(frames, settings, cuts)
    counters = dict(model.counters)
    if case.stream is not None:
        counters["FRAMING_ERRORS"] += sum(item.error and not item.numbered
                                          for item in case.stream)
    report = {"results": results, "counters": counters}
    if analysis_enabled:
        analysis = mwd.analyse(frames, case.close_rows, case.join_gap,
                               model_results=results, settings=settings, cuts=cuts)
        report["analysis"] = analysis
    else:
        analysis = None

    mode = case.mode
    tolerance = 0
    if mode is None:
        mode = 0 if analysis is None or analysis["same_in_every_order"] else 1
    if mode == 1:
        tolerance = max(5, math.ceil(2 * analysis["coverage_error_percent"]))
        if tolerance > 50:
            mode, tolerance = 2, 0
    report["mode"] = mode
    report["tolerance"] = tolerance

    expected = dict(counters)
    expected["DROPPED_BEATS"] = 0
    expected["RECORD_DROPS"] = 0
    expected["MEMORY_ERRORS"] = 0
    expected["STALL_CYCLES"] = 0
    if analysis is not None:
        orders_agree = analysis["same_in_every_order"]
        for name, key in (("CANDIDATE_DROPS", "candidate_drops"),
                          ("MERGE_BYPASSES", "merge_bypasses")):
            if any(variant[key] != counters[name] for variant in analysis["variants"]):
                expected[name] = NOT_CHECKED
        if not orders_agree:
            expected["RECORDS_SENT"] = NOT_CHECKED
            expected["RECORDS_REJECTED"] = NOT_CHECKED
        if analysis["verify_queue_most"] > mwd.VERIFY_PLACES - mwd.FRAME_CONTEXTS:
            expected["RECORD_DROPS"] = NOT_CHECKED
        if analysis["bank_waiting_most"] > STALL_FREE_WAITING:
            expected["STALL_CYCLES"] = NOT_CHECKED
    expected.update(case.counter_notes)
    for name in case.unchecked:
        expected[name] = NOT_CHECKED
    report["expected_counters"] = expected
    return report


def write_case(case, directory, command, report):
    directory.mkdir(parents=True, exist_ok=True)
    header = f"// Generated by {command}; do not edit."
    height, width = case.frames[0].shape
    results = report["results"]

    words = []
    if not case.no_expect:
        for result in results:
            words += result.words()
    config = [width, height, len(case.frames), case.fb_count, case.close_rows, case.join_gap,
              len(words), report["mode"], report["tolerance"], len(case.frames)]
    config += mwd.change_words(case.changes)
    config.append(case.prompt[0] << 27 | case.prompt[1] if case.prompt else 0)
    names = ["WIDTH", "HEIGHT", "frames", "FB_COUNT", "CLOSE_ROWS", "JOIN_GAP",
             "expect.hex lines", "compare mode", "coverage tolerance, percent",
             "frames valid in memory"]
    names += [f"change {index}: {part}" for index in range(mwd.SETTING_CHANGES)
              for part in ("first frame and FRAME_SIZE", "TRACK")]
    names.append("prompt records: first frame and rows")
    lines = [header, f"// case {case.name}: {case.summary}"]
    for assumption in case.assumptions:
        lines.append(f"// {assumption}")
    lines += [f"{value:08X} // {name}" for value, name in zip(config, names)]
    (directory / "config.hex").write_text("\n".join(lines) + "\n")

    pixels = np.concatenate([frame.reshape(-1) for frame in case.frames])
    body = "\n".join(f"{value:06X}" for value in pixels.tolist())
    (directory / "frames.hex").write_text(header + "\n" + body + "\n")

    lines = [header]
    for result in results if words else ():
        for box in result.sent:
            lines.append(f"{box.record_word():016X} // frame {result.number}: src "
                         f"({box.x0 - box.dx}, {box.y0 - box.dy}) dst ({box.x0}, {box.y0}) "
                         f"{box.x1 - box.x0 + 1} x {box.y1 - box.y0 + 1}")
        lines.append(f"{result.end_word:016X} // frame {result.number}: end, "
                     f"{len(result.sent)} sent, {len(result.rejected)} rejected")
    (directory / "expect.hex").write_text("\n".join(lines) + "\n")

    expected = report["expected_counters"]
    lines = [header, "// FFFFFFFF: not checked"]
    lines += [f"{expected[name]:08X} // {name}" for name in mwd.COUNTER_NAMES]
    (directory / "counters.hex").write_text("\n".join(lines) + "\n")


def describe(case, report):
    results = report["results"]
    lines = [f"{case.name}: {len(case.frames)} frames of {case.frames[0].shape[1]} x "
             f"{case.frames[0].shape[0]}, compare mode {report['mode']}"
             + (f" (tolerance {report['tolerance']}%)" if report["mode"] == 1 else "")]
    played = [item for item in case.stream if item.numbered] if case.stream else None
    for result in results:
        figures = result.figures
        label = f"frame {result.number}"
        if played:
            label += f" (case frame {played[result.number].frame}"
            label += f", cut at {result.cut})" if result.cut else ")"
        lines.append(
            f"  {label}: lookups {figures['lookups']}, inserts "
            f"{figures['inserts']} (dropped {figures['insert_drops']}, made ambiguous "
            f"{figures['inserts_ambiguous']}, repeated {figures['inserts_repeated']}), "
            f"flat windows {figures['flat_windows']}, hits {figures['hits']} (ambiguous "
            f"{figures['ambiguous_hits']}, static {figures['static_hits']}), candidates "
            f"{figures['candidates']}, most open records {figures['most_open_records']}, "
            f"most merge slots {figures['most_merge_slots']}, sent {len(result.sent)}, "
            f"rejected {len(result.rejected)}, most per bank {figures['most_per_bank']}, "
            f"most per bucket {figures['most_per_bucket']}")
        for box in result.sent:
            lines.append(f"    sent {box}")
        for box in result.rejected:
            lines.append(f"    rejected {box}")
    analysis = report.get("analysis")
    if analysis is not None:
        lines.append(
            f"  orders agree: {analysis['same_in_every_order']}, coverage error "
            f"{analysis['coverage_error_percent']:.1f}%, bank queue most waiting "
            f"{analysis['bank_waiting_most']}, end-marker wait {analysis['marker_wait_most']}, "
            f"stall estimate {analysis['stall_estimate']} cycles, "
            f"verify queue most {analysis['verify_queue_most']}, same for RECORDS 8/24: "
            f"{analysis['same_for_records']}")
    expected = report["expected_counters"]
    lines.append("  counters: " + ", ".join(
        f"{name}={'-' if expected[name] == NOT_CHECKED else expected[name]}"
        for name in mwd.COUNTER_NAMES))
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the Ketch-MWD bench cases.")
    parser.add_argument("--out", type=Path, help="folder for the case folders "
                        "(tests/cases, or build/cases with --fullscreen)")
    parser.add_argument("--only", nargs="+", metavar="NAME", help="generate only these cases")
    parser.add_argument("--fullscreen", action="store_true",
                        help="generate the 1920 x 1200 case only")
    parser.add_argument("--quiet", action="store_true", help="print no predictions")
    parser.add_argument("--check-fields", choices=mwd.FIELD_SETS, default=mwd.FIELDS,
                        help="window fields of the model run that predicts and checks the "
                             "cases; content is always chosen with release 1.2's fields "
                             "(1.1 only to see the corner checks fail, with --out)")
    arguments = parser.parse_args(argv)
    if arguments.check_fields != mwd.FIELDS and not arguments.out:
        parser.error("--check-fields other than the release's needs --out")
    chosen_fields = mwd.FIELDS

    if arguments.fullscreen:
        builders = {"fullscreen": case_fullscreen}
        out = arguments.out or REPOSITORY.parent / "build" / "cases"
        command = "python3 model/gen_cases.py --fullscreen"
    else:
        builders = CI_CASES
        if arguments.only:
            unknown = set(arguments.only) - set(builders)
            if unknown:
                parser.error(f"unknown case {', '.join(sorted(unknown))}")
            builders = {name: builders[name] for name in arguments.only}
        out = arguments.out or REPOSITORY / "tests" / "cases"
        command = "python3 model/gen_cases.py"

    for name, builder in builders.items():
        goal = SEARCHED.get(name)
        for variant in range(VARIANTS if name in SEARCHED else 1):
            mwd.FIELDS = chosen_fields
            case = builder(variant)
            mwd.FIELDS = arguments.check_fields
            report = predict(case)
            if name not in SEARCHED:
                break
            if report["analysis"]["same_in_every_order"] and (goal is None or goal(case, report)):
                break
        else:
            raise RuntimeError(f"no content seed of case {name} meets its goal")
        report["variant"] = variant
        MISSED.clear()
        CHECKED.clear()
        if case.corners:
            case.corners(case, report)
        if MISSED:
            for corner in MISSED:
                print(f"MISSED {name}: {corner}", file=sys.stderr, flush=True)
            print(f"{name}: {len(MISSED)} corner(s) not reached with the {mwd.FIELDS} fields; "
                  f"no files written", file=sys.stderr, flush=True)
            return 1
        extra = case.what_if(case) if case.what_if else None
        write_case(case, out / name, command, report)
        if not arguments.quiet:
            print(describe(case, report), flush=True)
            print(f"  content variant {variant}" + (f"; {extra}" if extra else ""), flush=True)
            if CHECKED:
                print(f"  corners: all {len(CHECKED)} checks reached", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
