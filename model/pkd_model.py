"""Bit-exact reference model of the Bharani-PKD peak unit."""

K_DEFAULT = 24
RANGES = 64
BINS = 64
PAIRS = 32
TABLE_POINTS = 33
POWER_MAX = 0xFFFF
FRAME_NUMBERS = 16

# Release 1.3 ignores header bit 5, and revision pkd_eco1 takes it as the static-target notch.
REVISIONS = ("pkd", "pkd_eco1")


class UnwrittenWordError(LookupError):
    pass


def identity_table():
    return [4 * i - 64 for i in range(TABLE_POINTS)]


def check_table(table):
    table = list(table)
    if len(table) != TABLE_POINTS:
        raise ValueError(f"a table has {TABLE_POINTS} points, not {len(table)}")
    for point in table:
        if not -128 <= point <= 127:
            raise ValueError(f"table point {point} is not signed Q1.7")
    return table


def to_signed8(value):
    value &= 0xFF
    return value - 0x100 if value & 0x80 else value


# Configuration

class Config:
    def __init__(self, tile=0, head=True, range_table=None, doppler_table=None, notch=False):
        if not 0 <= tile <= 15:
            raise ValueError(f"tile ID {tile} is not four bits")
        self.tile = tile
        self.head = bool(head)
        self.notch = bool(notch)
        self.range_table = check_table(range_table if range_table is not None else identity_table())
        self.doppler_table = check_table(doppler_table if doppler_table is not None else identity_table())

    def copy(self):
        return Config(self.tile, self.head, self.range_table, self.doppler_table, self.notch)

    def __eq__(self, other):
        return (isinstance(other, Config) and self.tile == other.tile and self.head == other.head
                and self.notch == other.notch
                and self.range_table == other.range_table and self.doppler_table == other.doppler_table)

    def __repr__(self):
        return f"Config(tile={self.tile}, head={self.head}, notch={self.notch})"


# Coordinate words

KIND_CELL = 0b00
KIND_EOF = 0b01
KIND_HEADER = 0b10
KIND_PAYLOAD = 0b11


def config_words(cfg, load_tables=True):
    header = ((KIND_HEADER << 14) | (int(load_tables) << 6) | (int(cfg.notch) << 5) | (int(cfg.head) << 4)
              | cfg.tile)
    words = [header]
    if load_tables:
        for point in cfg.range_table + cfg.doppler_table:
            words.append((KIND_PAYLOAD << 14) | (point & 0xFF))
    return words


def cell_word(buffer, range, doppler):
    if buffer not in (0, 1) or not 0 <= range < RANGES or not 0 <= doppler < BINS:
        raise ValueError(f"cell ({buffer}, {range}, {doppler}) is out of the map")
    return (KIND_CELL << 14) | (buffer << 12) | (range << 6) | doppler


def eof_word(frame):
    if not 0 <= frame < FRAME_NUMBERS:
        raise ValueError(f"frame number {frame} is not four bits")
    return (KIND_EOF << 14) | frame


class Ingress:
    """Decodes coordinate words and keeps the configuration registers."""

    def __init__(self, revision="pkd"):
        if revision not in REVISIONS:
            raise ValueError(f"revision {revision} is none of {', '.join(REVISIONS)}")
        self.revision = revision
        self.reset()

    def reset(self):
        self.cfg = Config()
        self.payload_left = 0

    def take(self, word):
        kind = (word >> 14) & 3
        if kind != KIND_PAYLOAD:
            self.payload_left = 0

        if kind == KIND_CELL:
            return ("cell", (word >> 12) & 1, (word >> 6) & 0x3F, word & 0x3F)
        if kind == KIND_EOF:
            return ("eof", word & 0xF)
        if kind == KIND_HEADER:
            self.cfg.tile = word & 0xF
            self.cfg.head = bool((word >> 4) & 1)
            if self.revision == "pkd_eco1":
                self.cfg.notch = bool((word >> 5) & 1)
            if (word >> 6) & 1:
                self.payload_left = 2 * TABLE_POINTS
            return ("header", self.cfg.tile, self.cfg.head)

        if self.payload_left:
            index = 2 * TABLE_POINTS - self.payload_left
            table = self.cfg.range_table if index < TABLE_POINTS else self.cfg.doppler_table
            table[index % TABLE_POINTS] = to_signed8(word)
            self.payload_left -= 1
        return ("payload",)


