#!/usr/bin/env python3
"""Hand-worked cases for the pkd reference model."""

import itertools
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
try:
    import pkd_model as m
except Exception:
    traceback.print_exc(file=sys.stdout)
    print("0 passed, 1 failed")
    sys.exit(1)


def expect(actual, expected, what=""):
    if actual != expected:
        raise AssertionError(f"{what}: got {actual!r}, expected {expected!r}")


def flat_tile(value=10):
    return [[value] * m.BINS for _ in range(m.RANGES)]


def memory_with(tile, buffer=0):
    mem = m.MapMemory()
    mem.load_tile(buffer, tile)
    return mem


def peaks_of_row(cfg, mem, buffer, r):
    return [c for c in range(m.BINS) if m.make_entry(cfg, mem, buffer, r, c) is not None]


def entry_of(power, tile=0, range_bin=1, doppler=0):
    return m.pack_entry(tile, range_bin, doppler, 0, 0, power)


# A non-identity table: point 32 is off the identity line so that d = +64 shows it is
# read, and points 16 and 17 fall so that the fraction term rounds a negative product.
SKEWED_TABLE = m.identity_table()
SKEWED_TABLE[0] = -70
SKEWED_TABLE[16] = 10
SKEWED_TABLE[17] = 7
SKEWED_TABLE[32] = 100


# Interpolation

def test_worked_case_offset_and_power():
    expect(m.offset(100, 200, 150), 21, "d")
    expect(m.peak_power(200, 100, 150, 21, 0, 0, 0), 202, "power")


def test_worked_case_through_the_map():
    tile = flat_tile()
    tile[9][20] = 100
    tile[10][20] = 200
    tile[11][20] = 150
    tile[10][19] = 50
    tile[10][21] = 50
    mem = memory_with(tile, buffer=1)
    entry = m.make_entry(m.Config(tile=6), mem, 1, 10, 20)
    expect(m.unpack_entry(entry),
           {"tile": 6, "range": 10, "doppler": 20, "range_offset": 21, "doppler_offset": 0, "power": 202},
           "entry")
    expect(entry, 0x6294_1500_00CA, "entry word")


def test_offset_extremes():
    expect(m.offset(200, 200, 100), -64, "a = b")
    expect(m.offset(150, 200, 150), 0, "a = c")
    expect(m.offset(100, 200, 200), 64, "b = c")
    expect(m.offset(200, 200, 200), 0, "D = 0")


def test_offset_saturates_off_peak():
    # Not a peak (|a - c| > |D|), so only the saturation bounds the result.
    expect(m.offset(0, 100, 300), 64, "positive")
    expect(m.offset(300, 100, 0), -64, "negative")


def test_rounding_ties_away_from_zero():
    # 64 * 2 / 256 = 0.5 and 64 * 42 / 256 = 10.5
    expect(m.offset(100, 229, 102), 1, "+0.5")
    expect(m.offset(102, 229, 100), -1, "-0.5")
    expect(m.offset(100, 249, 142), 11, "+10.5")
    expect(m.offset(142, 249, 100), -11, "-10.5")
    expect(m.offset(100, 229, 101), 0, "64 / 257 rounds down")


def test_power_rounding():
    expect(m.peak_power(1000, 0, 128, 2, 0, 0, 0), 1001, "256 / 512 rounds up")
    expect(m.peak_power(1000, 0, 255, 1, 0, 0, 0), 1000, "255 / 512 rounds down")
    expect(m.peak_power(1000, 0, 100, 1, 0, 156, 1), 1001, "rounded on the sum of both axes")
    expect(m.peak_power(1000, 150, 100, -21, 0, 0, 0), 1002, "sign of a - c does not matter")


def test_power_saturation():
    expect(m.peak_power(0xFFF0, 0, 1024, 1, 0, 0, 0), 0xFFF2, "below the limit")
    expect(m.peak_power(0xFFFE, 0, 512, 1, 0, 0, 0), 0xFFFF, "exactly at the limit")
    expect(m.peak_power(0xFFFE, 0, 1024, 1, 0, 0, 0), 0xFFFF, "one over")
    expect(m.peak_power(0xFFFF, 0, 0xFFFF, 64, 0, 0xFFFF, 64), 0xFFFF, "largest terms")


# Table correction

def test_identity_table_returns_d():
    table = m.identity_table()
    expect(table[0], -64, "t[0]")
    expect(table[32], 64, "t[32]")
    for d in range(-64, 65):
        expect(m.correct(d, table), d, f"identity at {d}")


def test_skewed_table():
    cases = {-64: -70, -63: -67, -1: 7, 0: 10, 1: 9, 2: 9, 3: 8, 4: 7, 63: 90, 64: 100}
    for d, expected in cases.items():
        expect(m.correct(d, SKEWED_TABLE), expected, f"table at {d}")


