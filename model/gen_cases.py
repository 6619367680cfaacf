#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pkd_model as model

K = model.K_DEFAULT
STREAMS = {"map": 0, "coord": 1, "up": 2, "control": 3}

# figure marks on coordinate words, as the testbench reads them
IDLE_FIRST, IDLE_LAST, LOADED_FIRST, LOADED_LAST, LATENCY_CELL = 1, 2, 3, 4, 5
BURST_FIRST, BURST_LAST = 6, 7


class Tile:
    """One frame's 64 x 64 powers, with the cells the CFAR flags."""

    def __init__(self, rng, low=0x0100, high=0x0800):
        self.powers = [[rng.randint(low, high) for _ in range(model.BINS)] for _ in range(model.RANGES)]

    def set(self, r, c, power):
        self.powers[r][c % model.BINS] = power

    def peak(self, rng, r, c, power, spread=0x0400):
        # A cell above its whole window, with the neighbours drawn below it
        for dr in (-1, 0, 1):
            for dc in (-1, 0, 1):
                if dr or dc:
                    self.set(r + dr, c + dc, max(1, power - rng.randint(1, spread)))
        self.set(r, c, power)

    def words(self, buffer, cells=None):
        if cells is None:
            wanted = [(r, p) for r in range(model.RANGES) for p in range(model.PAIRS)]
        else:
            wanted = set()
            for r, c in cells:
                for row in (r - 1, r, r + 1):
                    if 0 <= row < model.RANGES:
                        for col in (c - 1, c, c + 1):
                            wanted.add((row, (col % model.BINS) // 2))
            wanted = sorted(wanted)
        return [(model.addr(buffer, r, p), (self.powers[r][2 * p + 1] << 16) | self.powers[r][2 * p])
                for r, p in wanted]


class Case:
    """A run's stimulus and expected lists, kept in step with the event-level model of the block."""

    def __init__(self, name, title, seed, revision="pkd"):
        self.name = name
        self.title = title
        self.rng = random.Random(seed)
        self.lines = []
        self.count = {"map": 0, "coord": 0, "up": 0}
        self.resets = 0
        self.block = model.Block(K, revision)
        self.pending_up = []
        self.unchecked = set()
        self.param("depth", K)
        self.param("seed", seed)

    # lines of the case file
    def param(self, name, value):
        self.lines.append(f"P {name} {value}")

    def setting(self, name, value):
        self.lines.append(f"S {name} {value}")

    def comment(self, text):
        self.lines.append(f"# {text}")

    def wait(self, stream, map=0, coord=0, up=0, out=0, resets=0, delay=0):
        self.lines.append(f"W {STREAMS[stream]} {map} {coord} {up} {out} {resets} {delay}")

    def tag(self, stream, mark):
        self.lines.append(f"T {STREAMS[stream]} {mark}")

    # stimulus, applied to the model in call order
    def map_write(self, address, data):
        self.lines.append(f"M {address:03x} {data:08x}")
        self.count["map"] += 1
        self.block.map_write(address, data)

    def write_tile(self, buffer, tile, cells=None, after_coord=None):
        if after_coord is not None:
            self.wait("map", coord=after_coord)
        for address, data in tile.words(buffer, cells):
            self.map_write(address, data)

    def coord(self, word):
        self.lines.append(f"C {word:04x}")
        self.count["coord"] += 1
        self.block.coord(word)
        self.deliver()

    def configure(self, cfg, load_tables=True):
        was_head = self.block.ingress.cfg.head
        for word in model.config_words(cfg, load_tables):
            self.coord(word)
        if was_head and not cfg.head:
            # A head copy discards upstream words, so the list above waits until the header has acted.
            self.wait("up", coord=self.count["coord"] - (66 if load_tables else 0), delay=30)

    def cells(self, buffer, cells, wait_map=True, delay=0, marks=None):
        if wait_map:
            self.wait("coord", map=self.count["map"], delay=delay)
        for index, (r, c) in enumerate(cells):
            if marks and index == 0:
                self.tag("coord", marks[0])
            if marks and index == len(cells) - 1:
                self.tag("coord", marks[1])
            self.coord(model.cell_word(buffer, r, c))

    def eof(self, frame):
        self.coord(model.eof_word(frame))

    def upstream_word(self, frame, last, data):
        self.lines.append(f"U {frame:x} {int(last)} {data:012x}")
        self.count["up"] += 1
        self.pending_up.append((data, last, frame))
        self.deliver()

    def upstream_list(self, frame, words, cut=None):
        for index, word in enumerate(words[:cut] if cut is not None else words):
            self.upstream_word(frame, index == K - 1, word)

    def deliver(self):
        # Upstream words are judged in order, and a word that must wait holds the ones behind it.
        while self.pending_up:
            data, last, frame = self.pending_up[0]
            if self.block.upstream(data, last, frame) == "wait":
                break
            self.pending_up.pop(0)

    def block_reset(self, cycles, **trigger):
        self.wait("control", **trigger)
        self.lines.append(f"R {cycles}")
        self.resets += 1
        self.block.reset()
        self.deliver()

    def drained_words(self):
        return K * len(self.block.drains)

    def lose(self, frame):
        self.unchecked.add(frame)

    def summary(self):
        return (f"{len(self.block.drains)} lists, {self.count['map']} map words, {self.count['coord']} coordinate "
                f"words, {self.count['up']} upstream words")

    def text(self):
        if self.pending_up:
            raise RuntimeError(f"{self.name}: {len(self.pending_up)} upstream words are never taken")
        out = [f"# generated by model/gen_cases.py from the reference model: {self.name}, {self.title}"]
        out += self.lines
        for frame, words in self.block.drains:
            out.append(f"E {frame:x} {0 if frame in self.unchecked else 1}")
            out += [f"X {word:012x}" for word in words]
        return "\n".join(out) + "\n"


# shared pieces

def random_table(rng, spread=12):
    return [max(-128, min(127, 4 * i - 64 + rng.randint(-spread, spread))) for i in range(model.TABLE_POINTS)]


def wild_table(rng):
    return [rng.randint(-128, 127) for _ in range(model.TABLE_POINTS)]


def scattered_peaks(case, tile, count, rows=range(2, 62), power=(0x2000, 0xF000)):
    """Peaks at least two bins apart, so no peak sits in another's window."""
    rng = case.rng
    taken = set()
    cells = []
    tries = 0
    while len(cells) < count:
        tries += 1
        if tries > 100000:
            raise RuntimeError("no room for the peaks")
        r = rng.choice(list(rows))
        c = rng.randrange(model.BINS)
        if any((r + dr, (c + dc) % model.BINS) in taken for dr in range(-2, 3) for dc in range(-2, 3)):
            continue
        taken.add((r, c))
        tile.peak(rng, r, c, rng.randint(*power))
        cells.append((r, c))
    return cells


def flagged_cells(case, tile, peaks, others, rows=range(1, 63)):
    """Peaks plus cells of their windows and random cells, in a shuffled order."""
    rng = case.rng
    cells = scattered_peaks(case, tile, peaks, rows=[r for r in rows if 2 <= r <= 61])
    extra = set()
    while len(extra) < others:
        if rng.random() < 0.5 and cells:
            r, c = rng.choice(cells)
            cell = (max(1, min(62, r + rng.randint(-1, 1))), (c + rng.randint(-1, 1)) % model.BINS)
        else:
            cell = (rng.choice(list(rows)), rng.randrange(model.BINS))
        if cell not in cells:
            extra.add(cell)
    every = cells + sorted(extra)
    rng.shuffle(every)
    return every


def upstream_entries(case, tile_id, count, power=(0x1000, 0xF000)):
    rng = case.rng
    entries = []
    for _ in range(count):
        entries.append(model.pack_entry(tile_id, rng.randint(1, 62), rng.randrange(64), rng.randint(-64, 64),
                                        rng.randint(-64, 64), rng.randint(*power)))
    return model.merge([], entries, K)


# runs

def workload(seed):
    case = Case("workload", "sustained workload with the figures", seed)
    case.param("figures", 1)
    case.param("map_interval", 2)
    case.param("watchdog", 40000)
    rng = case.rng

    case.comment("copy 2 of the column: tile 1, upstream lists from tile 0")
    case.configure(model.Config(tile=1, head=False, range_table=random_table(rng), doppler_table=random_table(rng)))

    tiles = [Tile(rng) for _ in range(4)]
    frame_cells = [
        flagged_cells(case, tiles[0], 60, 90),
        scattered_peaks(case, tiles[1], 120),
        flagged_cells(case, tiles[2], 80, 120),
    ]
    latency_cell = scattered_peaks(case, tiles[3], 1)

    case.comment("frame 0 written whole, then its cells while frame 1 is written")
    case.write_tile(0, tiles[0])
    case.cells(0, frame_cells[0])
    case.eof(0)
    case.write_tile(1, tiles[1])

    case.comment("frame 1: a burst of peaks with the writer idle, while list 0 comes from upstream")
    burst_start = case.count["coord"]
    case.cells(1, frame_cells[1], marks=(IDLE_FIRST, IDLE_LAST))
    case.eof(1)
    case.wait("up", coord=burst_start + 1)
    case.upstream_list(0, upstream_entries(case, 0, 40))
    case.upstream_list(1, upstream_entries(case, 0, 25))

    case.comment("frame 2 written after the burst, and its cells while frame 3 is written")
    case.write_tile(0, tiles[2], after_coord=case.count["coord"])
    case.cells(0, frame_cells[2], marks=(LOADED_FIRST, LOADED_LAST))
    case.eof(2)
    case.write_tile(1, tiles[3])
    case.upstream_list(2, upstream_entries(case, 0, 32))

    case.comment("latency: head copy, one peak and its end of frame, writer idle, chain out ready")
    case.wait("coord", map=case.count["map"], out=case.drained_words(), delay=20)
    case.configure(model.Config(tile=1, head=True), load_tables=False)
    case.wait("coord", delay=20)
    case.tag("coord", LATENCY_CELL)
    case.cells(1, latency_cell, wait_map=False)
    case.eof(3)
    return case


def backpressure(seed):
    case = Case("backpressure", "random gaps on every port at once", seed)
    for name in ("gap_map", "gap_coord", "gap_up", "stall_out"):
        case.param(name, 40)
    case.param("watchdog", 40000)
    rng = case.rng

    case.configure(model.Config(tile=5, head=False, range_table=random_table(rng), doppler_table=random_table(rng)))
    for frame in range(12):
        buffer = frame & 1
        tile = Tile(rng)
        cells = flagged_cells(case, tile, rng.randint(10, 45), rng.randint(10, 40))
        case.write_tile(buffer, tile, cells)
        case.cells(buffer, cells)
        case.eof(frame)
        case.upstream_list(frame, upstream_entries(case, rng.choice([2, 9]), rng.randint(0, 40)))
    return case


def frame_switch(seed):
    case = Case("frame_switch", "next-frame writes buffered at the frame switch, late first flag", seed)
    case.param("watchdog", 30000)
    rng = case.rng
    case.configure(model.Config(tile=3, head=True))

    case.comment("frame 0: cells that read banks 6 and 7 every cycle while frame 1 is written")
    hammer_tile = Tile(rng)
    hammer_cells = [(r, c) for r in (3, 7, 11, 15) for c in range(64)]
    rng.shuffle(hammer_cells)
    for r, c in [(3, 5), (7, 20), (11, 40), (7, 50)]:
        hammer_tile.peak(rng, r, c, rng.randint(0x3000, 0x8000))
    case.write_tile(0, hammer_tile, hammer_cells)

    next_tile = Tile(rng)
    first_cell = (62, 60)
    edge_cells = [(62, c) for c in range(4, 64, 8)]
    for r, c in edge_cells:
        next_tile.peak(rng, r, c, rng.randint(0x5000, 0x7000))
    next_cells = [first_cell] + [cell for cell in edge_cells if cell != first_cell]
    next_cells += scattered_peaks(case, next_tile, 6, rows=range(30, 50))
    words = next_tile.words(1, next_cells)
    # The range 63 words go last, those of bank 6 back to back, so that bank's write buffer fills.
    late = sorted((w for w in words if (w[0] >> 5) & 0x3F == 63), key=lambda w: (w[0] & 1, w[0]))
    early = [w for w in words if w not in late]
    # Spare words keep the writer busy until the hammer is nearly over.
    spare = [(model.addr(1, r, p), rng.randrange(1 << 32)) for r in (20, 21) for p in range(32)]

    case.cells(0, hammer_cells)
    case.eof(0)
    for address, data in early + spare + late:
        case.map_write(address, data)
    case.comment("frame 1 starts at once, its range 63 words still buffered")
    case.cells(1, next_cells)
    case.eof(1)

    case.comment("frame 2 in buffer 0, then frame 3 written before frame 2's first flag")
    tiles = [Tile(rng) for _ in range(3)]
    cells = [scattered_peaks(case, tile, 8) for tile in tiles]
    case.write_tile(0, tiles[0], cells[0])
    case.write_tile(1, tiles[1], cells[1])
    case.cells(0, cells[0], delay=30)
    case.eof(2)
    case.comment("frame 4 reuses buffer 0 and must wait for frame 2's end of frame")
    case.write_tile(0, tiles[2], cells[0] + cells[2])
    case.cells(1, cells[1], wait_map=False)
    case.eof(3)
    case.cells(0, cells[2])
    case.eof(4)

    case.comment("frame 5 in buffer 1 has no flagged cells, frame 6 goes to buffer 0, and frame 7's first word waits")
    case.comment("for frame 5's end of frame, which comes with the block empty, so map_ready rises at a known edge")
    tiles = [Tile(rng) for _ in range(3)]
    cells = [scattered_peaks(case, tile, 6) for tile in tiles[1:]]
    case.write_tile(1, tiles[0], [(30, 30)])
    case.write_tile(0, tiles[1], cells[0])
    written = case.count["map"]
    case.write_tile(1, tiles[2], cells[1])
    case.wait("coord", map=written, out=case.drained_words(), delay=20)
    case.eof(5)
    case.cells(0, cells[0], wait_map=False)
    case.eof(6)
    case.cells(1, cells[1])
    case.eof(7)
    return case


def upstream(seed):
    case = Case("upstream", "upstream lists during local bursts and delayed by three copies' drains", seed)
    case.param("watchdog", 30000)
    rng = case.rng
    case.configure(model.Config(tile=4, head=False, range_table=random_table(rng), doppler_table=random_table(rng)))

    tiles = [Tile(rng) for _ in range(4)]
    cells = [scattered_peaks(case, tiles[0], 30), scattered_peaks(case, tiles[1], 150),
             flagged_cells(case, tiles[2], 40, 40), flagged_cells(case, tiles[3], 20, 20)]

    case.comment("frames 0 and 1 written first, so the writer is idle during the burst")
    case.write_tile(0, tiles[0], cells[0])
    case.write_tile(1, tiles[1], cells[1])
    case.cells(0, cells[0])
    eof_taken = case.count["coord"] + 1
    case.eof(0)

    case.comment("frame 1 at once; list 0 arrives 110 cycles later, in the middle of the burst")
    case.cells(1, cells[1], wait_map=False, marks=(BURST_FIRST, BURST_LAST))
    case.wait("up", coord=eof_taken, delay=110)
    case.upstream_list(0, upstream_entries(case, 1, 32))

    case.comment("frame 2 written after the burst, while list 0 is still merging")
    case.write_tile(0, tiles[2], cells[2], after_coord=case.count["coord"])
    eof_taken = case.count["coord"] + 1
    case.eof(1)
    case.cells(0, cells[2])
    case.wait("up", coord=eof_taken, delay=110)
    case.upstream_list(1, upstream_entries(case, 1, 28))
    eof_taken = case.count["coord"] + 1
    case.eof(2)
    case.wait("up", coord=eof_taken, delay=110)
    case.upstream_list(2, upstream_entries(case, 3, 20))

    case.comment("frame 3: its upstream list is offered before the local end of frame")
    case.write_tile(1, tiles[3], cells[3])
    start = case.count["coord"]
    case.wait("up", coord=start + 1)
    case.upstream_list(3, upstream_entries(case, 3, 32))
    case.cells(1, cells[3])
    case.eof(3)
    return case


def equal_peak(tile, rng, r, c, power, drop=0x0200):
    # Symmetric neighbours give d = 0 on both axes, so the entry's power is b itself.
    for dr in (-1, 0, 1):
        for dc in (-1, 0, 1):
            tile.set(r + dr, c + dc, power - drop - (abs(dr) + abs(dc)) * 0x10)
    tile.set(r, c, power)


def equal_keys(seed):
    case = Case("equal_keys", "equal powers at the cut-off in both arrival orders", seed)
    case.param("watchdog", 30000)
    rng = case.rng
    power = 0x4321
    case.configure(model.Config(tile=6, head=False))

    def strong(count, tile_id):
        return [model.pack_entry(tile_id, rng.randint(1, 62), rng.randrange(64), 0, 0,
                                 rng.randint(power + 1, 0xF000)) for _ in range(count)]

    def frame(number, locals_, upstream_words):
        tile = Tile(rng)
        for r, c in locals_:
            equal_peak(tile, rng, r, c, power)
        buffer = number & 1
        case.write_tile(buffer, tile, locals_)
        case.cells(buffer, locals_)
        case.eof(number)
        case.upstream_list(number, upstream_words)

    case.comment("two local peaks of equal power compete for the last place, in both orders")
    frame(0, [(10, 5), (20, 5)], model.merge([], strong(K - 1, 3), K))
    frame(1, [(20, 5), (10, 5)], model.merge([], strong(K - 1, 3), K))
    frame(2, [(30, 40), (30, 9)], model.merge([], strong(K - 1, 3), K))
    frame(3, [(30, 9), (30, 40)], model.merge([], strong(K - 1, 3), K))

    case.comment("a local peak against an upstream entry of equal power, lower and higher tile ID")
    lower = model.pack_entry(3, 40, 2, 5, -5, power)
    higher = model.pack_entry(9, 1, 0, -7, 7, power)
    frame(4, [(40, 2)], model.merge([], strong(K - 1, 3) + [lower], K))
    frame(5, [(40, 2)], model.merge([], strong(K - 1, 3) + [higher], K))

    case.comment("equal keys from a tile ID configured twice: the first inserted stays ahead")
    twin = model.pack_entry(6, 40, 2, 0x11, 0x22, power)
    frame(6, [(40, 2)], model.merge([], strong(K - 1, 9) + [twin], K))
    frame(7, [(40, 2)], model.merge([], strong(K - 2, 9) + [twin], K))

    case.comment("many equal powers inside the list, ordered by tile, range and Doppler")
    spots = [(r, c) for r in (12, 24, 36, 48) for c in (3, 17, 33, 60)]
    rng.shuffle(spots)
    ties = [model.pack_entry(t, r, c, 0, 0, power) for t in (2, 6, 11) for r, c in [(12, 17), (36, 3)]]
    frame(8, spots, model.merge([], ties, K))

    case.comment("a full list of equal powers from one tile, in random order, and more from upstream")
    tile = Tile(rng)
    spots = scattered_peaks(case, tile, K + 8)
    frame(9, spots, model.merge([], [model.pack_entry(t, rng.randint(1, 62), rng.randrange(64), 0, 0, power)
                                     for t in (0, 6, 6, 6, 15) for _ in range(4)], K))

    case.comment("two rows of equal peaks at every even bin, so the Doppler bin decides every place")
    spots = [(r, c) for r in (10, 20) for c in range(0, 64, 2)]
    rng.shuffle(spots)
    frame(10, spots, [0] * K)
    spots = [(r, c) for r in (21, 42) for c in range(1, 64, 2)]
    rng.shuffle(spots)
    frame(11, spots, [0] * K)
    return case


def doppler_wrap(seed):
    case = Case("doppler_wrap", "plateaus across Doppler bins 63 and 0, a saturated ridge row", seed)
    case.param("watchdog", 20000)
    doppler_wrap_frames(case)
    return case


def doppler_wrap_frames(case):
    rng = case.rng
    case.configure(model.Config(tile=9, head=True), load_tables=False)

    tile = Tile(rng)
    cells = []
    case.comment("three-bin plateau over bins 63, 0 and 1 gives bin 0 with a zero Doppler offset")
    for c in (63, 0, 1):
        tile.set(10, c, 0x5000)
    for c in (61, 62, 2, 3):
        tile.set(10, c, 0x3000 + c)
    for c in range(-2, 4):
        tile.set(9, c, 0x2000 + 3 * (c % 64))
        tile.set(11, c, 0x2800 - (c % 64))
    cells += [(10, c) for c in (62, 63, 0, 1, 2)]

    case.comment("two-bin plateau over bins 63 and 0 gives bin 0 at d = -64")
    for c in (63, 0):
        tile.set(20, c, 0x6000)
    for c in (61, 62, 1, 2):
        tile.set(20, c, 0x4000 - 7 * (c % 64))
    for c in range(-2, 3):
        tile.set(19, c, 0x3000)
        tile.set(21, c, 0x3100)
    cells += [(20, c) for c in (62, 63, 0, 1)]

    case.comment("two-bin plateau over bins 62 and 63 gives bin 62 at d = +64")
    for c in (62, 63):
        tile.set(30, c, 0x6800)
    for c in (60, 61, 0, 1):
        tile.set(30, c, 0x4800 + 5 * (c % 64))
    for c in range(60, 66):
        tile.set(29, c, 0x2000)
        tile.set(31, c, 0x2400)
    cells += [(30, c) for c in (61, 62, 63, 0)]

    case.comment("single peaks at bins 63 and 0 that read across the wrap")
    tile.peak(rng, 40, 63, 0x7000)
    tile.peak(rng, 44, 0, 0x7100)
    cells += [(40, 63), (40, 0), (44, 0), (44, 63)]

    case.comment("a vertical plateau: the upper cell is the peak, at range offset +64")
    tile.peak(rng, 50, 20, 0x6400)
    tile.set(51, 20, 0x6400)
    for c in (19, 21):
        tile.set(52, c, 0x1000)
    tile.set(52, 20, 0x1000)
    cells += [(50, 20), (51, 20)]

    case.comment("halo rows are never reported")
    tile.peak(rng, 1, 30, 0x2000)
    tile.set(0, 45, 0xF000)
    tile.set(63, 45, 0xF000)
    cells += [(0, 45), (63, 45), (1, 30)]

    rng.shuffle(cells)
    case.write_tile(0, tile, cells)
    case.cells(0, cells)
    case.eof(0)

    case.comment("a saturated ridge row: one peak at bin 0, its power held at 0xFFFF")
    ridge = Tile(rng)
    for c in range(64):
        ridge.set(33, c, 0xFFFF)
        ridge.set(32, c, 0x0100 + c)
        ridge.set(34, c, 0x8000 - 2 * c)
    ridge_cells = [(33, c) for c in range(64)]
    rng.shuffle(ridge_cells)
    case.comment("and a flat ridge of ordinary power, flagged in raster order")
    for c in range(64):
        ridge.set(13, c, 0x3333)
        ridge.set(12, c, 0x1111)
        ridge.set(14, c, 0x1111)
    flat_cells = [(13, c) for c in range(64)]
    case.write_tile(1, ridge, ridge_cells + flat_cells)
    case.cells(1, ridge_cells + flat_cells)
    case.eof(1)


def axis_peak(tile, r, c, b, range_d, doppler_d, scale=1):
    # Neighbours b - m(64 + d) before and b - m(64 - d) after give the offset d exactly, with |D| = 128m.
    above, below = b - scale * (64 + range_d), b - scale * (64 - range_d)
    left, right = b - scale * (64 + doppler_d), b - scale * (64 - doppler_d)
    for dc in (-1, 0, 1):
        tile.set(r - 1, c + dc, above if dc == 0 else above - 0x80)
        tile.set(r + 1, c + dc, below if dc == 0 else below - 0x80)
    tile.set(r, c - 1, left)
    tile.set(r, c + 1, right)
    tile.set(r, c, b)


def table_limits(seed):
    case = Case("table_limits", "offsets of -64, 0 and +64 through non-identity tables", seed)
    case.param("watchdog", 20000)
    rng = case.rng

    range_values = [-63, -62, -61, -33, -32, -31, -30, -3, -2, -1, 0, 1, 2, 3, 30, 31, 32, 33, 61, 62, 63, 64]
    doppler_values = [-63, -60, -35, -34, -1, 0, 1, 34, 35, 60, 63, 64]
    tables = [
        (wild_table(rng), wild_table(rng)),
        ([127] * 32 + [-128], [-128] + [127] * 31 + [-128]),
        (random_table(rng, 30), random_table(rng, 30)),
        (model.identity_table(), model.identity_table()),
    ]
    for frame, (range_table, doppler_table) in enumerate(tables):
        buffer = frame & 1
        case.configure(model.Config(tile=frame + 1, head=True, range_table=range_table,
                                    doppler_table=doppler_table))
        tile = Tile(rng, 0x0100, 0x0400)
        cells = []
        slots = [(r, c) for r in range(3, 62, 3) for c in range(4, 60, 4)]
        rng.shuffle(slots)
        pairs = [(d, rng.choice(doppler_values)) for d in range_values]
        pairs += [(rng.choice(range_values), d) for d in doppler_values]
        for (r, c), (range_d, doppler_d) in zip(slots, pairs[:30]):
            axis_peak(tile, r, c, rng.randint(0x4000, 0xE000), range_d, doppler_d, scale=rng.choice([1, 3, 9, 27, 60]))
            cells.append((r, c))

        # d = -64 needs a left neighbour equal to b, which only bin 0 allows
        r = 2 + 3 * rng.randint(0, 19)
        scale = rng.choice([1, 11, 40])
        axis_peak(tile, r, 0, 0x9000, rng.choice(range_values), 0, scale)
        tile.set(r, 63, 0x9000)
        tile.set(r, 1, 0x9000 - 128 * scale)
        cells.append((r, 0))
        case.write_tile(buffer, tile, cells)
        case.cells(buffer, cells)
        case.eof(frame)
    return case


def chain_cut(seed):
    case = Case("chain_cut", "upstream lists cut short by a reset of the copy above", seed)
    case.param("stall_out", 20)
    case.param("watchdog", 30000)
    rng = case.rng
    case.configure(model.Config(tile=7, head=False, range_table=random_table(rng), doppler_table=random_table(rng)))

    lists = {frame: upstream_entries(case, 2, rng.randint(20, 40)) for frame in range(8)}
    cuts = {1: 10, 3: 0, 5: K - 1}
    for frame in range(8):
        buffer = frame & 1
        tile = Tile(rng)
        cells = flagged_cells(case, tile, rng.randint(5, 30), 10)
        case.write_tile(buffer, tile, cells)
        case.cells(buffer, cells)
        case.eof(frame)
        if frame in cuts:
            case.comment(f"list {frame} stops after {cuts[frame]} words, and list {frame + 1} closes it")
        case.upstream_list(frame, lists[frame], cut=cuts.get(frame))
        if frame == 4:
            case.comment("a late copy of list 3 and a repeat of list 4's words are discarded")
            case.upstream_list(3, lists[3][:5])
            for word in lists[4][:3]:
                case.upstream_word(4, False, word)
            case.wait("coord", up=case.count["up"])
    return case


def config(seed):
    case = Case("config", "a wrong head flag corrected in-band, packets against cells in flight", seed)
    case.param("watchdog", 30000)
    rng = case.rng

    def frame(number, peaks, others=8):
        tile = Tile(rng)
        cells = flagged_cells(case, tile, peaks, others)
        case.write_tile(number & 1, tile, cells)
        return cells

    case.comment("the first copy of the column is told it is not the head")
    case.configure(model.Config(tile=3, head=False))
    for number in (0, 1):
        cells = frame(number, 12)
        case.cells(number & 1, cells)
        case.eof(number)

    case.comment("frame 2 queues behind both waiting banks, then the head flag is set again")
    tile = Tile(rng)
    cells = scattered_peaks(case, tile, 14)
    case.write_tile(0, tile, cells)
    case.cells(0, cells[:8])
    case.configure(model.Config(tile=4, head=True), load_tables=False)
    case.cells(0, cells[8:], wait_map=False)
    case.eof(2)

    case.comment("a packet with new tables in the middle of a burst")
    cells = frame(3, 20, 10)
    case.cells(1, cells[:15])
    case.configure(model.Config(tile=5, head=True, range_table=random_table(rng, 20),
                                doppler_table=random_table(rng, 20)))
    case.cells(1, cells[15:], wait_map=False)
    case.eof(3)

    case.comment("a packet cut short after 40 payload words, then stray payload words")
    tile = Tile(rng)
    cells = []
    for index, d in enumerate([-63, -50, -45, -40, -36, -34, -30, -20, 0, 20, 40, 63]):
        r, c = 4 + 5 * index, 5 + 4 * index
        axis_peak(tile, r, c, rng.randint(0x2000, 0x8000), rng.randint(-63, 63), d)
        cells.append((r, c))
    case.write_tile(0, tile, cells)
    cut = model.config_words(model.Config(tile=6, head=True, range_table=wild_table(rng),
                                          doppler_table=wild_table(rng)))[:41]
    for word in cut:
        case.coord(word)
    case.cells(0, cells[:6])
    for point in (100, -100, 55):
        case.coord((model.KIND_PAYLOAD << 14) | (point & 0xFF))
    case.cells(0, cells[6:], wait_map=False)
    case.eof(4)

    case.comment("the head flag cleared while frame 5 drains; the drain completes")
    cells = frame(5, 15)
    case.cells(1, cells)
    drained = case.drained_words()
    case.eof(5)
    case.wait("coord", out=drained + 5)
    case.configure(model.Config(tile=6, head=False), load_tables=False)
    cells = frame(6, 15)
    case.cells(0, cells)
    case.eof(6)
    case.upstream_list(6, upstream_entries(case, 5, 30))
    return case


def reset(seed):
    case = Case("reset", "block reset in mid-drain and mid-frame with every neighbour running", seed)
    case.param("map_interval", 2)
    case.param("watchdog", 30000)
    rng = case.rng
    settings = model.Config(tile=2, head=False, range_table=random_table(rng), doppler_table=random_table(rng))
    case.configure(settings)

    tiles = [Tile(rng) for _ in range(5)]
    cells = [flagged_cells(case, tiles[0], 20, 20), flagged_cells(case, tiles[1], 20, 20),
             flagged_cells(case, tiles[2], 50, 150), flagged_cells(case, tiles[3], 25, 25),
             flagged_cells(case, tiles[4], 25, 25)]

    case.write_tile(0, tiles[0], cells[0])
    case.cells(0, cells[0])
    case.eof(0)
    case.write_tile(1, tiles[1], cells[1])
    case.upstream_list(0, upstream_entries(case, 1, 32))
    case.cells(1, cells[1])
    case.eof(1)
    case.write_tile(0, tiles[2], cells[2])
    case.write_tile(1, tiles[3], cells[3])

    case.comment("list 1 comes from upstream during frame 2, and the block is reset 10 words into its drain")
    start = case.count["coord"]
    case.cells(0, cells[2][:60], delay=0)
    case.wait("up", coord=start + 25)
    case.upstream_list(1, upstream_entries(case, 1, 32))
    case.lose(1)
    case.block_reset(6, out=K + 10)
    case.lose(2)
    case.cells(0, cells[2][60:], wait_map=False)
    case.eof(2)
    case.upstream_list(2, upstream_entries(case, 1, 32))

    case.comment("after the reset: configure again, write frame 3 again, and go on")
    case.wait("coord", resets=1, delay=40)
    settings.range_table = random_table(rng)
    case.configure(settings)
    case.wait("map", resets=1)
    case.write_tile(1, tiles[3], cells[3])
    case.cells(1, cells[3])
    case.wait("up", coord=case.count["coord"], resets=1, delay=20)
    case.eof(3)
    case.upstream_list(3, upstream_entries(case, 1, 32))
    case.write_tile(0, tiles[4], cells[4])
    case.cells(0, cells[4])
    case.eof(4)
    case.upstream_list(4, upstream_entries(case, 1, 32))
    return case


def reset_lower(seed):
    case = Case("reset_lower", "lower copy reset after its end of frame and part of the list above", seed)
    case.param("watchdog", 30000)
    rng = case.rng
    settings = model.Config(tile=8, head=False, range_table=random_table(rng), doppler_table=random_table(rng))
    case.configure(settings)

    tiles = [Tile(rng) for _ in range(4)]
    cells = [flagged_cells(case, tile, 20, 20) for tile in tiles]
    case.write_tile(0, tiles[0], cells[0])
    case.cells(0, cells[0])
    case.eof(0)
    case.upstream_list(0, upstream_entries(case, 4, 32))
    case.write_tile(1, tiles[1], cells[1])
    case.cells(1, cells[1])
    case.eof(1)
    case.write_tile(0, tiles[2], cells[2])

    case.comment("list 1 starts after drain 0, and the block is reset once 10 of its words are in")
    list_start = case.count["up"]
    words = upstream_entries(case, 4, 32)
    case.wait("up", coord=case.count["coord"], out=K, delay=25)
    case.upstream_list(1, words, cut=10)
    case.block_reset(5, up=list_start + 10, out=K)
    case.lose(1)
    for index in range(10, 16):
        case.upstream_word(1, False, words[index])

    case.comment("configure again; the rest of list 1 arrives afterwards and must be discarded")
    case.wait("coord", resets=1)
    case.configure(settings)
    header_done = case.count["coord"]
    case.wait("up", coord=header_done, resets=1, delay=30)
    for index in range(16, K):
        case.upstream_word(1, index == K - 1, words[index])
    case.wait("map", resets=1)
    case.write_tile(0, tiles[2], cells[2])
    case.cells(0, cells[2])
    case.eof(2)
    case.upstream_list(2, upstream_entries(case, 4, 32))

    case.comment("a reset with test_mode high between frames, which bypasses the synchronizer")
    case.wait("control", resets=1, out=case.drained_words(), delay=5)
    case.setting("test_mode", 1)
    case.block_reset(4)
    case.wait("control", resets=2, delay=5)
    case.setting("test_mode", 0)
    case.wait("coord", resets=2, delay=5)
    case.configure(settings)
    case.wait("map", resets=2, delay=5)
    case.write_tile(1, tiles[3], cells[3])
    case.cells(1, cells[3])
    case.eof(3)
    case.upstream_list(3, upstream_entries(case, 4, 32))
    return case


# Warm resets with both buffers written. The bench that runs these follows the buffer locks through a warm reset
# (tests/reset_locks/map_port.patch), and sign-off takes twelve runs at most, so they run on their own
# (make reset_locks).

TILE_WORDS = model.RANGES * model.PAIRS


def spaced_cells(case, buffer, cells, idle, after_map=None):
    """Cells with idle(i) idle cycles before the i-th, after map word after_map has been taken."""
    if after_map is not None:
        case.wait("coord", map=after_map)
    for index, (r, c) in enumerate(cells):
        gap = idle(index) if index else 0
        if gap:
            case.wait("coord", delay=gap)
        case.coord(model.cell_word(buffer, r, c))


def warm_reset_between_frames(case, settings, tiles):
    """Frames 0 and 1 written, frame 2's first word waiting for buffer 0, 200 cells of frame 0, and a warm reset
    of four edges two cycles after the last of them. Frame 0's end of frame follows the new header."""
    case.configure(settings, load_tables=False)
    case.write_tile(0, tiles[0])
    case.write_tile(1, tiles[1])
    first, rest = tiles[2].words(0)[:1], tiles[2].words(0)[1:]
    case.map_write(*first[0])
    case.cells(0, flagged_cells(case, tiles[0], 10, 190))
    case.block_reset(4, coord=case.count["coord"], delay=2)
    case.lose(0)
    case.lose(2)

    case.wait("coord", resets=1)
    case.configure(settings, load_tables=False)
    case.eof(0)
    for address, data in rest:
        case.map_write(address, data)


def reset_locks(seed):
    case = Case("reset_locks", "warm reset with frame 1 unread, then five frames slower than the map writes", seed)
    case.param("map_interval", 2)
    case.param("watchdog", 90000)
    rng = case.rng
    settings = model.Config(tile=5, head=True)
    tiles = [Tile(rng) for _ in range(8)]
    warm_reset_between_frames(case, settings, tiles)

    case.comment("frames 1 to 5, 1,500 cells each with five idle cycles between them; the integrator writes on")
    written = {2: 3 * TILE_WORDS}
    for frame in range(1, 6):
        buffer = frame & 1
        cells = flagged_cells(case, tiles[frame], 40, 1460)
        spaced_cells(case, buffer, cells, lambda index: 5, after_map=written.get(frame))
        case.eof(frame)
        case.write_tile(buffer, tiles[frame + 2])
        written[frame + 2] = case.count["map"]
    return case


def reset_locks_fast(seed):
    case = Case("reset_locks_fast", "warm reset with frame 1 unread, and map words at one a cycle", seed)
    case.param("map_interval", 1)
    case.param("watchdog", 60000)
    rng = case.rng
    settings = model.Config(tile=9, head=True)
    tiles = [Tile(rng) for _ in range(4)]
    warm_reset_between_frames(case, settings, tiles)

    case.comment("frames 1 to 3, 1,500 cells each with 0 to 3 idle cycles between them")
    written = {2: 3 * TILE_WORDS}
    for frame in range(1, 4):
        buffer = frame & 1
        cells = flagged_cells(case, tiles[frame], 40, 1460)
        spaced_cells(case, buffer, cells, lambda index: rng.randint(0, 3), after_map=written.get(frame))
        case.eof(frame)
        if frame == 1:
            case.write_tile(1, tiles[3])
            written[3] = case.count["map"]
    return case


def reset_locks_lost(seed):
    case = Case("reset_locks_lost", "warm resets that lose an end of frame in the block, at edge a + 2 and at edge "
                "a with test_mode high, the longest warm reset and the shortest cold reset", seed)
    case.param("map_interval", 1)
    case.param("watchdog", 60000)
    rng = case.rng
    settings = model.Config(tile=3, head=True)
    case.configure(settings, load_tables=False)
    tiles = [Tile(rng) for _ in range(16)]
    counts = [(6, 20)] * 4 + [(17, 0), (40, 1000), (20, 200), (20, 200)] + [(6, 20)] * 8
    cells = [flagged_cells(case, tile, peaks, others) for tile, (peaks, others) in zip(tiles, counts)]

    case.write_tile(0, tiles[0], cells[0])
    case.write_tile(1, tiles[1], cells[1])
    case.cells(0, cells[0])
    case.eof(0)
    case.write_tile(0, tiles[2], cells[2])
    case.cells(1, cells[1])
    case.eof(1)
    case.write_tile(1, tiles[3], cells[3])

    case.comment("downstream stalls once lists 0 and 1 are out, so lists 2 and 3 hold both banks, frame 4's")
    case.comment("results fill the queue and its end of frame waits at the port while frame 6's first word waits")
    case.comment("for buffer 0; the warm reset loses that end of frame and must release buffer 0")
    case.wait("control", out=case.drained_words())
    case.setting("stall_out", 100)
    case.cells(0, cells[2])
    case.eof(2)
    case.cells(1, cells[3])
    case.eof(3)
    case.write_tile(0, tiles[4], cells[4])
    case.write_tile(1, tiles[5], cells[5])
    case.cells(0, cells[4])
    case.eof(4)
    words6 = tiles[6].words(0, cells[6])
    case.block_reset(7, map=case.count["map"] + 1, coord=case.count["coord"], delay=20)
    case.setting("stall_out", 0)
    for frame in (2, 3, 4, 6):
        case.lose(frame)

    case.comment("frame 5 was written before the reset and is read after it, while frames 6 and 7 are written")
    case.wait("coord", resets=1)
    case.configure(settings, load_tables=False)
    for address, data in words6:
        case.map_write(address, data)
    spaced_cells(case, 1, cells[5], lambda index: 2)
    case.eof(5)
    case.write_tile(1, tiles[7], cells[7])
    spaced_cells(case, 0, cells[6], lambda index: 0, after_map=case.count["map"] - len(tiles[7].words(1, cells[7])))
    case.eof(6)
    case.cells(1, cells[7])
    case.eof(7)

    case.comment("frame 8's end of frame is taken at the last edge before the ports close for a warm reset of four")
    case.comment("edges (a + 2), so the reset loses it and must release buffer 0; frame 9 stays locked and is read")
    case.comment("after the reset")
    case.write_tile(0, tiles[8], cells[8])
    case.write_tile(1, tiles[9], cells[9])
    case.wait("coord", coord=case.count["coord"], delay=300)
    case.cells(0, cells[8])
    last_cell = case.count["coord"]
    case.block_reset(4, coord=last_cell, delay=3)
    case.wait("coord", coord=last_cell, delay=5)
    case.eof(8)
    case.lose(8)
    case.wait("map", resets=2)
    case.write_tile(0, tiles[10], cells[10])
    case.wait("coord", resets=2)
    case.configure(settings, load_tables=False)
    case.cells(1, cells[9], wait_map=False)
    case.eof(9)
    case.cells(0, cells[10])
    case.eof(10)

    case.comment("frame 11's end of frame is taken at edge a of a warm reset with test_mode high, so the reset loses")
    case.comment("it and must release buffer 1, which frame 13 then takes")
    case.write_tile(1, tiles[11], cells[11])
    case.wait("coord", coord=case.count["coord"], delay=300)
    case.cells(1, cells[11])
    last_cell = case.count["coord"]
    case.wait("control", coord=last_cell, delay=3)
    case.setting("test_mode", 1)
    case.block_reset(4)
    case.wait("control", resets=3, delay=5)
    case.setting("test_mode", 0)
    case.wait("coord", coord=last_cell, delay=3)
    case.eof(11)
    case.lose(11)

    case.comment("frames 12 and 13 are written and never read; a cold reset of eight edges abandons them, and the")
    case.comment("frames after it, numbered 15 and 0, go into buffers 1 and 0 without waiting")
    case.wait("map", resets=3)
    case.write_tile(0, tiles[12], cells[12])
    case.write_tile(1, tiles[13], cells[13])
    case.block_reset(8, map=case.count["map"], coord=case.count["coord"], resets=3, delay=200)
    case.wait("map", resets=4)
    case.write_tile(1, tiles[14], cells[14])
    case.write_tile(0, tiles[15], cells[15])
    case.wait("coord", resets=4)
    case.configure(settings, load_tables=False)
    case.cells(1, cells[14])
    case.eof(15)
    case.cells(0, cells[15])
    case.eof(0)
    return case


RESET_LOCK_RUNS = [(31, reset_locks), (32, reset_locks_fast), (33, reset_locks_lost)]


def random_run(seed):
    case = Case("random", "random maps, cells, configuration and back-pressure over several frames", seed)
    rng = case.rng
    for name in ("gap_map", "gap_coord", "gap_up", "stall_out"):
        case.param(name, rng.choice([0, 10, 30, 60]))
    case.param("watchdog", 40000)
    settings = model.Config(tile=rng.randrange(16), head=False, range_table=random_table(rng),
                            doppler_table=random_table(rng))
    case.configure(settings)
    for frame in range(40):
        buffer = frame & 1
        # Narrow power ranges give plateaus and equal powers.
        low = rng.choice([0x0100, 0x1000, 0xFFF0])
        tile = Tile(rng, low, min(0xFFFF, low + rng.choice([3, 0x0300, 0x2000, 0xFFFF])))
        cells = flagged_cells(case, tile, rng.randint(0, 40), rng.randint(0, 40))
        case.write_tile(buffer, tile, cells)
        split = rng.randint(0, len(cells))
        case.cells(buffer, cells[:split])
        if rng.random() < 0.4:
            settings = model.Config(tile=rng.randrange(16), head=False,
                                    range_table=rng.choice([random_table(rng, 30), wild_table(rng)]),
                                    doppler_table=rng.choice([random_table(rng, 30), wild_table(rng)]))
            case.configure(settings, load_tables=rng.random() < 0.7)
        case.cells(buffer, cells[split:], wait_map=False)
        case.eof(frame % 16)
        case.upstream_list(frame % 16, upstream_entries(case, rng.randrange(16), rng.randint(0, K + 8)))
    return case


RUNS = [workload, backpressure, reset, reset_lower, frame_switch, upstream, equal_keys, doppler_wrap,
        table_limits, chain_cut, config, random_run]


# Revision pkd_eco1: header bit 5 sets the static-target notch, which drops every cell of Doppler bin 0.

# Groups of cells around bin 0 take rows 2, 8, ... 56 and ordinary peaks rows 5, 11, ... 59, so no two windows
# overlap. Row 62 is left out because the halo cell (63, 0) would sit in its window.
GROUP_ROWS = list(range(2, 57, 6))
PEAK_ROWS = list(range(5, 60, 6))


class NotchFrame:
    """A tile with peaks at bin 0 and beside it, and the cells that flag them."""

    def __init__(self, case):
        self.rng = case.rng
        self.case = case
        self.tile = Tile(case.rng)
        self.rows = list(GROUP_ROWS)
        self.rng.shuffle(self.rows)
        self.cells = []

    def zero_peak(self):
        """A strong peak at bin 0, with bins 63 and 1 flagged. Returns the bin 0 cell, which is not in cells."""
        r = self.rows.pop()
        self.tile.peak(self.rng, r, 0, self.rng.randint(0xC000, 0xF000))
        self.cells += [(r, 63), (r, 1)]
        return (r, 0)

    def beside_zero(self, c):
        # A peak at bin 63 or 1, and the lower bin 0 cell beside it
        r = self.rows.pop()
        self.tile.peak(self.rng, r, c, self.rng.randint(0x9000, 0xB000))
        self.cells += [(r, c), (r, 0)]

    def zero_over_one(self):
        # Bin 0 above bin 1, and bin 1 above its other neighbours: bin 1 stays no peak when bin 0 is notched.
        r = self.rows.pop()
        self.tile.peak(self.rng, r, 1, 0x7000)
        self.tile.set(r, 0, 0x7400)
        for dr in (-1, 1):
            self.tile.set(r + dr, 0, 0x6000)
            self.tile.set(r + dr, 63, 0x6000)
        self.tile.set(r, 63, 0x6800)
        self.cells += [(r, 1), (r, 0)]

    def plateau(self):
        # Bins 63, 0 and 1 equal: only bin 0 passes the test, so the notch leaves no peak in the row.
        r = self.rows.pop()
        power = self.rng.randint(0x5000, 0x6000)
        for c in (62, 63, 0, 1, 2):
            self.tile.set(r - 1, c, power - 0x200)
            self.tile.set(r + 1, c, power - 0x100)
            self.tile.set(r, c, power if c in (63, 0, 1) else power - 0x300)
        self.cells += [(r, 62), (r, 63), (r, 0), (r, 1), (r, 2)]

    def halo(self):
        for r in (0, 63):
            self.tile.set(r, 0, 0xF000)
            self.cells.append((r, 0))

    def peaks(self, count):
        self.cells += scattered_peaks(self.case, self.tile, count, rows=PEAK_ROWS)

    def shuffled(self):
        cells = list(self.cells)
        self.rng.shuffle(cells)
        self.cells = []
        return cells


def notch_upstream(case, count):
    """A list from the copy above, tile 1, with three strong entries at bin 0."""
    rng = case.rng
    entries = [model.pack_entry(1, r, 0, rng.randint(-64, 64), rng.randint(-64, 64), rng.randint(0xD000, 0xFFFF))
               for r in rng.sample(range(1, 63), 3)]
    entries += [model.pack_entry(1, rng.randint(1, 62), rng.randrange(1, 64), rng.randint(-64, 64),
                                 rng.randint(-64, 64), rng.randint(0x1000, 0xB000)) for _ in range(count)]
    return model.merge([], entries, K)


def notch(seed):
    case = Case("notch", "the static-target notch of revision pkd_eco1, after doppler_wrap's sequence", seed,
                revision="pkd_eco1")
    case.param("watchdog", 20000)
    rng = case.rng
    doppler_wrap_frames(case)
    reference = doppler_wrap(seed)
    if case.lines != reference.lines or case.block.drains != reference.block.drains:
        raise RuntimeError(f"{case.name}: the first part differs from doppler_wrap")
    opening = len(case.block.drains)

    case.comment("the notch part starts once doppler_wrap's lists have drained, so that part runs as its own run")
    case.wait("map", out=case.drained_words())
    case.wait("coord", out=case.drained_words())
    tables = [(random_table(rng), random_table(rng)) for _ in range(2)]

    case.comment("frame 2, notch clear: a header that loads the tables, bin 0 peaks reported, bins 63 and 1 beside")
    case.configure(model.Config(tile=2, head=False, range_table=tables[0][0], doppler_table=tables[0][1]))
    frame = NotchFrame(case)
    zeros = [frame.zero_peak() for _ in range(3)]
    frame.beside_zero(63)
    frame.beside_zero(1)
    frame.zero_over_one()
    frame.plateau()
    frame.halo()
    frame.peaks(3)
    cells = frame.shuffled() + zeros
    rng.shuffle(cells)
    case.write_tile(0, frame.tile, cells)
    case.cells(0, cells)
    case.eof(2)
    case.upstream_list(2, notch_upstream(case, 8))

    case.comment("frame 3: the notch is set with new tables by a header that waits behind cells in flight, the")
    case.comment("last of them a bin 0 peak, which is still reported; the frame's last cell is a notched bin 0 peak")
    frame = NotchFrame(case)
    before = frame.zero_peak()
    frame.peaks(2)
    first = frame.shuffled() + [before]
    zeros = [frame.zero_peak() for _ in range(2)]
    last = frame.zero_peak()
    frame.beside_zero(63)
    frame.beside_zero(1)
    frame.zero_over_one()
    frame.plateau()
    frame.halo()
    frame.peaks(2)
    second = frame.shuffled() + zeros
    rng.shuffle(second)
    second.append(last)
    case.write_tile(1, frame.tile, first + second)
    case.cells(1, first)
    case.configure(model.Config(tile=2, head=False, range_table=tables[1][0], doppler_table=tables[1][1],
                                notch=True))
    case.cells(1, second, wait_map=False)
    case.eof(3)
    case.upstream_list(3, notch_upstream(case, 8))

    case.comment("frame 4: the notch is cleared by a header alone behind a notched bin 0 peak, and the first cell")
    case.comment("after it is a bin 0 peak that is reported")
    frame = NotchFrame(case)
    zeros = [frame.zero_peak() for _ in range(2)]
    before = frame.zero_peak()
    frame.beside_zero(63)
    frame.peaks(2)
    first = frame.shuffled() + zeros
    rng.shuffle(first)
    first.append(before)
    after = frame.zero_peak()
    zeros = [frame.zero_peak() for _ in range(2)]
    frame.plateau()
    frame.zero_over_one()
    frame.peaks(2)
    second = frame.shuffled() + zeros
    rng.shuffle(second)
    second.insert(0, after)
    case.write_tile(0, frame.tile, first + second)
    case.cells(0, first)
    case.configure(model.Config(tile=2, head=False, notch=False), load_tables=False)
    case.cells(0, second, wait_map=False)
    case.eof(4)
    case.upstream_list(4, notch_upstream(case, 8))

    case.comment("frame 5: head again with the notch set, once list 4 has come in whole")
    case.wait("coord", up=case.count["up"])
    case.configure(model.Config(tile=5, head=True, notch=True), load_tables=False)
    frame = NotchFrame(case)
    zeros = [frame.zero_peak() for _ in range(3)]
    frame.beside_zero(1)
    frame.peaks(4)
    cells = frame.shuffled() + zeros
    rng.shuffle(cells)
    case.write_tile(1, frame.tile, cells)
    case.cells(1, cells)
    case.eof(5)

    case.comment("a block reset with every list drained clears the notch: frame 15 reports its bin 0 peaks")
    case.block_reset(6, coord=case.count["coord"], out=case.drained_words(), delay=10)
    case.wait("map", resets=1)
    case.wait("coord", resets=1)
    frame = NotchFrame(case)
    zeros = [frame.zero_peak() for _ in range(3)]
    frame.beside_zero(63)
    frame.plateau()
    frame.peaks(3)
    cells = frame.shuffled() + zeros
    rng.shuffle(cells)
    case.write_tile(1, frame.tile, cells)
    case.cells(1, cells)
    case.eof(15)

    case.comment("frame 0 with the notch set ends with a notched bin 0 peak, and its end-of-frame word has bits 5:0")
    case.comment("clear and must pass")
    case.configure(model.Config(tile=7, head=True, notch=True), load_tables=False)
    frame = NotchFrame(case)
    zeros = [frame.zero_peak() for _ in range(2)]
    last = frame.zero_peak()
    frame.beside_zero(63)
    frame.beside_zero(1)
    frame.halo()
    frame.peaks(3)
    cells = frame.shuffled() + zeros
    rng.shuffle(cells)
    cells.append(last)
    case.write_tile(0, frame.tile, cells)
    case.cells(0, cells)
    case.eof(0)

    # Lists with room to spare show that every notched peak was dropped by the notch and not by the sort.
    for number, words in case.block.drains[opening:]:
        if words[-1]:
            raise RuntimeError(f"{case.name}: list {number} is full")
    return case


# The notch run opens with doppler_wrap's whole sequence, so it takes that run's seed too.
ECO1_RUNS = [(RUNS.index(doppler_wrap) + 1, notch)]


# Speed grade pkd_f140: the function of pkd_eco1 with an insertion register, chain-in data registers that load
# whenever their entry is free, and one more interpolator stage. Sign-off takes twelve runs at most, so its run
# opens with table_limits's sequence and takes that run's place and seed.

def divider_wide_steps(numerator, curvature):
    """The kinds of two-step divider step ('first', 'kept', 'taken') whose remainder reaches bit 16."""
    reached = set()
    remainder = numerator
    for _ in range(3):
        first = remainder - curvature
        if first >= 0:
            second = 2 * first - curvature
            kind, rest = ("taken", second) if second >= 0 else (None, 2 * first)
            if first >= 1 << 16:
                reached.add("first")
        else:
            second = 2 * remainder - curvature
            kind, rest = ("kept", second) if second >= 0 else (None, 2 * remainder)
        if kind and second >= 1 << 16:
            reached.add(kind)
        remainder = 2 * rest
    return reached


def wide_peak(tile, rng, r, c, wanted):
    """A peak well above its range neighbours, whose range division reaches bit 16 in the step kind wanted."""
    while True:
        b = rng.randint(0xC000, 0xFFFF)
        above, below = rng.randint(0, b - 1), rng.randint(0, b)
        if wanted in divider_wide_steps(abs(above - below), 2 * b - above - below):
            break
    left, right = rng.randint(0, b - 1), rng.randint(0, b)
    for dc in (-1, 0, 1):
        tile.set(r - 1, c + dc, above if dc == 0 else min(above, 0x0400))
        tile.set(r + 1, c + dc, below if dc == 0 else min(below, 0x0400))
    tile.set(r, c - 1, left)
    tile.set(r, c + 1, right)
    tile.set(r, c, b)


def f140_stages(seed):
    case = table_limits(seed)
    case.name = "f140_stages"
    case.title = ("table_limits's sequence, then wide and flat-topped peaks, upstream lists back to back in a "
                  "local burst, and a block reset with tokens in the interpolator")
    case.lines[case.lines.index("P watchdog 20000")] = "P watchdog 40000"
    rng = case.rng

    case.comment("frame 4: peaks far above their neighbours, whose curvatures above 2^16 reach bit 16 of the divider")
    case.comment("remainders, and vertical plateaus whose power sums sit just below a rounding step")
    case.configure(model.Config(tile=9, head=True, range_table=random_table(rng), doppler_table=random_table(rng)))
    tile = Tile(rng, 0x0100, 0x0400)
    slots = [(r, c) for r in range(3, 62, 3) for c in range(4, 60, 4)]
    rng.shuffle(slots)
    cells = []
    for index, wanted in enumerate(["first", "kept", "taken"] * 4):
        wide_peak(tile, rng, *slots[index], wanted)
        cells.append(slots[index])
    # With d = 64 in range and 11 in Doppler at scale 1 the sum is 8434 + 256, 14 below a multiple of 512.
    for index, (doppler_d, scale) in enumerate([(11, 1), (11, 3), (-11, 5), (27, 1), (-5, 9), (19, 2)]):
        r, c = slots[12 + index]
        axis_peak(tile, r, c, rng.randint(0x6000, 0xE000), 64, doppler_d, scale)
        cells.append((r, c))
    case.write_tile(0, tile, cells)
    case.cells(0, cells)
    case.eof(4)

    case.comment("frames 5 to 7: lists 5 and 6 come from upstream back to back while frame 6's peaks and other cells")
    case.comment("arrive, and list 6 goes on merging while frame 7's arrive, so the chain-in slice's spare entry holds")
    case.comment("words at the ends of both lists; list 7 waits for list 6 to drain")
    case.configure(model.Config(tile=10, head=False), load_tables=False)
    tiles = [Tile(rng), Tile(rng), Tile(rng)]
    cells = [scattered_peaks(case, tiles[0], 20), flagged_cells(case, tiles[1], 90, 90),
             flagged_cells(case, tiles[2], 60, 60)]
    case.write_tile(1, tiles[0], cells[0])
    case.cells(1, cells[0])
    case.eof(5)
    case.write_tile(0, tiles[1], cells[1])
    case.write_tile(1, tiles[2], cells[2])
    start = case.count["coord"]
    case.cells(0, cells[1])
    case.wait("up", coord=start + 20)
    case.upstream_list(5, upstream_entries(case, 3, 30))
    case.upstream_list(6, upstream_entries(case, 3, 30))
    case.eof(6)
    case.cells(1, cells[2], wait_map=False)
    case.eof(7)
    case.wait("up", out=case.drained_words())
    case.upstream_list(7, upstream_entries(case, 3, 30))

    case.comment("frame 8: a block reset three cycles after the last cell of a burst of peaks, with a token in")
    case.comment("every stage of the interpolator; frame 8's end of frame follows the new header, and frames 9 and 10")
    case.comment("then carry a few peaks in each buffer")
    case.wait("coord", out=case.drained_words(), delay=5)
    case.configure(model.Config(tile=11, head=True), load_tables=False)
    tile = Tile(rng)
    cells = scattered_peaks(case, tile, 60)
    case.write_tile(0, tile, cells)
    case.cells(0, cells)
    case.block_reset(6, coord=case.count["coord"], out=case.drained_words(), delay=3)

    case.wait("coord", resets=1, delay=40)
    settings = model.Config(tile=12, head=True, range_table=random_table(rng), doppler_table=random_table(rng))
    case.configure(settings)
    case.eof(8)
    case.lose(8)
    # Buffer 0 stays locked until frame 8's end of frame passes, and the locked bench's map port model clears the
    # locks at every reset, so the map words wait for that end of frame.
    case.wait("map", coord=case.count["coord"], resets=1)
    for frame, buffer in ((9, 1), (10, 0)):
        tile = Tile(rng)
        cells = scattered_peaks(case, tile, 4)
        case.write_tile(buffer, tile, cells)
        case.cells(buffer, cells)
        case.eof(frame)
    return case


F140_RUNS = [(RUNS.index(table_limits) + 1, f140_stages)]


# pkd_pair: u_upper (index 0) heads the column and u_lower (index 1) merges its lists. In pair_upstream u_upper
# is not the head, and the bench stands in for the copy above it.

UPPER, LOWER = 0, 1
PAIR_STREAMS = {"map0": 0, "coord0": 1, "map1": 2, "coord1": 3, "control": 4, "up": 5}


class PairCase:
    """A run of the test top, kept in step with one event-level model per copy and the chain hop between them."""

    def __init__(self, name, title, seed):
        self.name = name
        self.title = title
        self.rng = random.Random(seed)
        self.lines = []
        self.count = {"map0": 0, "coord0": 0, "map1": 0, "coord1": 0}
        self.resets = [0, 0]
        self.blocks = [model.Block(K), model.Block(K)]
        self.upstream = []
        self.upstream_words = 0
        self.hop = []
        self.hopped = 0
        self.cuts = {}
        self.cut_lists = []
        self.unchecked = set()
        self.head_guard = None
        self.param("depth", K)
        self.param("seed", seed)

    # lines of the case file
    def param(self, name, value):
        self.lines.append(f"P {name} {value}")

    def comment(self, text):
        self.lines.append(f"# {text}")

    def wait(self, stream, map0=0, coord0=0, map1=0, coord1=0, out=0, resets0=0, resets1=0, delay=0):
        needs = (map0, coord0, map1, coord1, out, resets0, resets1, delay)
        self.lines.append(f"W {PAIR_STREAMS[stream]} " + " ".join(str(need) for need in needs))

    # stimulus, applied to the models in call order
    def map_write(self, copy, address, data):
        self.lines.append(f"M {copy} {address:03x} {data:08x}")
        self.count[f"map{copy}"] += 1
        self.blocks[copy].map_write(address, data)

    def write_tile(self, copy, buffer, tile, cells=None):
        for address, data in tile.words(buffer, cells):
            self.map_write(copy, address, data)

    def coord(self, copy, word):
        self.lines.append(f"C {copy} {word:04x}")
        self.count[f"coord{copy}"] += 1
        self.blocks[copy].coord(word)
        self.flow()

    def configure(self, copy, cfg, load_tables=True):
        was_head = self.blocks[copy].ingress.cfg.head
        words = model.config_words(cfg, load_tables)
        for word in words:
            self.coord(copy, word)
        if copy == LOWER and was_head and not cfg.head:
            # Until its header acts the lower copy discards the lists from above, so the next end of frame above
            # waits for that header.
            self.head_guard = self.count["coord1"] - len(words) + 1
        if copy == UPPER and was_head and not cfg.head:
            # The same holds for the upper copy and the words the bench offers at its chain in.
            self.wait("up", coord0=self.count["coord0"] - len(words) + 1, resets0=self.resets[UPPER], delay=30)

    def cells(self, copy, buffer, cells, wait_map=True, delay=0, **need):
        if wait_map:
            need[f"map{copy}"] = self.count[f"map{copy}"]
        if need or delay:
            self.wait(f"coord{copy}", delay=delay, **need)
        for r, c in cells:
            self.coord(copy, model.cell_word(buffer, r, c))

    def eof(self, copy, frame, cut=None):
        if copy == UPPER and self.head_guard is not None:
            self.wait("coord0", coord1=self.head_guard, resets1=self.resets[LOWER], delay=30)
            self.head_guard = None
        if cut is not None:
            if copy != UPPER or not 0 < cut < K:
                raise ValueError("only a list of the upper copy is cut, after 1 to K - 1 words")
            self.cuts[len(self.blocks[UPPER].drains)] = (frame, cut)
        self.coord(copy, model.eof_word(frame))

    def upstream_word(self, frame, last, data):
        self.lines.append(f"U {frame:x} {int(last)} {data:012x}")
        self.upstream_words += 1
        self.upstream.append((data, last, frame))
        self.flow()

    def upstream_list(self, frame, words):
        for index, word in enumerate(words):
            self.upstream_word(frame, index == K - 1, word)

    def block_reset(self, copy, cycles, **trigger):
        self.wait("control", **trigger)
        self.lines.append(f"R {copy} {cycles}")
        self.resets[copy] += 1
        self.blocks[copy].reset()
        if copy == UPPER:
            # words that the lower copy has not taken are lost with the upper copy
            self.hop.clear()
        self.flow()

    def lose(self, frame):
        self.unchecked.add(frame)

    # the upper copy's chain in, then the chain hop
    def flow(self):
        upper, lower = self.blocks
        while self.upstream and upper.upstream(*self.upstream[0]) != "wait":
            self.upstream.pop(0)
        while self.hopped < len(upper.drains):
            frame, words = upper.drains[self.hopped]
            if self.hopped in self.cuts:
                cut_frame, cut = self.cuts.pop(self.hopped)
                if cut_frame != frame:
                    raise RuntimeError(f"{self.name}: drain {self.hopped} is list {frame}, not {cut_frame}")
                self.cut_list(frame, words, cut)
                words = words[:cut]
            self.hop += [(word, index == K - 1, frame) for index, word in enumerate(words)]
            self.hopped += 1
        while self.hop and lower.upstream(*self.hop[0]) != "wait":
            self.hop.pop(0)

    def cut_list(self, frame, words, cut):
        # The bench cannot see how many words pass the hop before the reset, so the lower list may hold any
        # 1 to K - 1 of them.
        banks = [bank for bank in self.blocks[LOWER].copy.banks if bank.state == "wait" and bank.frame == frame]
        if len(banks) != 1 or self.hop:
            raise RuntimeError(f"{self.name}: the lower copy does not wait for list {frame} when it is cut")
        local = list(banks[0].entries)
        lists = []
        for taken in range(1, K):
            merged = model.merge(local, words[:taken], K)
            if all(merged != other for _, other in lists):
                lists.append((taken, merged))
        self.cut_lists.append((len(self.blocks[LOWER].drains), frame, lists))

    def summary(self):
        text = (f"{len(self.blocks[LOWER].drains)} lists, {self.count['map0']} + {self.count['map1']} map words, "
                f"{self.count['coord0']} + {self.count['coord1']} coordinate words")
        if self.upstream_words:
            text += f", {self.upstream_words} upstream words"
        return text

    def text(self):
        if self.upstream:
            raise RuntimeError(f"{self.name}: {len(self.upstream)} upstream words are never taken")
        if self.hop or self.cuts:
            raise RuntimeError(f"{self.name}: {len(self.hop)} words on the hop are never taken")
        out = [f"# generated by model/gen_cases.py from the reference model: {self.name}, {self.title}"]
        out += self.lines
        cut_lists = list(self.cut_lists)
        for index, (frame, words) in enumerate(self.blocks[LOWER].drains):
            if cut_lists and index >= cut_lists[0][0] and frame == cut_lists[0][1]:
                _, _, lists = cut_lists.pop(0)
                if all(words != merged for _, merged in lists):
                    raise RuntimeError(f"{self.name}: the model's cut list {frame} is none of the alternatives")
                for taken, merged in lists:
                    out.append(f"E {frame:x} 2 {taken}")
                    out += [f"X {word:012x}" for word in merged]
                continue
            if frame in self.unchecked and sum(f == frame for f, _ in self.blocks[LOWER].drains) > 1:
                raise RuntimeError(f"{self.name}: frame number {frame} is lost and drains twice")
            out.append(f"E {frame:x} {0 if frame in self.unchecked else 1} 0")
            out += [f"X {word:012x}" for word in words]
        if cut_lists:
            raise RuntimeError(f"{self.name}: a cut list never drains")
        return "\n".join(out) + "\n"


def pair_configs(rng, upper_tile=1, lower_tile=2):
    return (model.Config(tile=upper_tile, head=True, range_table=random_table(rng), doppler_table=random_table(rng)),
            model.Config(tile=lower_tile, head=False, range_table=random_table(rng), doppler_table=random_table(rng)))


def pair_frame(case, copy, number, tile, cells):
    case.write_tile(copy, number & 1, tile, cells)
    case.cells(copy, number & 1, cells)
    case.eof(copy, number)


def pair_workload(seed):
    case = PairCase("pair_workload", "both copies over six frames, each next frame written during the cells", seed)
    case.param("map_interval", 2)
    case.param("stall_out", 10)
    case.param("watchdog", 60000)
    rng = case.rng
    frames = 6
    for copy, cfg in enumerate(pair_configs(rng)):
        case.configure(copy, cfg)

    tiles = [[Tile(rng) for _ in range(frames)] for _ in (UPPER, LOWER)]
    cells = [[flagged_cells(case, tile, rng.randint(20, 60), rng.randint(40, 120)) for tile in row] for row in tiles]

    case.comment("whole tiles, the next one written while the cells of the last one run")
    for copy in (UPPER, LOWER):
        case.write_tile(copy, 0, tiles[copy][0])
    for number in range(frames):
        for copy in (UPPER, LOWER):
            case.cells(copy, number & 1, cells[copy][number])
            case.eof(copy, number)
            if number + 1 < frames:
                case.write_tile(copy, (number + 1) & 1, tiles[copy][number + 1])
    return case


def pair_reset_lower(seed):
    case = PairCase("pair_reset_lower", "lower copy reset alone during a frame's cells and the next frame's writes",
                    seed)
    case.param("map_interval", 2)
    case.param("stall_out", 20)
    case.param("watchdog", 40000)
    rng = case.rng
    upper_cfg, lower_cfg = pair_configs(rng, 3, 12)
    case.configure(UPPER, upper_cfg)
    case.configure(LOWER, lower_cfg)

    tiles = [[Tile(rng) for _ in range(6)] for _ in (UPPER, LOWER)]
    cells = [[flagged_cells(case, tile, 40, 100) if (copy, number) == (LOWER, 2)
              else flagged_cells(case, tile, rng.randint(15, 30), rng.randint(15, 30))
              for number, tile in enumerate(row)] for copy, row in enumerate(tiles)]

    for number in (0, 1):
        for copy in (UPPER, LOWER):
            pair_frame(case, copy, number, tiles[copy][number], cells[copy][number])

    case.comment("frame 2: the upper copy finishes it and goes on with frame 3 up to its end of frame")
    pair_frame(case, UPPER, 2, tiles[UPPER][2], cells[UPPER][2])
    upper_eof = case.count["coord0"]
    case.write_tile(UPPER, 1, tiles[UPPER][3], cells[UPPER][3])
    case.cells(UPPER, 1, cells[UPPER][3])

    case.comment("the lower copy is reset 40 cells into frame 2, while frame 3 is written")
    case.write_tile(LOWER, 0, tiles[LOWER][2], cells[LOWER][2])
    start = case.count["coord1"]
    case.cells(LOWER, 0, cells[LOWER][2][:40], out=2 * K)
    case.wait("map1", coord1=start)
    case.write_tile(LOWER, 1, tiles[LOWER][3], cells[LOWER][3])
    case.block_reset(LOWER, 6, coord0=upper_eof, coord1=start + 40)
    case.lose(2)
    case.cells(LOWER, 0, cells[LOWER][2][40:], wait_map=False)
    case.eof(LOWER, 2)

    case.comment("configure the lower copy again, write frame 3 again, and go on")
    case.wait("coord1", resets1=1, delay=20)
    case.configure(LOWER, lower_cfg)
    case.wait("map1", resets1=1)
    case.write_tile(LOWER, 1, tiles[LOWER][3], cells[LOWER][3])
    case.cells(LOWER, 1, cells[LOWER][3])
    case.eof(LOWER, 3)
    case.eof(UPPER, 3)
    for number in (4, 5):
        for copy in (UPPER, LOWER):
            pair_frame(case, copy, number, tiles[copy][number], cells[copy][number])
    return case


def pair_reset_upper(seed):
    case = PairCase("pair_reset_upper", "upper copy reset alone in the middle of its drain", seed)
    case.param("map_interval", 2)
    case.param("watchdog", 40000)
    rng = case.rng
    upper_cfg, lower_cfg = pair_configs(rng, 6, 5)
    case.configure(UPPER, upper_cfg)
    case.configure(LOWER, lower_cfg)

    tiles = [[Tile(rng) for _ in range(6)] for _ in (UPPER, LOWER)]
    cells = [[None] * 6 for _ in (UPPER, LOWER)]
    for copy in (UPPER, LOWER):
        for number in (0, 1, 4, 5):
            cells[copy][number] = flagged_cells(case, tiles[copy][number], rng.randint(15, 30), rng.randint(15, 30))
    # Weak local peaks below a full list of strong ones from above, so every cut point gives another list.
    cells[LOWER][2] = scattered_peaks(case, tiles[LOWER][2], 6, power=(0x1000, 0x1800))
    cells[UPPER][2] = scattered_peaks(case, tiles[UPPER][2], 40, power=(0x2000, 0xF000))
    cells[UPPER][3] = flagged_cells(case, tiles[UPPER][3], 30, 90)
    cells[LOWER][3] = flagged_cells(case, tiles[LOWER][3], 30, 60)

    for number in (0, 1):
        for copy in (UPPER, LOWER):
            pair_frame(case, copy, number, tiles[copy][number], cells[copy][number])

    case.comment("frame 2: the lower copy closes its part first and waits for the list from above")
    pair_frame(case, LOWER, 2, tiles[LOWER][2], cells[LOWER][2])
    lower_eof = case.count["coord1"]
    case.write_tile(UPPER, 0, tiles[UPPER][2], cells[UPPER][2])
    case.cells(UPPER, 0, cells[UPPER][2])
    case.write_tile(UPPER, 1, tiles[UPPER][3], cells[UPPER][3])
    case.wait("coord0", coord1=lower_eof, map0=case.count["map0"], delay=20)
    case.eof(UPPER, 2, cut=10)
    upper_eof = case.count["coord0"]

    case.comment("the upper copy is reset in the middle of drain 2, with frames 3 and 4 running on both copies")
    case.write_tile(LOWER, 1, tiles[LOWER][3], cells[LOWER][3])
    case.cells(LOWER, 1, cells[LOWER][3])
    case.eof(LOWER, 3)
    case.cells(UPPER, 1, cells[UPPER][3][:20])
    case.write_tile(UPPER, 0, tiles[UPPER][4], cells[UPPER][4])
    case.block_reset(UPPER, 6, coord0=upper_eof, delay=22)
    case.lose(3)
    case.cells(UPPER, 1, cells[UPPER][3][20:], wait_map=False)
    case.eof(UPPER, 3)

    case.comment("configure the upper copy again, write frame 4 again, and go on")
    case.wait("coord0", resets0=1, delay=20)
    case.configure(UPPER, upper_cfg)
    case.wait("map0", resets0=1)
    case.write_tile(UPPER, 0, tiles[UPPER][4], cells[UPPER][4])
    for number in (4, 5):
        for copy in (UPPER, LOWER):
            pair_frame(case, copy, number, tiles[copy][number], cells[copy][number])
    return case


def pair_random(seed):
    case = PairCase("pair_random", "random maps, cells and configuration on both copies, back-pressure everywhere",
                    seed)
    rng = case.rng
    for name in ("gap_map0", "gap_coord0", "gap_map1", "gap_coord1", "stall_out"):
        case.param(name, rng.randint(10, 60))
    case.param("watchdog", 60000)
    # Tile IDs 0 to 7 above and 8 to 15 below, so no two entries of a list have equal keys.
    settings = list(pair_configs(rng, rng.randrange(8), 8 + rng.randrange(8)))
    for copy in (UPPER, LOWER):
        case.configure(copy, settings[copy])

    for number in range(20):
        buffer = number & 1
        for copy in (UPPER, LOWER):
            # Narrow power ranges give plateaus and equal powers.
            low = rng.choice([0x0100, 0x1000, 0xFFF0])
            tile = Tile(rng, low, min(0xFFFF, low + rng.choice([3, 0x0300, 0x2000, 0xFFFF])))
            cells = flagged_cells(case, tile, rng.randint(0, 40), rng.randint(0, 40))
            case.write_tile(copy, buffer, tile, cells)
            split = rng.randint(0, len(cells))
            case.cells(copy, buffer, cells[:split])
            if rng.random() < 0.3:
                settings[copy] = model.Config(tile=8 * copy + rng.randrange(8), head=copy == UPPER,
                                              range_table=rng.choice([random_table(rng, 30), wild_table(rng)]),
                                              doppler_table=rng.choice([random_table(rng, 30), wild_table(rng)]))
                case.configure(copy, settings[copy], load_tables=rng.random() < 0.7)
            case.cells(copy, buffer, cells[split:], wait_map=False)
            case.eof(copy, number % 16)
    return case


def column_list(case, tiles, count, power=(0x1000, 0xFFFF)):
    """A sorted list as the copies above would send it, no cell of a tile twice."""
    rng = case.rng
    places = set()
    entries = []
    while len(entries) < count:
        place = (rng.choice(tiles), rng.randint(1, 62), rng.randrange(model.BINS))
        if place in places:
            continue
        places.add(place)
        entries.append(model.pack_entry(*place, rng.randint(-64, 64), rng.randint(-64, 64), rng.randint(*power)))
    return model.merge([], entries, K)


def pair_upstream(seed):
    case = PairCase("pair_upstream", "u_upper below two more copies, their lists merged through both copies", seed)
    case.param("map_interval", 2)
    case.param("gap_up", 30)
    case.param("gap_coord0", 10)
    case.param("stall_out", 15)
    case.param("watchdog", 40000)
    rng = case.rng
    frames = 10
    upper_cfg, lower_cfg = pair_configs(rng, 6, 9)
    upper_cfg.head = False
    case.configure(UPPER, upper_cfg)
    case.configure(LOWER, lower_cfg)

    # Tiles 5 and 10 above differ in every tile bit, and ten frame numbers reach bit 3 of chain_in_frame.
    sent = set()
    for number in range(frames):
        tiles = [Tile(rng) for _ in (UPPER, LOWER)]
        cells = [flagged_cells(case, tile, rng.randint(4, 16), rng.randint(5, 20)) for tile in tiles]
        upper_start = case.count["coord0"]
        pair_frame(case, UPPER, number, tiles[UPPER], cells[UPPER])
        upper_eof = case.count["coord0"]
        pair_frame(case, LOWER, number, tiles[LOWER], cells[LOWER])

        words = column_list(case, (5, 10), rng.randint(6, K))
        sent.update(word for word in words if word)
        timing = number % 3 if number + 1 < frames else 0
        if timing == 0:
            case.comment(f"list {number} offered with the upper copy's cells, so it waits for that end of frame")
            case.wait("up", coord0=upper_start + 1)
        elif timing == 1:
            case.comment(f"list {number} offered while the next frame's cells take the insertion slot")
            case.wait("up", coord0=upper_eof + 2)
        else:
            case.comment(f"list {number} offered after both copies have ended the frame")
            case.wait("up", coord1=case.count["coord1"], delay=40)
        case.upstream_list(number, words)

    # A stuck chain_in_data pin passes unless its bit takes both values in entries that reach the lists below.
    kept = [word for _, words in case.blocks[LOWER].drains for word in words if word in sent]
    for bit in range(48):
        if len({(word >> bit) & 1 for word in kept}) < 2:
            raise RuntimeError(f"{case.name}: bit {bit} of the upstream entries never toggles in the lists below")
    return case


PAIR_RUNS = [pair_workload, pair_reset_lower, pair_reset_upper, pair_random, pair_upstream]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--out", default=os.path.relpath(os.path.join(root, "tests", "cases")))
    parser.add_argument("--check", action="store_true", help="compare with the files in --out, write nothing")
    parser.add_argument("--plusargs", action="store_true", help="print the bench plusargs of every run")
    args = parser.parse_args()

    if args.plusargs:
        print(" ".join(f'"+test={run(1).name}"' for run in RUNS))
        return 0

    differ = []
    for seed, run in list(enumerate(RUNS + PAIR_RUNS, start=1)) + ECO1_RUNS + F140_RUNS + RESET_LOCK_RUNS:
        case = run(seed)
        path = os.path.join(args.out, f"{case.name}.case")
        text = case.text()
        if args.check:
            if not os.path.exists(path) or open(path).read() != text:
                differ.append(path)
            continue
        os.makedirs(args.out, exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
        print(f"{path}: {case.summary()}")
    if differ:
        print("cases differ from the generator: " + " ".join(differ))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