# Map memory

def addr(buffer, range, pair):
    if buffer not in (0, 1) or not 0 <= range < RANGES or not 0 <= pair < PAIRS:
        raise ValueError(f"word ({buffer}, {range}, {pair}) is out of the map")
    return (buffer << 11) | (range << 5) | pair


def bank_of(range, pair):
    return ((range & 3) << 1) | (pair & 1)


def row_of(buffer, range, pair):
    return (buffer << 8) | ((range >> 2) << 4) | (pair >> 1)


def map_words_for_tile(buffer, tile_powers):
    words = []
    for range_bin in range(RANGES):
        row = tile_powers[range_bin]
        for pair in range(PAIRS):
            low = row[2 * pair]
            high = row[2 * pair + 1]
            if not (0 <= low <= POWER_MAX and 0 <= high <= POWER_MAX):
                raise ValueError(f"power at range {range_bin}, pair {pair} is not 16 bits")
            words.append((addr(buffer, range_bin, pair), (high << 16) | low))
    return words


class MapMemory:
    addr = staticmethod(addr)
    map_words_for_tile = staticmethod(map_words_for_tile)

    def __init__(self):
        self.words = {}

    def write(self, addr12, data32):
        if not 0 <= addr12 < 1 << 12 or not 0 <= data32 < 1 << 32:
            raise ValueError(f"map write {addr12:#x} {data32:#x} is out of range")
        self.words[addr12] = data32

    def load_tile(self, buffer, tile_powers):
        for address, data in map_words_for_tile(buffer, tile_powers):
            self.write(address, data)

    def power(self, buffer, range, doppler):
        address = addr(buffer, range, doppler >> 1)
        if address not in self.words:
            raise UnwrittenWordError(f"buffer {buffer} range {range} pair {doppler >> 1} was never written")
        word = self.words[address]
        return (word >> 16) & 0xFFFF if doppler & 1 else word & 0xFFFF


# Map port, cycle by cycle

BANKS = 8
WRITE_BUFFER_DEPTH = 4
# rst_n low for at least this many rising edges is a cold reset, and for fewer a warm reset
COLD_RESET_EDGES = 8


def bank_of_addr(addr12):
    return bank_of((addr12 >> 5) & 0x3F, addr12 & 0x1F)


class MapPort:
    """The map port register, the buffer locks and the fill of each bank's write buffer, stepped once a cycle.

    A cold reset clears the lock record. A warm reset keeps it, but releases a buffer whose end-of-frame word was
    taken at the coordinate port and had not yet been issued by the gather, since the reset loses that word.
    """

    def __init__(self):
        self.reset(cold=True)

    def reset(self, cold=False):
        self.held = None
        self.buffered = [0] * BANKS
        if cold:
            self.last_buffer = 0
            self.in_use = [False, False]
        else:
            for buffer in self.eof_pending:
                self.in_use[buffer] = False
        self.eof_pending = set()

    def locked(self, buffer):
        return buffer != self.last_buffer and self.in_use[buffer]

    def ready(self):
        if self.held is None:
            return True
        return not self.locked(self.held >> 11) and self.buffered[bank_of_addr(self.held)] < WRITE_BUFFER_DEPTH

    def cycle(self, valid=False, address=0, reads=0, release=None, eof_taken=None):
        """One cycle: map_ready from the state at its start, then the state at its end.

        reads is the mask of banks that the gather reads in the cycle, release the buffer whose end-of-frame word
        stands in the gather's issue register, and eof_taken the buffer of an end-of-frame word that the coordinate
        port takes at the cycle's end.
        """
        ready = self.ready()
        for bank in range(BANKS):
            if reads >> bank & 1 and self.buffered[bank] == WRITE_BUFFER_DEPTH:
                raise ValueError(f"bank {bank} is read while its write buffer is full")

        # A full write buffer always writes, so an unlocked word always finds room.
        moving = self.held is not None and not self.locked(self.held >> 11)

        for bank in range(BANKS):
            if self.buffered[bank] and not reads >> bank & 1:
                self.buffered[bank] -= 1

        if release is not None:
            self.in_use[release] = False
            self.eof_pending.discard(release)
        if eof_taken is not None:
            self.eof_pending.add(eof_taken)
        if moving:
            buffer = self.held >> 11
            self.buffered[bank_of_addr(self.held)] += 1
            self.in_use[buffer] = True
            self.last_buffer = buffer
            self.held = None
        if valid and ready:
            self.held = address
        return ready