def test_d_plus_64_through_the_map():
    tile = flat_tile()
    tile[29][10] = 100
    tile[30][10] = 200
    tile[31][10] = 200
    tile[30][9] = 50
    tile[30][11] = 50
    mem = memory_with(tile)
    expect(m.make_entry(m.Config(), mem, 0, 31, 10), None, "lower cell of the pair")
    for table, roff, doff in ((m.identity_table(), 64, 0), (SKEWED_TABLE, 100, 10)):
        cfg = m.Config(range_table=table, doppler_table=table)
        fields = m.unpack_entry(m.make_entry(cfg, mem, 0, 30, 10))
        expect((fields["range_offset"], fields["doppler_offset"], fields["power"]), (roff, doff, 213),
               "offsets and power")


# Peak test

def test_plateau_across_the_wrap_reports_bin_0():
    tile = flat_tile()
    tile[40][63] = 200
    tile[40][0] = 200
    tile[40][1] = 100
    tile[39][0] = 50
    tile[41][0] = 50
    mem = memory_with(tile)
    expect(peaks_of_row(m.Config(), mem, 0, 40), [0], "peaks")
    for table, doff in ((m.identity_table(), -64), (SKEWED_TABLE, -70)):
        fields = m.unpack_entry(m.make_entry(m.Config(doppler_table=table), mem, 0, 40, 0))
        expect((fields["doppler_offset"], fields["range_offset"], fields["power"]), (doff, 0, 213),
               "bin 0 entry")


def test_flat_doppler_at_bin_0_gives_zero_offset():
    tile = flat_tile()
    for c in (63, 0, 1):
        tile[20][c] = 200
    tile[19][0] = 100
    tile[21][0] = 150
    mem = memory_with(tile)
    expect(peaks_of_row(m.Config(), mem, 0, 20), [0], "peaks")
    fields = m.unpack_entry(m.make_entry(m.Config(), mem, 0, 20, 0))
    expect((fields["range_offset"], fields["doppler_offset"], fields["power"]), (21, 0, 202), "entry")


def test_saturated_ridge_row():
    tile = flat_tile(0x1000)
    tile[8] = [0x2000] * m.BINS
    tile[7] = [0xFFFF] * m.BINS
    mem = memory_with(tile)
    expect(peaks_of_row(m.Config(), mem, 0, 7), [0], "peaks")
    fields = m.unpack_entry(m.make_entry(m.Config(), mem, 0, 7, 0))
    # 64 * 4096 / 118782 = 2.21, and 65535 + (4096 * 2 + 256) / 512 saturates
    expect((fields["range_offset"], fields["doppler_offset"], fields["power"]), (2, 0, 0xFFFF), "entry")


def test_single_cell_peak_at_bin_63():
    tile = flat_tile()
    tile[5][63] = 300
    tile[5][0] = 299
    mem = memory_with(tile)
    expect(peaks_of_row(m.Config(), mem, 0, 5), [63], "peaks")
    tile[5][0] = 300
    mem = memory_with(tile)
    expect(peaks_of_row(m.Config(), mem, 0, 5), [0], "equal right neighbour at the wrap")


def test_raster_ties_inside_the_window():
    win = [[10, 10, 10], [10, 50, 10], [10, 10, 10]]
    expect(m.is_peak(win, 5, 5), True, "clear peak")
    for row, column, expected in ((0, 0, False), (0, 1, False), (0, 2, False), (1, 0, False),
                                  (1, 2, True), (2, 0, True), (2, 1, True), (2, 2, True)):
        tied = [list(line) for line in win]
        tied[row][column] = 50
        expect(m.is_peak(tied, 5, 5), expected, f"tie at {row},{column}")
        expect(m.is_peak([[v + 1 if (i, j) == (row, column) else v for j, v in enumerate(line)]
                          for i, line in enumerate(tied)], 5, 5), False, f"higher at {row},{column}")


def test_halo_rows_never_report():
    tile = flat_tile()
    tile[0][5] = 1000
    tile[63][5] = 1000
    mem = memory_with(tile)
    expect(m.make_entry(m.Config(), mem, 0, 0, 5), None, "range 0")
    expect(m.make_entry(m.Config(), mem, 0, 63, 5), None, "range 63")
    expect(m.is_peak([[0] * 3, [0, 1000, 0], [0] * 3], 0, 5), False, "is_peak at range 0")
    expect(m.make_entry(m.Config(), mem, 0, 1, 5), None, "below a halo peak")