# Peak test and interpolation

def window(mem, buffer, r, c):
    if not 1 <= r <= RANGES - 2:
        raise ValueError(f"range {r} is a halo row and has no window")
    return [[mem.power(buffer, row, (c + step) % BINS) for step in (-1, 0, 1)]
            for row in (r - 1, r, r + 1)]


def is_peak(win, r, c):
    if not 1 <= r <= RANGES - 2:
        return False
    b = win[1][1]
    left = win[1][0]
    right = win[1][2]

    if any(b <= power for power in win[0]):
        return False
    if any(b < power for power in win[2]):
        return False

    # Bin 63 sits left of bin 0 in the window but comes later in raster order, so the
    # comparisons swap at the wrap.
    if c == 0:
        left_ok = b >= left
    else:
        left_ok = b > left
    if c == BINS - 1:
        right_ok = b > right
    else:
        right_ok = b >= right
    return left_ok and right_ok


def offset(a, b, c):
    curvature = a - 2 * b + c
    if curvature == 0:
        return 0
    numerator = abs(a - c)
    denominator = abs(curvature)
    magnitude = (128 * numerator + denominator) // (2 * denominator)
    sign = (c > a) - (c < a)
    return max(-64, min(64, sign * magnitude))


def correct(d, table):
    if not -64 <= d <= 64:
        raise ValueError(f"offset {d} is outside -64 to +64")
    segment = (d + 64) >> 2
    fraction = (d + 64) & 3
    if segment == TABLE_POINTS - 1:
        return table[segment]
    return table[segment] + ((table[segment + 1] - table[segment]) * fraction + 2) // 4


def peak_power(b, ar, cr, dr, ad, cd, dd):
    term = abs(ar - cr) * abs(dr) + abs(ad - cd) * abs(dd)
    return min(POWER_MAX, b + (term + 256) // 512)


# Entries

def pack_entry(tile, range, doppler, roff, doff, power):
    if not (0 <= tile <= 15 and 0 <= range < RANGES and 0 <= doppler < BINS
            and -128 <= roff <= 127 and -128 <= doff <= 127 and 0 <= power <= POWER_MAX):
        raise ValueError(f"entry fields out of range: {tile} {range} {doppler} {roff} {doff} {power}")
    return ((tile << 44) | (range << 38) | (doppler << 32)
            | ((roff & 0xFF) << 24) | ((doff & 0xFF) << 16) | power)


def unpack_entry(word):
    return {
        "tile": (word >> 44) & 0xF,
        "range": (word >> 38) & 0x3F,
        "doppler": (word >> 32) & 0x3F,
        "range_offset": to_signed8(word >> 24),
        "doppler_offset": to_signed8(word >> 16),
        "power": word & 0xFFFF,
    }


def make_entry(cfg, mem, buffer, r, c):
    if not 1 <= r <= RANGES - 2:
        return None
    win = window(mem, buffer, r, c)
    if not is_peak(win, r, c):
        return None
    if cfg.notch and c == 0:
        return None

    b = win[1][1]
    above, below = win[0][1], win[2][1]
    left, right = win[1][0], win[1][2]
    range_offset = offset(above, b, below)
    doppler_offset = offset(left, b, right)

    power = peak_power(b, above, below, range_offset, left, right, doppler_offset)
    return pack_entry(cfg.tile, r, c,
                      correct(range_offset, cfg.range_table),
                      correct(doppler_offset, cfg.doppler_table),
                      power)


def frame_entries(cfg, mem, buffer, cells):
    entries = []
    for r, c in cells:
        entry = make_entry(cfg, mem, buffer, r, c)
        if entry is not None:
            entries.append(entry)
    return entries


# Sorted list

def sort_key(entry):
    fields = unpack_entry(entry)
    return ((fields["power"] << 16) | ((15 - fields["tile"]) << 12)
            | ((63 - fields["range"]) << 6) | (63 - fields["doppler"]))


def insert(bank, entry, K):
    if entry == 0:
        raise ValueError("an empty slot is never inserted")
    key = sort_key(entry)
    position = len(bank)
    for index, held in enumerate(bank):
        if sort_key(held) < key:
            position = index
            break
    if position >= K:
        return None
    bank.insert(position, entry)
    del bank[K:]
    return position


def merge(local_entries, upstream_words, K):
    bank = []
    for entry in local_entries:
        insert(bank, entry, K)
    for word in upstream_words:
        if word:
            insert(bank, word, K)
    return bank + [0] * (K - len(bank))


# One copy's list behaviour

def older(m, n):
    return 1 <= (n - m) % FRAME_NUMBERS <= 7


class ListBank:
    def __init__(self):
        self.clear()

    def clear(self):
        self.state = "fill"
        self.frame = None
        self.entries = []


class Copy:
    """Event-level model of the two list banks, the result queue and the upstream rules.

    A complete bank drains at once, so the K cycles of a drain and the ready of the copy
    below are not modelled, and drains are recorded in the order the banks complete.
    """

    def __init__(self, K=K_DEFAULT, head=True):
        self.K = K
        self.drains = []
        self.reset()
        self.head = bool(head)

    def reset(self):
        self.head = True
        self.banks = [ListBank(), ListBank()]
        self.latest_frame = None
        self.queue = []

    def local_entry(self, buffer, entry):
        if entry == 0:
            raise ValueError("a local entry is never zero")
        self.queue.append(("entry", buffer, entry))
        self._settle()

    def local_eof(self, frame):
        self.queue.append(("eof", frame & 1, frame))
        self._settle()

    def set_head(self, flag):
        self.head = bool(flag)
        if self.head:
            self._complete([bank for bank in self.banks if bank.state == "wait"])
            self._settle()

    def upstream(self, word, last, frame):
        if self.head:
            return "discarded"

        # rule 1
        lost = [bank for bank in self.banks if bank.state == "wait" and older(bank.frame, frame)]
        if lost:
            self._complete(lost)
            self._settle()

        # rule 2
        for bank in self.banks:
            if bank.state == "wait" and bank.frame == frame:
                if word:
                    insert(bank.entries, word, self.K)
                if last:
                    self._complete([bank])
                    self._settle()
                return "taken"

        # rules 3 and 4
        if self.latest_frame is not None and (frame == self.latest_frame or older(frame, self.latest_frame)):
            return "discarded"
        return "wait"

    def waiting_frames(self):
        return [bank.frame for bank in self.banks if bank.state == "wait"]

    def _settle(self):
        # The queue head blocks everything behind it while its bank waits, as in the
        # hardware result queue. The queue is not bounded here.
        while self.queue:
            kind, buffer, value = self.queue[0]
            bank = self.banks[buffer]
            if bank.state != "fill":
                break
            self.queue.pop(0)
            if kind == "entry":
                insert(bank.entries, value, self.K)
                continue
            bank.frame = value
            self.latest_frame = value
            if self.head:
                self._complete([bank])
            else:
                bank.state = "wait"

    def _complete(self, banks):
        # Two banks completing together drain older frame first.
        if len(banks) == 2 and older(banks[1].frame, banks[0].frame):
            banks = [banks[1], banks[0]]
        for bank in banks:
            self.drains.append((bank.frame, bank.entries + [0] * (self.K - len(bank.entries))))
            bank.clear()


class Block:
    """Event-level model of one pkd: map memory, coordinate ingress and list banks."""

    def __init__(self, K=K_DEFAULT, revision="pkd"):
        self.mem = MapMemory()
        self.ingress = Ingress(revision)
        self.copy = Copy(K)

    @property
    def drains(self):
        return self.copy.drains

    def map_write(self, addr12, data32):
        self.mem.write(addr12, data32)

    def coord(self, word):
        event = self.ingress.take(word)
        kind = event[0]
        if kind == "cell":
            _, buffer, r, c = event
            entry = make_entry(self.ingress.cfg, self.mem, buffer, r, c)
            if entry is not None:
                self.copy.local_entry(buffer, entry)
        elif kind == "eof":
            self.copy.local_eof(event[1])
        elif kind == "header":
            # We apply the flag after every earlier end of frame has reached the list or
            # is held behind a waiting bank. In the hardware the flag can overtake an end
            # of frame that is still moving through the result queue.
            self.copy.set_head(self.ingress.cfg.head)
        return event

    def upstream(self, word, last, frame):
        return self.copy.upstream(word, last, frame)

    def reset(self):
        self.ingress.reset()
        self.copy.reset()