def test_u_shaped_plateau_gives_two_peaks():
    # The 3x3 rule sees each arm's top alone, so a plateau joined only below its first
    # row reports one cell per arm.
    tile = flat_tile()
    tile[10][2] = 500
    tile[10][6] = 500
    for c in range(2, 7):
        tile[11][c] = 500
    mem = memory_with(tile)
    found = [(r, c) for r in (10, 11) for c in range(m.BINS) if m.make_entry(m.Config(), mem, 0, r, c)]
    expect(found, [(10, 2), (10, 6)], "peaks")


def test_peak_test_against_dilation():
    # A peak equals the 3x3 dilation and has no equal cell earlier in window order.
    generator = random.Random(7)
    for _ in range(4):
        tile = [[generator.choice((3, 4, 5, 6)) for _ in range(m.BINS)] for _ in range(m.RANGES)]
        mem = memory_with(tile)
        for r in range(1, m.RANGES - 1):
            for c in range(m.BINS):
                cells = [(r + dr, (c + dc) % m.BINS, dr, dc) for dr in (-1, 0, 1) for dc in (-1, 0, 1)]
                b = tile[r][c]
                dilation = max(tile[row][col] for row, col, _, _ in cells)
                earlier = [tile[row][col] for row, col, dr, dc in cells
                           if dr == -1 or (dr == 0 and dc == -1 and c != 0) or (dr == 0 and dc == 1 and c == 63)]
                expected = b == dilation and b not in earlier
                expect(m.is_peak(m.window(mem, 0, r, c), r, c), expected, f"cell {r},{c}")


def test_interpolation_bounds_at_peaks():
    generator = random.Random(11)
    found = 0
    for _ in range(4):
        tile = [[generator.randrange(0, 0x10000, 0x800) for _ in range(m.BINS)] for _ in range(m.RANGES)]
        tile[30] = [0x9000] * m.BINS
        mem = memory_with(tile)
        for r in range(1, m.RANGES - 1):
            for c in range(m.BINS):
                win = m.window(mem, 0, r, c)
                if not m.is_peak(win, r, c):
                    continue
                found += 1
                b = win[1][1]
                for a, cc, axis in ((win[0][1], win[2][1], "range"), (win[1][0], win[1][2], "doppler")):
                    curvature = a - 2 * b + cc
                    flat = axis == "doppler" and c == 0 and a == b == cc
                    if not (curvature < 0 or flat):
                        raise AssertionError(f"{axis} curvature {curvature} at {r},{c}")
                    if abs(a - cc) > abs(curvature):
                        raise AssertionError(f"{axis} quotient over one half at {r},{c}")
                entry = m.make_entry(m.Config(), mem, 0, r, c)
                if entry == 0 or m.unpack_entry(entry)["power"] < b:
                    raise AssertionError(f"entry {entry:#x} at {r},{c}")
    if found < 100:
        raise AssertionError(f"only {found} peaks in the random maps")


# Map memory and words

def test_map_addressing():
    expect(m.addr(1, 63, 31), 0xFFF, "top address")
    expect(m.addr(0, 1, 0), 0x020, "range step")
    expect(m.bank_of(5, 3), 3, "bank")
    expect(m.row_of(1, 63, 31), 511, "row")
    expect(m.MapMemory.addr(0, 2, 3), 0x043, "method form")
    mem = m.MapMemory()
    mem.write(m.addr(0, 3, 4), 0xBBBB_AAAA)
    expect(mem.power(0, 3, 8), 0xAAAA, "even bin")
    expect(mem.power(0, 3, 9), 0xBBBB, "odd bin")
    mem.write(m.addr(0, 3, 4), 0x1111_2222)
    expect(mem.power(0, 3, 9), 0x1111, "later write wins")
    try:
        mem.power(1, 3, 8)
    except m.UnwrittenWordError:
        pass
    else:
        raise AssertionError("an unwritten word was read")


def test_tile_words_and_window_wrap():
    tile = [[(r << 8) | c for c in range(m.BINS)] for r in range(m.RANGES)]
    words = m.map_words_for_tile(1, tile)
    expect(len(words), 2048, "word count")
    expect(words[0], (0x800, 0x0001_0000), "first word")
    expect(words[-1], (0xFFF, 0x3F3F_3F3E), "last word")
    mem = memory_with(tile, buffer=1)
    expect(m.window(mem, 1, 5, 0),
           [[0x43F, 0x400, 0x401], [0x53F, 0x500, 0x501], [0x63F, 0x600, 0x601]], "window at bin 0")
    expect(m.window(mem, 1, 62, 63)[2], [0x3F3E, 0x3F3F, 0x3F00], "window at bin 63")


def test_neighbourhood_uses_six_banks():
    for r in range(1, m.RANGES - 1):
        for c in range(m.BINS):
            pairs = {(c - 1) % m.BINS // 2, c // 2, (c + 1) % m.BINS // 2}
            banks = {m.bank_of(row, pair) for row in (r - 1, r, r + 1) for pair in pairs}
            expect(len(banks), 6, f"banks of cell {r},{c}")


# Map port

def offer_words(port, words, cycles, reads=lambda port: 0, releases=None):
    """Offers the words in order, one a cycle until taken. Returns map_ready of each cycle, cycle 1 first."""
    readies = []
    waiting = list(words)
    for cycle in range(1, cycles + 1):
        valid = bool(waiting)
        ready = port.cycle(valid, waiting[0] if valid else 0, reads(port), (releases or {}).get(cycle))
        if valid and ready:
            waiting.pop(0)
        readies.append(ready)
    return readies


def test_map_ready_table():
    port = m.MapPort()
    expect(port.ready(), True, "empty port register")

    port.held = m.addr(1, 4, 6)
    expect(port.ready(), True, "first word after a cold reset")
    port.last_buffer = 0
    port.in_use = [True, True]
    expect(port.ready(), False, "word switching to a buffer in use")
    port.in_use[1] = False
    expect(port.ready(), True, "word switching to a free buffer")
    port.buffered[m.bank_of_addr(port.held)] = 4
    expect(port.ready(), False, "free buffer, full write buffer")
    port.buffered[m.bank_of_addr(port.held)] = 3
    expect(port.ready(), True, "free buffer, three words buffered")
    port.in_use[1] = True
    port.last_buffer = 1
    expect(port.ready(), True, "word for the buffer being written")


def test_map_ready_one_word_a_cycle():
    port = m.MapPort()
    words = [m.addr(0, r, p) for r in range(4) for p in range(m.PAIRS)]
    expect(offer_words(port, words, len(words)), [True] * len(words), "map_ready")
    expect(port.held, words[-1], "last word in the port register")


def test_map_ready_waits_for_the_lock():
    # Frame 0 in buffer 0, frame 1 in buffer 1, then frame 2's first word for buffer 0. Frame 0's end of frame is
    # taken at edge 7 with the block empty and stands in the issue register in cycle 10.
    port = m.MapPort()
    words = [m.addr(0, 1, 0), m.addr(0, 1, 1), m.addr(1, 1, 0), m.addr(1, 1, 1), m.addr(0, 5, 0), m.addr(0, 5, 1)]
    readies = offer_words(port, words, 11, releases={10: 0})
    expect(readies, [True] * 5 + [False] * 5 + [True], "map_ready")
    expect(port.held, m.addr(0, 5, 1), "frame 2's second word in the port register")


def test_map_ready_full_write_buffer_costs_one_cycle():
    # Every word goes to bank 0, and the gather reads bank 0 in every cycle that its write buffer is not full.
    port = m.MapPort()
    words = [m.addr(0, 0, 2 * pair) for pair in range(16)]
    readies = offer_words(port, words, 14, reads=lambda port: 1 if port.buffered[0] < 4 else 0)
    expect(readies, [True] * 5 + [False, True, True] * 3, "map_ready")


def test_warm_reset_keeps_the_locks():
    # Frame 0 in buffer 0 is being read and frame 1 in buffer 1 is still to be read when the block alone is reset.
    # Frame 2's first word waits for buffer 0 after the reset, and frame 3's first word for buffer 1.
    port = m.MapPort()
    offer_words(port, [m.addr(0, 1, 0), m.addr(1, 1, 0)], 3)
    port.reset()
    expect(port.in_use, [True, True], "locks after a warm reset")
    readies = offer_words(port, [m.addr(0, 2, 0), m.addr(0, 2, 1)], 4, releases={3: 0})
    expect(readies, [True, False, False, True], "map_ready after a warm reset")
    port.held = m.addr(1, 3, 0)
    expect(port.ready(), False, "frame 3's first word while frame 1 is unread")


def test_warm_reset_releases_a_lost_end_of_frame():
    # Frame 0's end of frame is taken and then lost with the reset, so buffer 0 is released. Frame 1's end of
    # frame is issued before the reset and its lock ends then.
    port = m.MapPort()
    offer_words(port, [m.addr(0, 1, 0), m.addr(1, 1, 0)], 3)
    port.cycle(eof_taken=0)
    port.cycle(eof_taken=1)
    port.cycle(release=1)
    expect(port.eof_pending, {0}, "end of frame in flight")
    port.reset()
    expect(port.in_use, [False, False], "locks after a warm reset that lost frame 0's end of frame")
    expect(port.eof_pending, set(), "ends of frame in flight after the reset")


def test_cold_reset_clears_the_locks():
    port = m.MapPort()
    offer_words(port, [m.addr(0, 1, 0), m.addr(1, 1, 0)], 3)
    port.reset(cold=True)
    expect((port.in_use, port.last_buffer), ([False, False], 0), "lock record after a cold reset")


def test_map_port_refuses_a_read_of_a_full_bank():
    port = m.MapPort()
    port.buffered[3] = 4
    try:
        port.cycle(reads=1 << 3)
    except ValueError:
        return
    raise AssertionError("a read of bank 3 with a full write buffer was accepted")


def test_coordinate_words():
    expect(m.cell_word(1, 62, 63), 0x1FBF, "cell")
    expect(m.eof_word(5), 0x4005, "end of frame")
    words = m.config_words(m.Config(tile=3, head=False))
    expect(len(words), 67, "packet length")
    expect(words[0], 0x8043, "header")
    expect(words[1], 0xC0C0, "range point 0")
    expect(words[33], 0xC040, "range point 32")
    expect(words[34], 0xC0C0, "Doppler point 0")
    expect(m.config_words(m.Config(tile=15), load_tables=False), [0x801F], "header only")


def test_ingress_configuration():
    ingress = m.Ingress()
    expect(ingress.cfg, m.Config(), "after reset")
    ingress.take(0xC07F)
    expect(ingress.cfg, m.Config(), "payload without a header is ignored")

    wanted = m.Config(tile=9, head=False, range_table=SKEWED_TABLE, doppler_table=SKEWED_TABLE)
    for word in m.config_words(wanted):
        ingress.take(word)
    expect(ingress.cfg, wanted, "full packet")

    packet = m.config_words(m.Config(tile=2))
    for word in packet[:11]:
        ingress.take(word)
    expect(ingress.take(m.cell_word(0, 4, 5)), ("cell", 0, 4, 5), "cell cuts the packet")
    ingress.take(0xC000)
    expect(ingress.cfg.range_table, m.identity_table()[:10] + SKEWED_TABLE[10:], "points 0 to 9 written")
    expect(ingress.cfg.doppler_table, SKEWED_TABLE, "Doppler table untouched")
    expect((ingress.cfg.tile, ingress.cfg.head), (2, True), "header applied")

    expect(ingress.take(0x2000 | m.cell_word(0, 62, 3)), ("cell", 0, 62, 3), "reserved cell bit")
    expect(ingress.take(0x3FF0 | m.eof_word(9)), ("eof", 9), "reserved end-of-frame bits")
    expect(ingress.take(0xBFA4), ("header", 4, False), "reserved header bits")
    ingress.take(0xFF00)
    expect(ingress.cfg.range_table, m.identity_table()[:10] + SKEWED_TABLE[10:], "header without load")


def test_entry_fields():
    word = m.pack_entry(0xA, 62, 63, -1, 1, 0x1234)
    expect(word, 0xAFBF_FF01_1234, "packed")
    expect(m.unpack_entry(word),
           {"tile": 10, "range": 62, "doppler": 63, "range_offset": -1, "doppler_offset": 1, "power": 0x1234},
           "unpacked")
    expect(m.sort_key(word), 0x1234_5040, "key")
    expect(m.sort_key(0), 0xFFFF, "empty slot key")


# Sort and merge

def test_equal_powers_in_both_orders():
    ordered = [
        m.pack_entry(3, 40, 40, 0, 0, 0x2000),
        m.pack_entry(1, 5, 9, 0, 0, 0x1234),
        m.pack_entry(1, 5, 10, 0, 0, 0x1234),
        m.pack_entry(1, 6, 0, 0, 0, 0x1234),
        m.pack_entry(2, 1, 0, 0, 0, 0x1234),
    ]
    for arrival in itertools.permutations(ordered):
        bank = []
        for entry in arrival:
            m.insert(bank, entry, 32)
        expect(bank, ordered, "insertion order")
        cut = []
        for entry in arrival:
            m.insert(cut, entry, 2)
        expect(cut, ordered[:2], "cut-off at K = 2")
    expect(m.merge(ordered[3:], ordered[:3], 4), ordered[:4], "upstream holds the strongest")
    expect(m.merge(ordered[:3], ordered[3:], 4), ordered[:4], "local holds the strongest")


def test_equal_keys_keep_arrival_order():
    first = m.pack_entry(4, 7, 7, 5, 5, 0x0800)
    second = m.pack_entry(4, 7, 7, -5, -5, 0x0800)
    bank = [m.pack_entry(0, 1, 1, 0, 0, 0x0900)]
    m.insert(bank, first, 4)
    m.insert(bank, second, 4)
    expect(bank[1:], [first, second], "first stays ahead")
    expect(m.merge([second], [first], 3), [second, first, 0], "local goes first in a merge")


def test_full_bank_drops_the_weakest():
    bank = [entry_of(power) for power in (50, 40, 30)]
    expect(m.insert(bank, entry_of(10), 3), None, "below all held entries")
    expect(m.insert(bank, entry_of(30, doppler=1), 3), None, "equal power, later Doppler")
    expect(m.insert(bank, entry_of(35), 3), 2, "position")
    expect(bank, [entry_of(50), entry_of(40), entry_of(35)], "bank")
    slots = [0] * 4
    m.insert(slots, entry_of(1), 4)
    expect(slots, [entry_of(1), 0, 0, 0], "ahead of empty slots")


def test_merge_skips_empty_words():
    local = [entry_of(7), entry_of(9)]
    upstream = [entry_of(8), 0, 0, 0]
    expect(m.merge(local, upstream, 4), [entry_of(9), entry_of(8), entry_of(7), 0], "merged")
    expect(m.merge([], [0, 0], 2), [0, 0], "empty frame")


# List banks and the upstream rules

def test_chain_head_drains_at_end_of_frame():
    copy = m.Copy(K=3)
    copy.local_entry(0, entry_of(5))
    copy.local_entry(0, entry_of(6))
    expect(copy.upstream(entry_of(9), False, 0), "discarded", "head discards")
    copy.local_eof(0)
    expect(copy.drains, [(0, [entry_of(6), entry_of(5), 0])], "drain")


def test_merge_of_one_frame():
    copy = m.Copy(K=4, head=False)
    expect(copy.upstream(entry_of(9), False, 6), "wait", "newer than every local frame")
    copy.local_entry(0, entry_of(5))
    copy.local_eof(6)
    expect(copy.waiting_frames(), [6], "bank 0 waits")
    expect(copy.upstream(entry_of(9), False, 6), "taken", "rule 2")
    expect(copy.upstream(0, False, 6), "taken", "empty word")
    expect(copy.upstream(entry_of(4), False, 6), "taken", "third word")
    expect(copy.drains, [], "no drain before last")
    expect(copy.upstream(0, True, 6), "taken", "last")
    expect(copy.drains, [(6, [entry_of(9), entry_of(5), entry_of(4), 0])], "drain")


def test_cut_upstream_list_closed_by_next_frame():
    copy = m.Copy(K=4, head=False)
    copy.local_entry(1, entry_of(20, range_bin=2))
    copy.local_eof(3)
    expect(copy.upstream(entry_of(30, tile=1), False, 3), "taken", "first word of frame 3")
    expect(copy.upstream(entry_of(10, tile=1), False, 3), "taken", "second word of frame 3")

    expect(copy.upstream(entry_of(40, tile=1), False, 4), "wait", "frame 4 before the local end of frame")
    expect(copy.drains, [(3, [entry_of(30, tile=1), entry_of(20, range_bin=2), entry_of(10, tile=1), 0])],
           "cut list drained by rule 1")

    copy.local_entry(0, entry_of(25))
    copy.local_eof(4)
    expect(copy.upstream(entry_of(40, tile=1), False, 4), "taken", "frame 4 after its local end of frame")
    for _ in range(2):
        copy.upstream(0, False, 4)
    expect(copy.upstream(0, True, 4), "taken", "last of frame 4")
    expect(copy.drains[1], (4, [entry_of(40, tile=1), entry_of(25), 0, 0]), "frame 4")


def test_stale_upstream_words_after_reset():
    copy = m.Copy(K=4, head=False)
    copy.local_entry(0, entry_of(20))
    copy.local_eof(2)
    expect(copy.upstream(entry_of(30, tile=1), False, 2), "taken", "before the reset")

    copy.reset()
    expect((copy.head, copy.waiting_frames(), copy.queue), (True, [], []), "after the reset")
    expect(copy.upstream(entry_of(31, tile=1), False, 2), "discarded", "head after reset")
    copy.set_head(False)
    expect(copy.upstream(entry_of(31, tile=1), False, 2), "wait", "no local frame since the reset")

    copy.local_entry(1, entry_of(21))
    copy.local_eof(3)
    expect(copy.upstream(entry_of(31, tile=1), False, 2), "discarded", "rule 3")
    expect(copy.upstream(0, True, 2), "discarded", "rule 3 on the last word")
    expect(copy.waiting_frames(), [3], "frame 3 still waits")
    expect(copy.upstream(entry_of(32, tile=1), True, 3), "taken", "frame 3")
    expect(copy.drains, [(3, [entry_of(32, tile=1), entry_of(21), 0, 0])], "only frame 3 drains")


def test_wrong_head_flag_corrected():
    copy = m.Copy(K=2, head=False)
    copy.local_entry(1, entry_of(15))
    copy.local_eof(15)
    copy.local_entry(0, entry_of(16))
    copy.local_eof(0)
    copy.local_entry(1, entry_of(17))
    copy.local_entry(0, entry_of(18))
    expect(copy.waiting_frames(), [0, 15], "both banks wait")
    expect(len(copy.queue), 2, "next frame held in the queue")

    copy.set_head(True)
    expect(copy.drains, [(15, [entry_of(15), 0]), (0, [entry_of(16), 0])], "older frame first across the wrap")
    copy.local_eof(1)
    expect(copy.drains[2], (1, [entry_of(17), 0]), "queued frame")
    expect(copy.banks[0].entries, [entry_of(18)], "entry behind it")


def test_rule_1_closes_both_banks_older_first():
    copy = m.Copy(K=2, head=False)
    copy.local_eof(4)
    copy.local_eof(5)
    expect(copy.upstream(entry_of(1), False, 6), "wait", "frame 6")
    expect([frame for frame, _ in copy.drains], [4, 5], "drain order")


def test_two_copies_match_merge():
    generator = random.Random(3)
    upper = m.Copy(K=8)
    lower = m.Copy(K=8, head=False)
    expected = []
    for frame in range(20):
        buffer = frame & 1
        upper_entries = [entry_of(generator.randrange(1, 64), tile=1, range_bin=r)
                         for r in range(1, 1 + generator.randrange(12))]
        lower_entries = [entry_of(generator.randrange(1, 64), tile=2, range_bin=r)
                         for r in range(1, 1 + generator.randrange(12))]
        for entry in upper_entries:
            upper.local_entry(buffer, entry)
        upper.local_eof(frame % 16)
        for entry in lower_entries:
            lower.local_entry(buffer, entry)
        lower.local_eof(frame % 16)

        drained_frame, words = upper.drains[-1]
        for index, word in enumerate(words):
            expect(lower.upstream(word, index == len(words) - 1, drained_frame), "taken", f"word {index}")
        expected.append((frame % 16, m.merge(lower_entries, upper.drains[-1][1], 8)))
    expect(lower.drains, expected, "lower drains")


# Whole block

def test_block_configuration_and_reset():
    tile = flat_tile()
    tile[10][20] = 200
    tile[9][20] = 100
    tile[11][20] = 150
    tile[30][40] = 300
    block = m.Block(K=4)
    for address, data in m.map_words_for_tile(0, tile):
        block.map_write(address, data)

    for word in m.config_words(m.Config(tile=5, head=False), load_tables=False):
        block.coord(word)
    block.coord(m.cell_word(0, 10, 20))
    block.coord(m.cell_word(0, 10, 21))
    for word in m.config_words(m.Config(tile=7, head=False, range_table=SKEWED_TABLE)):
        block.coord(word)
    block.coord(m.cell_word(0, 30, 40))
    block.coord(m.eof_word(0))
    expect(block.copy.waiting_frames(), [0], "not the head")
    expect(block.upstream(0, True, 0), "taken", "upstream last")
    first = m.pack_entry(5, 10, 20, 21, 0, 202)
    second = m.pack_entry(7, 30, 40, 10, 0, 300)
    expect(block.drains, [(0, [second, first, 0, 0])], "old and new configuration")

    block.reset()
    expect(block.ingress.cfg, m.Config(), "configuration after reset")
    block.coord(m.cell_word(0, 10, 20))
    block.coord(m.eof_word(2))
    expect(block.drains[1], (2, [m.pack_entry(0, 10, 20, 21, 0, 202), 0, 0, 0]), "map kept, head again")


# Static-target notch of revision pkd_eco1

def test_notch_header_bit():
    expect(m.config_words(m.Config(tile=3, head=False, notch=True))[0], 0x8063, "header with tables")
    expect(m.config_words(m.Config(tile=12, notch=True), load_tables=False), [0x803C], "header only")
    expect(m.config_words(m.Config(tile=12), load_tables=False), [0x801C], "notch clear")
    try:
        m.Ingress("pkd_eco2")
    except ValueError:
        return
    raise AssertionError("an unknown revision was accepted")


def test_notch_register_by_revision():
    release = m.Ingress()
    revision = m.Ingress("pkd_eco1")
    for ingress in (release, revision):
        expect(ingress.cfg.notch, False, f"{ingress.revision} after reset")
        ingress.take(0x8035)
    expect(release.cfg, m.Config(tile=5), "release 1.3 ignores bit 5")
    expect(revision.cfg, m.Config(tile=5, notch=True), "pkd_eco1 sets the notch")

    revision.take(m.cell_word(0, 7, 0))
    revision.take(m.eof_word(0))
    revision.take(0xC0FF)
    expect(revision.cfg.notch, True, "cells, ends of frame and payload leave the notch")
    revision.take(0x8015)
    expect(revision.cfg, m.Config(tile=5), "a header with bit 5 clear clears it")
    revision.take(0x8075)
    expect((revision.cfg.notch, revision.payload_left), (True, 66), "set together with a table load")
    revision.reset()
    expect(revision.cfg, m.Config(), "reset clears the notch")


def test_notch_drops_bin_0_alone():
    tile = flat_tile()
    tile[10][0] = 300
    tile[20][63] = 300
    tile[30][1] = 300
    tile[40][32] = 300
    mem = memory_with(tile)
    plain = m.Config(tile=4)
    notched = m.Config(tile=4, notch=True)
    expect([r for r in (10, 20, 30, 40) if peaks_of_row(plain, mem, 0, r)], [10, 20, 30, 40], "notch clear")
    expect(m.make_entry(notched, mem, 0, 10, 0), None, "bin 0 notched")
    for r, c in ((20, 63), (30, 1), (40, 32)):
        expect(m.make_entry(notched, mem, 0, r, c), m.make_entry(plain, mem, 0, r, c), f"bin {c} unchanged")


def test_notch_leaves_the_neighbours_window():
    # Bin 0 is the plateau's only peak, so with the notch the row has none: bins 63 and 1 still see bin 0.
    tile = flat_tile()
    for c in (63, 0, 1):
        tile[20][c] = 200
    mem = memory_with(tile)
    expect(peaks_of_row(m.Config(), mem, 0, 20), [0], "notch clear")
    expect(peaks_of_row(m.Config(notch=True), mem, 0, 20), [], "notch set")

    # A peak at bin 1 beside a lower bin 0 is reported, one beside a higher bin 0 is not.
    tile = flat_tile()
    tile[25][0] = 150
    tile[25][1] = 200
    tile[35][0] = 250
    tile[35][1] = 200
    mem = memory_with(tile)
    expect(peaks_of_row(m.Config(notch=True), mem, 0, 25), [1], "bin 1 above bin 0")
    expect(peaks_of_row(m.Config(notch=True), mem, 0, 35), [], "bin 0 above bin 1")


def test_notch_and_halo_rows():
    tile = flat_tile()
    tile[0][0] = 1000
    tile[63][0] = 1000
    mem = memory_with(tile)
    for r in (0, 63):
        for cfg in (m.Config(), m.Config(notch=True)):
            expect(m.make_entry(cfg, mem, 0, r, 0), None, f"range {r}, notch {cfg.notch}")


def test_notch_in_the_block():
    tile = flat_tile()
    for r in (10, 20, 30):
        tile[r][0] = 300 + r
    tile[40][5] = 200
    block = m.Block(K=4, revision="pkd_eco1")
    for address, data in m.map_words_for_tile(0, tile):
        block.map_write(address, data)

    def entry(r, c, tile_id):
        return m.make_entry(m.Config(tile=tile_id), block.mem, 0, r, c)

    for word in m.config_words(m.Config(tile=3, head=False, notch=True)):
        block.coord(word)
    block.coord(m.cell_word(0, 10, 0))
    block.coord(m.cell_word(0, 40, 5))
    block.coord(m.config_words(m.Config(tile=3, head=False), load_tables=False)[0])
    block.coord(m.cell_word(0, 20, 0))
    block.coord(m.eof_word(0))
    upstream = m.pack_entry(1, 50, 0, 3, -3, 0x0400)
    expect(block.upstream(upstream, False, 0), "taken", "upstream bin 0")
    block.upstream(0, False, 0)
    block.upstream(0, False, 0)
    block.upstream(0, True, 0)
    expect(block.drains, [(0, [upstream, entry(20, 0, 3), entry(40, 5, 3), 0])], "cleared in mid-frame")

    block.coord(m.config_words(m.Config(tile=6, notch=True), load_tables=False)[0])
    block.coord(m.cell_word(0, 10, 0))
    block.coord(m.cell_word(0, 40, 5))
    block.coord(m.cell_word(0, 30, 0))
    block.coord(m.eof_word(0))
    expect(block.drains[1], (0, [entry(40, 5, 6), 0, 0, 0]), "end of frame 0 with the notch set")

    block.reset()
    block.coord(m.cell_word(0, 30, 0))
    block.coord(m.eof_word(2))
    expect(block.drains[2], (2, [entry(30, 0, 0), 0, 0, 0]), "reset clears the notch")

    release = m.Block(K=4)
    for address, data in m.map_words_for_tile(0, tile):
        release.map_write(address, data)
    release.coord(m.config_words(m.Config(tile=6, notch=True), load_tables=False)[0])
    release.coord(m.cell_word(0, 10, 0))
    release.coord(m.eof_word(0))
    expect(release.drains, [(0, [entry(10, 0, 6), 0, 0, 0])], "release 1.3 reports bin 0")


TESTS = [(name, function) for name, function in list(globals().items())
         if name.startswith("test_") and callable(function)]


def main():
    passed = 0
    failed = 0
    for name, function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=2, file=sys.stdout)
        else:
            passed += 1
            print(f"pass {name}")
    if passed + failed == 0:
        failed = 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
