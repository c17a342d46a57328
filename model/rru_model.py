# Cornwallite-RRU reference model

from dataclasses import dataclass, field

MV_X_MIN, MV_X_MAX = -8192, 8191
MV_Y_MIN, MV_Y_MAX = -2048, 2047
PEL_X_MIN, PEL_X_MAX = -2048, 2047
PEL_Y_MIN, PEL_Y_MAX = -512, 511
COST_MAX = 262143
SCALE_ONE = 1024
QP_LIMIT = 51
RING_ROWS = 4
WINDOW_SIZE = 32
WINDOW_MARGIN = 6

OP_NONE, OP_READ, OP_WRITE = 0, 1, 2
ST_NONE, ST_OK, ST_BUSY, ST_CORE_RESET, ST_REFUSED, ST_BAD_ADDRESS = range(6)

REQ_WINDOW, REQ_PIXELS, REQ_FLUSH_WIN, REQ_FLUSH_PIX = range(4)

REG_STATUS = 0x000
REG_COMMIT = 0x001
REG_CLEAR = 0x002
REG_COUNTS = 0x003
REG_LAMBDA = 0x040
BANK_BASE = (0x100, 0x200)
BANK_FRAME_SIZE = 0x40
BANK_THRESHOLD = 0x41

# Releases: 1.1 adds the frame-count register REG_COUNTS, which 1.0 answers with bad address.
RELEASES = ("1.0", "1.1")
COUNT_BITS = 17
FRAME_COUNT_BITS = 15

HALF_OFFSETS = ((-2, -2), (0, -2), (2, -2), (-2, 0), (2, 0), (-2, 2), (0, 2), (2, 2))


class ModelError(Exception):
    pass


# Bit fields

def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pack(*fields):
    word = 0
    for value, low, width in fields:
        if not -(1 << (width - 1)) <= value < (1 << width):
            raise ModelError(f"value {value} does not fit {width} bits")
        word |= (value & ((1 << width) - 1)) << low
    return word


# Arithmetic

def round_half_away(value, shift):
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def clamp(value, low, high):
    return max(low, min(high, value))


def scale_vector(mv_x, mv_y, scale):
    return (clamp(round_half_away(mv_x * scale, 10), MV_X_MIN, MV_X_MAX),
            clamp(round_half_away(mv_y * scale, 10), MV_Y_MIN, MV_Y_MAX))


def search_centre(mv_x, mv_y):
    return (clamp(round_half_away(mv_x, 2), PEL_X_MIN, PEL_X_MAX),
            clamp(round_half_away(mv_y, 2), PEL_Y_MIN, PEL_Y_MAX))


def se_length(value):
    code = 2 * value - 1 if value > 0 else -2 * value
    return 2 * ((code + 1).bit_length() - 1) + 1


def median3(a, b, c):
    return max(min(a, b), min(max(a, b), c))


def vector_valid(mv_x, mv_y):
    return MV_X_MIN <= mv_x <= MV_X_MAX and MV_Y_MIN <= mv_y <= MV_Y_MAX


def clip_pixel(value):
    return clamp(value, 0, 255)


# Six-tap half samples

def tap6(p0, p1, p2, p3, p4, p5):
    return p0 - 5 * p1 + 20 * p2 + 20 * p3 - 5 * p4 + p5


def half_b1(window, y, x):
    row = window[y]
    return tap6(row[x - 2], row[x - 1], row[x], row[x + 1], row[x + 2], row[x + 3])


def half_h1(window, y, x):
    return tap6(*(window[y + k][x] for k in range(-2, 4)))


def half_b(window, y, x):
    return clip_pixel((half_b1(window, y, x) + 16) >> 5)


def half_h(window, y, x):
    return clip_pixel((half_h1(window, y, x) + 16) >> 5)


def half_j(window, y, x):
    j1 = tap6(*(half_b1(window, y + k, x) for k in range(-2, 4)))
    return clip_pixel((j1 + 512) >> 10)


# Search

def prediction(window, int_dx, int_dy, half_x, half_y):
    """Block predicted at integer offset (int_dx, int_dy) pel plus a half-pel step of -2, 0 or 2."""
    block = []
    for i in range(16):
        row = []
        for j in range(16):
            y = WINDOW_MARGIN + int_dy + i
            x = WINDOW_MARGIN + int_dx + j
            if half_x and half_y:
                row.append(half_j(window, y - (half_y < 0), x - (half_x < 0)))
            elif half_x:
                row.append(half_b(window, y, x - (half_x < 0)))
            elif half_y:
                row.append(half_h(window, y - (half_y < 0), x))
            else:
                row.append(window[y][x])
        block.append(row)
    return block


def sad(current, block):
    return sum(abs(c - p) for crow, prow in zip(current, block) for c, p in zip(crow, prow))


def rate_cost(sad_value, mv_x, mv_y, mvp_x, mvp_y, lam):
    bits_used = se_length(mv_x - mvp_x) + se_length(mv_y - mvp_y)
    return min(sad_value + lam * bits_used, COST_MAX)


@dataclass
class SearchResult:
    mv_x: int
    mv_y: int
    cost: int
    number: int
    evaluated: int
    skipped: int


def search(window, current, centre_x, centre_y, mvp_x, mvp_y, lam):
    best = None
    evaluated = skipped = 0

    # integer candidates
    best_dx = best_dy = 0
    for number in range(25):
        dx, dy = number % 5 - 2, number // 5 - 2
        mv_x, mv_y = 4 * (centre_x + dx), 4 * (centre_y + dy)
        if not vector_valid(mv_x, mv_y):
            skipped += 1
            continue
        evaluated += 1
        cost = rate_cost(sad(current, prediction(window, dx, dy, 0, 0)), mv_x, mv_y, mvp_x, mvp_y, lam)
        if best is None or cost < best[0]:
            best = (cost, number, mv_x, mv_y)
            best_dx, best_dy = dx, dy
    if best is None:
        raise ModelError("centre candidate out of range")

    # half-pel candidates around the best integer vector
    base_x, base_y = best[2], best[3]
    for index, (half_x, half_y) in enumerate(HALF_OFFSETS):
        number = 25 + index
        mv_x, mv_y = base_x + half_x, base_y + half_y
        if not vector_valid(mv_x, mv_y):
            skipped += 1
            continue
        evaluated += 1
        block = prediction(window, best_dx, best_dy, half_x, half_y)
        cost = rate_cost(sad(current, block), mv_x, mv_y, mvp_x, mvp_y, lam)
        if cost < best[0]:
            best = (cost, number, mv_x, mv_y)

    cost, number, mv_x, mv_y = best
    return SearchResult(mv_x, mv_y, cost, number, evaluated, skipped)


# Median predictor

def median_predictor(decided, mb_x, mb_y, width, height):
    """decided maps (x, y) to (mv_x, mv_y, intra) for the output frame so far."""

    def neighbour(x, y):
        if not (0 <= x < width and 0 <= y < height):
            return None
        mv_x, mv_y, intra = decided[(x, y)]
        return (-1, 0, 0) if intra else (0, mv_x, mv_y)

    a = neighbour(mb_x - 1, mb_y)
    b = neighbour(mb_x, mb_y - 1)
    c = neighbour(mb_x + 1, mb_y - 1)
    if c is None:
        c = neighbour(mb_x - 1, mb_y - 1)

    if b is None and c is None and a is not None:
        return a[1], a[2]
    unavailable = (-1, 0, 0)
    a, b, c = (n if n is not None else unavailable for n in (a, b, c))
    with_reference = [n for n in (a, b, c) if n[0] == 0]
    if len(with_reference) == 1:
        return with_reference[0][1], with_reference[0][2]
    return median3(a[1], b[1], c[1]), median3(a[2], b[2], c[2])


# Layout tables

@dataclass
class Tile:
    enable: int = 0
    x0: int = 0
    y0: int = 0
    x1: int = 0
    y1: int = 0
    scale: int = SCALE_ONE
    inverse: int = SCALE_ONE
    ring_base: int = 0
    src_w: int = 1
    src_h: int = 1

    def registers(self):
        rect = pack((self.x0, 0, 8), (self.y0, 8, 8), (self.x1, 16, 8), (self.y1, 24, 8))
        scale = pack((self.scale, 0, 12), (self.inverse, 12, 12), (self.enable, 24, 1))
        source = pack((self.ring_base >> 2, 2, 6), (self.src_w - 1, 8, 8), (self.src_h - 1, 16, 8))
        return rect, scale, source

    @classmethod
    def from_registers(cls, rect, scale, source):
        return cls(enable=bits(scale, 24, 1),
                   x0=bits(rect, 0, 8), y0=bits(rect, 8, 8), x1=bits(rect, 16, 8), y1=bits(rect, 24, 8),
                   scale=bits(scale, 0, 12), inverse=bits(scale, 12, 12),
                   ring_base=bits(source, 2, 6) << 2,
                   src_w=bits(source, 8, 8) + 1, src_h=bits(source, 16, 8) + 1)

    def contains(self, x, y):
        return self.x0 <= x <= self.x1 and self.y0 <= y <= self.y1

    def in_band(self, x, y):
        grown = self.x0 - 1 <= x <= self.x1 + 1 and self.y0 - 1 <= y <= self.y1 + 1
        shrunk = self.x0 + 1 <= x <= self.x1 - 1 and self.y0 + 1 <= y <= self.y1 - 1
        return grown and not shrunk

    def ring_range(self):
        return self.ring_base, self.ring_base + 4 * ((self.src_w + 3) // 4) - 1

    def colocated(self, x, y):
        return (min(((x - self.x0) * self.inverse) >> 10, self.src_w - 1),
                min(((y - self.y0) * self.inverse) >> 10, self.src_h - 1))

    def last_read_row(self):
        return (((self.y1 - self.y0) * self.inverse) >> 10) + 1


@dataclass
class Bank:
    tiles: list = field(default_factory=lambda: [Tile() for _ in range(16)])
    width: int = 1
    height: int = 1
    threshold: int = 0

    def registers(self, base):
        writes = []
        for number, tile in enumerate(self.tiles):
            for index, value in enumerate(tile.registers()):
                writes.append((base + 4 * number + index, value))
        writes.append((base + BANK_FRAME_SIZE, pack((self.width - 1, 0, 8), (self.height - 1, 8, 8))))
        writes.append((base + BANK_THRESHOLD, pack((self.threshold, 0, 14))))
        return writes

    def owner(self, x, y):
        for number, tile in enumerate(self.tiles):
            if tile.enable and tile.contains(x, y):
                return number
        return None

    def seam(self, x, y):
        return any(tile.enable and tile.in_band(x, y) for tile in self.tiles)

    def check(self):
        """Raise on a layout that breaks the host's rules."""
        enabled = [(n, t) for n, t in enumerate(self.tiles) if t.enable]
        for number, tile in enabled:
            if not (tile.x0 <= tile.x1 < self.width and tile.y0 <= tile.y1 < self.height):
                raise ModelError(f"tile {number} rectangle outside the frame")
            if tile.ring_range()[1] > 255:
                raise ModelError(f"tile {number} ring range ends beyond column 255")
        for index, (first, tile_a) in enumerate(enabled):
            for second, tile_b in enabled[index + 1:]:
                rows_meet = tile_a.y0 <= tile_b.y1 and tile_b.y0 <= tile_a.y1
                low_a, high_a = tile_a.ring_range()
                low_b, high_b = tile_b.ring_range()
                if rows_meet and low_a <= high_b and low_b <= high_a:
                    raise ModelError(f"tiles {first} and {second} share output rows and ring columns")


# Register masks

def register_mask(addr):
    """Writable bits of a register, or None for no register at that address."""
    if addr in (REG_COMMIT, REG_CLEAR):
        return 0
    if REG_LAMBDA <= addr <= REG_LAMBDA + QP_LIMIT:
        return 0xFFF
    for base in BANK_BASE:
        offset = addr - base
        if 0 <= offset < 0x40 and offset % 4 < 3:
            return (0xFFFFFFFF, 0x1FFFFFF, 0xFFFFFC)[offset % 4]
        if offset == BANK_FRAME_SIZE:
            return 0xFFFF
        if offset == BANK_THRESHOLD:
            return 0x3FFF
    return None


def bank_of(addr):
    for number, base in enumerate(BANK_BASE):
        if base <= addr < base + 0x100:
            return number
    return None


# Frame contexts and tables

@dataclass
class Context:
    in_flight: bool = False
    bank: int = 0
    lam: int = 0
    qp: int = 0


class Tables:
    def __init__(self, release="1.0"):
        if release not in RELEASES:
            raise ModelError(f"no release {release}")
        self.release = release
        self.registers = {}
        self.committed_valid = False
        self.committed_bank = 0
        self.stream_error = 0
        self.contexts = [Context(), Context()]
        # frame counts of release 1.1: the running count of the current output frame and the register
        self.running_count = 0
        self.counts = 0

    def copy(self):
        other = Tables(self.release)
        other.registers = dict(self.registers)
        other.committed_valid = self.committed_valid
        other.committed_bank = self.committed_bank
        other.stream_error = self.stream_error
        other.contexts = [Context(c.in_flight, c.bank, c.lam, c.qp) for c in self.contexts]
        other.running_count = self.running_count
        other.counts = self.counts
        return other

    def core_reset(self):
        self.committed_valid = False
        self.committed_bank = 0
        self.stream_error = 0
        self.contexts = [Context(), Context()]
        self.running_count = 0
        self.counts = 0

    @property
    def has_counts(self):
        return self.release != "1.0"

    def count_decision(self, refined, frame_end):
        """Count one decision record as it is transferred on dec_*.

        A refined record adds one to the running count. The frame_end record, itself counted, then
        moves the running count to [16:0] of the register, adds one to the frame count in [31:17]
        and starts the running count again from 0.
        """
        if not self.has_counts:
            return
        self.running_count += int(bool(refined))
        if frame_end:
            if self.running_count >> COUNT_BITS:
                raise ModelError(f"running count {self.running_count} does not fit {COUNT_BITS} bits")
            frames = (bits(self.counts, COUNT_BITS, FRAME_COUNT_BITS) + 1) % (1 << FRAME_COUNT_BITS)
            self.counts = pack((self.running_count, 0, COUNT_BITS), (frames, COUNT_BITS, FRAME_COUNT_BITS))
            self.running_count = 0

    def bank_in_use(self, number):
        return any(c.in_flight and c.bank == number for c in self.contexts)

    def status_word(self):
        return pack((self.committed_bank, 0, 1), (int(self.committed_valid), 1, 1),
                    (int(self.bank_in_use(0)), 2, 1), (int(self.bank_in_use(1)), 3, 1),
                    (self.stream_error, 4, 1),
                    (int(self.contexts[0].in_flight), 5, 1), (int(self.contexts[1].in_flight), 6, 1))

    def read_register(self, addr):
        if addr not in self.registers:
            raise ModelError(f"read of register 0x{addr:03x} before it was written")
        return self.registers[addr]

    def access(self, op, addr, data):
        """Perform one ring access and return (status, read data)."""
        if addr == REG_STATUS:
            # Take a write to the read-only status register as performed and ignored, like a read
            # of a write-only register.
            return ST_OK, self.status_word() if op == OP_READ else data
        if addr == REG_COUNTS and self.has_counts:
            # read-only as well: a write is performed and changes nothing
            return ST_OK, self.counts if op == OP_READ else data
        mask = register_mask(addr)
        if mask is None:
            return ST_BAD_ADDRESS, 0 if op == OP_READ else data
        if op == OP_READ:
            if addr in (REG_COMMIT, REG_CLEAR):
                return ST_OK, 0
            return ST_OK, self.read_register(addr)

        bank = bank_of(addr)
        if bank is not None:
            if self.bank_in_use(bank) or (self.committed_valid and self.committed_bank == bank):
                return ST_REFUSED, data
        if addr == REG_COMMIT:
            self.committed_valid = True
            self.committed_bank = data & 1
        elif addr == REG_CLEAR:
            if data & 1:
                self.stream_error = 0
        else:
            self.registers[addr] = data & mask
        return ST_OK, data

    def bank(self, number):
        base = BANK_BASE[number]
        tiles = []
        for tile in range(16):
            regs = [self.read_register(base + 4 * tile + k) for k in range(3)]
            tiles.append(Tile.from_registers(*regs))
        size = self.read_register(base + BANK_FRAME_SIZE)
        threshold = self.read_register(base + BANK_THRESHOLD)
        return Bank(tiles, bits(size, 0, 8) + 1, bits(size, 8, 8) + 1, threshold)

    def lambda_of(self, qp):
        return self.read_register(REG_LAMBDA + qp)


# Records

@dataclass
class SourceRecord:
    tile: int
    src_x: int
    src_y: int
    mv_x: int = 0
    mv_y: int = 0
    part: int = 0
    intra: int = 0
    mode: int = 0
    spare: int = 0

    def encode(self):
        return pack((0, 0, 2), (self.tile, 2, 4), (self.src_x, 6, 8), (self.src_y, 14, 8),
                    (self.mv_x, 22, 14), (self.mv_y, 36, 12), (self.part, 48, 2), (self.intra, 50, 1),
                    (self.mode, 51, 16), (self.spare, 67, 61))


def decode_record(word):
    kind = bits(word, 0, 2)
    if kind == 0:
        intra = bits(word, 50, 1)
        return SourceRecord(tile=bits(word, 2, 4), src_x=bits(word, 6, 8), src_y=bits(word, 14, 8),
                            mv_x=0 if intra else to_signed(bits(word, 22, 14), 14),
                            mv_y=0 if intra else to_signed(bits(word, 36, 12), 12),
                            part=bits(word, 48, 2), intra=intra, mode=bits(word, 51, 16))
    if kind == 1:
        return ("start", min(bits(word, 2, 6), QP_LIMIT))
    return ("ignored", kind)


def frame_start_record(qp, spare=0):
    return pack((1, 0, 2), (qp, 2, 6), (spare, 8, 120))


def ring_frame(op, addr, data=0, hop=0, status=0, spare=0):
    return pack((data, 0, 32), (addr, 32, 12), (hop, 44, 4), (op, 48, 2), (status, 50, 3), (spare, 53, 11))


def request_word(kind, mb_x=0, mb_y=0, origin_x=0, origin_y=0, context=0):
    return pack((kind, 0, 2), (mb_x, 2, 8), (mb_y, 10, 8), (origin_x, 18, 16), (origin_y, 34, 16),
                (context, 50, 1))


@dataclass
class Decision:
    mb_x: int
    mb_y: int
    mv_x: int = 0
    mv_y: int = 0
    part: int = 0
    refined: int = 0
    seam: int = 0
    disagree: int = 0
    background: int = 0
    intra: int = 0
    frame_end: int = 0
    context: int = 0
    tile: int = 0
    candidate: int = 0
    cost: int = 0
    mode: int = 0
    qp: int = 0
    mvp_x: int = 0
    mvp_y: int = 0

    def encode(self):
        return pack((self.mb_x, 0, 8), (self.mb_y, 8, 8), (self.mv_x, 16, 14), (self.mv_y, 30, 12),
                    (self.part, 42, 2), (self.refined, 44, 1), (self.seam, 45, 1),
                    (self.disagree, 46, 1), (self.background, 47, 1), (self.intra, 48, 1),
                    (self.frame_end, 49, 1), (self.context, 50, 1), (self.tile, 51, 4),
                    (self.candidate, 55, 6), (self.cost, 61, 18), (self.mode, 79, 16),
                    (self.qp, 95, 6), (self.mvp_x, 101, 14), (self.mvp_y, 115, 12))


# Classification

@dataclass
class Classified:
    mb_x: int
    mb_y: int
    tile: int = 0
    background: int = 0
    seam: int = 0
    disagree: int = 0
    intra: int = 0
    part: int = 0
    mode: int = 0
    src_mv_x: int = 0
    src_mv_y: int = 0
    scale: int = SCALE_ONE

    @property
    def refined(self):
        return self.seam or self.disagree


def classify(bank, sources, mb_x, mb_y):
    """Classify one output macroblock; sources maps (tile, sx, sy) to its SourceRecord."""
    entry = Classified(mb_x, mb_y, seam=int(bank.seam(mb_x, mb_y)))
    owner = bank.owner(mb_x, mb_y)
    if owner is None:
        entry.background = 1
        return entry

    tile = bank.tiles[owner]
    sx, sy = tile.colocated(mb_x, mb_y)
    source = sources[(owner, sx, sy)]
    entry.tile = owner
    entry.scale = tile.scale
    entry.intra = source.intra
    entry.part = source.part
    entry.mode = source.mode
    entry.src_mv_x, entry.src_mv_y = (0, 0) if source.intra else (source.mv_x, source.mv_y)

    # disagreement over the source group
    if tile.scale != SCALE_ONE:
        members = []
        for j in (0, 1):
            for i in (0, 1):
                if sx + i < tile.src_w and sy + j < tile.src_h:
                    member = sources[(owner, sx + i, sy + j)]
                    if not member.intra:
                        members.append(member)
        if members:
            spread_x = max(m.mv_x for m in members) - min(m.mv_x for m in members)
            spread_y = max(m.mv_y for m in members) - min(m.mv_y for m in members)
            entry.disagree = int(spread_x > bank.threshold or spread_y > bank.threshold)
    return entry


def rows_read(tile, mb_y):
    """Source rows that output row mb_y reads from a tile, in order."""
    sy = min(((mb_y - tile.y0) * tile.inverse) >> 10, tile.src_h - 1)
    return [row for row in (sy, sy + 1) if row < tile.src_h]


# Ring rows and record order

class TileRows:
    """Ring state of one tile of one frame."""

    def __init__(self, frame, number, tile):
        self.frame = frame
        self.number = number
        self.tile = tile
        self.offset = None
        self.received = 0
        self.release_point = 0
        self.held = {}
        self.kept = set()

    def overlaps(self, other):
        low_a, high_a = self.tile.ring_range()
        low_b, high_b = other.tile.ring_range()
        return low_a <= high_b and low_b <= high_a

    def release_below(self, limit):
        self.release_point = max(self.release_point, limit)
        for ring_row in [r for r, n in self.held.items() if n < limit]:
            del self.held[ring_row]


class FrameState:
    def __init__(self, index, context, bank_number, bank, lam, qp, start_position):
        self.index = index
        self.context = context
        self.bank_number = bank_number
        self.bank = bank
        self.lam = lam
        self.qp = qp
        self.start_position = start_position
        self.sources = {}
        self.rows = {n: TileRows(index, n, t) for n, t in enumerate(bank.tiles) if t.enable}
        self.open_row = None
        self.classified = []
        self.first_decision = None


class Flow:
    """Record order, ring rows, frame contexts and ring accesses of one segment.

    The policy picks which side moves first when several can: "early" performs ring accesses as
    soon as their decision count is reached and takes records only when the classifier is stuck,
    "late" takes every record and decision it can before a ring access. The two runs bound every
    state that a ring access can meet in hardware.
    """

    def __init__(self, tables, ring_ops, si_records, policy):
        self.tables = tables.copy()
        self.tables.core_reset()
        self.ring_ops = ring_ops
        self.si = si_records
        self.policy = policy
        self.ring_done = 0
        self.position = 0
        self.decisions = 0
        self.next_context = 0
        self.frames = []
        self.classify_frame = 0
        self.classify_index = 0
        self.ring_results = []
        self.ring_states = []
        self.discarding = True

    # intake side
    def live_rows(self):
        for frame in self.frames:
            yield from frame.rows.values()

    def ring_row_free(self, rows, ring_row):
        return not any(ring_row in other.held and rows.overlaps(other) for other in self.live_rows())

    def intake_step(self):
        if self.position >= len(self.si):
            return False
        wait_ring, word = self.si[self.position]
        if wait_ring > self.ring_done:
            return False
        record = decode_record(word)

        if isinstance(record, tuple) and record[0] == "start":
            if not self.tables.committed_valid:
                self.discarding = True
                self.position += 1
                return True
            context = self.tables.contexts[self.next_context]
            if context.in_flight:
                return False
            if self.frames and self.frames[-1].open_row is not None:
                raise ModelError(f"frame start at record {self.position} inside an open source row")
            bank_number = self.tables.committed_bank
            bank = self.tables.bank(bank_number)
            bank.check()
            lam = self.tables.lambda_of(record[1])
            context.in_flight, context.bank, context.lam, context.qp = True, bank_number, lam, record[1]
            self.frames.append(FrameState(len(self.frames), self.next_context, bank_number, bank, lam,
                                          record[1], self.position))
            self.next_context ^= 1
            self.discarding = False
            self.position += 1
            return True

        if isinstance(record, tuple) or self.discarding:
            self.position += 1
            return True

        frame = self.frames[-1]
        if record.tile not in frame.rows:
            self.position += 1
            return True
        rows = frame.rows[record.tile]
        tile = rows.tile
        if record.src_y >= tile.src_h or record.src_x >= tile.src_w:
            raise ModelError(f"record {self.position} outside the source of tile {record.tile}")

        if record.src_x == 0:
            if frame.open_row is not None:
                raise ModelError(f"record {self.position} starts a row while another is open")
            if record.src_y != rows.received:
                raise ModelError(f"record {self.position}: tile {record.tile} row {record.src_y} "
                                 f"out of order, expected {rows.received}")
            row = record.src_y
            keep = rows.release_point <= row <= tile.last_read_row()
            if keep:
                if rows.offset is None:
                    # the first kept row takes the lowest free pair's first ring row
                    pairs = [r for r in range(RING_ROWS)
                             if self.ring_row_free(rows, r) and self.ring_row_free(rows, (r + 1) % RING_ROWS)]
                    if not pairs:
                        return False
                    rows.offset = (pairs[0] - row) % RING_ROWS
                ring_row = (rows.offset + row) % RING_ROWS
                if not self.ring_row_free(rows, ring_row):
                    return False
                rows.held[ring_row] = row
                rows.kept.add(row)
            frame.open_row = [record.tile, row, keep, 0]
        if frame.open_row is None or frame.open_row[:2] != [record.tile, record.src_y] \
                or frame.open_row[3] != record.src_x:
            raise ModelError(f"record {self.position} is not the next column of the open row")

        if frame.open_row[2]:
            frame.sources[(record.tile, record.src_x, record.src_y)] = record
        frame.open_row[3] += 1
        if record.src_x == tile.src_w - 1:
            rows.received += 1
            frame.open_row = None
        self.position += 1
        return True

    # classifier side
    def classify_step(self):
        if self.classify_frame >= len(self.frames):
            return False
        frame = self.frames[self.classify_frame]
        bank = frame.bank
        mb_x = self.classify_index % bank.width
        mb_y = self.classify_index // bank.width

        owner = bank.owner(mb_x, mb_y)
        if owner is not None:
            rows = frame.rows[owner]
            tile = rows.tile
            sx, sy = tile.colocated(mb_x, mb_y)
            if rows.received < min(sy + 2, tile.src_h):
                return False
            needed = [sy] if tile.scale == SCALE_ONE else rows_read(tile, mb_y)
            for row in needed:
                if row not in rows.kept or row not in rows.held.values():
                    raise ModelError(f"frame {frame.index} ({mb_x}, {mb_y}) reads tile {owner} row {row} "
                                     f"that was discarded or released")

        if frame.first_decision is None:
            frame.first_decision = self.decisions
        entry = classify(bank, frame.sources, mb_x, mb_y)
        frame.classified.append(entry)
        # a decision counts here as transferred on dec_*, which keeps classification order
        self.tables.count_decision(entry.refined, self.classify_index == bank.width * bank.height - 1)
        self.decisions += 1
        self.classify_index += 1

        # release rows at the end of each output row
        if mb_x == bank.width - 1:
            for rows in frame.rows.values():
                tile = rows.tile
                if tile.y0 <= mb_y <= tile.y1:
                    limit = 1 << 30 if mb_y == tile.y1 else ((mb_y + 1 - tile.y0) * tile.inverse) >> 10
                    rows.release_below(limit)

        if self.classify_index == bank.width * bank.height:
            self.tables.contexts[frame.context].in_flight = False
            self.classify_frame += 1
            self.classify_index = 0
        return True

    # ring side
    def ring_step(self):
        if self.ring_done >= len(self.ring_ops):
            return False
        wait_decisions, word = self.ring_ops[self.ring_done]
        if wait_decisions > self.decisions:
            return False
        op = bits(word, 48, 2)
        hop = bits(word, 44, 4)
        status, data = bits(word, 50, 3), bits(word, 0, 32)
        before = (self.tables.committed_valid, self.tables.committed_bank)
        if hop == 0 and op in (OP_READ, OP_WRITE):
            status, data = self.tables.access(op, bits(word, 32, 12), data)
        returned = word & ~((1 << 32) - 1) & ~(0xF << 44) & ~(0x7 << 50)
        returned |= data | (((hop - 1) % 16) << 44) | (status << 50)
        self.ring_results.append(returned)
        self.ring_states.append({"position": self.position, "decisions": self.decisions,
                                 "before": before, "op": op, "addr": bits(word, 32, 12),
                                 "status": status})
        self.ring_done += 1
        return True

    def run(self):
        order = ((self.ring_step, self.classify_step, self.intake_step) if self.policy == "early"
                 else (self.intake_step, self.classify_step, self.ring_step))
        while True:
            if not any(step() for step in order):
                break
        total = sum(f.bank.width * f.bank.height for f in self.frames)
        if self.ring_done < len(self.ring_ops) or self.position < len(self.si) or self.decisions < total:
            raise ModelError(f"{self.policy} run stops: ring {self.ring_done}/{len(self.ring_ops)}, "
                             f"records {self.position}/{len(self.si)}, decisions {self.decisions}/{total}")
        for frame in self.frames:
            if frame.open_row is not None:
                raise ModelError(f"frame {frame.index} ends inside an open source row")
        return self


def frame_status(early, late, op_index, frame_index):
    """Return 'before', 'flight', 'after' or None (timing dependent) for a frame at a ring access."""
    early_state = early.ring_states[op_index]
    late_state = late.ring_states[op_index]
    frame = early.frames[frame_index]
    end = frame.first_decision + frame.bank.width * frame.bank.height
    started_early = early_state["position"] > frame.start_position
    started_late = late_state["position"] > frame.start_position
    ended_early = early_state["decisions"] >= end
    ended_late = late_state["decisions"] >= end
    if not started_late:
        return "before"
    if ended_early:
        return "after"
    if started_early and not ended_late:
        return "flight"
    return None


def check_timing(early, late):
    """Raise when a ring access or a frame binding depends on timing."""
    if early.tables.has_counts:
        # The frame counts change only at frame ends, so a read between the bounds of the two runs
        # returns one value when no frame ends between them.
        for index, state in enumerate(early.ring_states):
            if state["addr"] != REG_COUNTS or state["op"] != OP_READ or state["status"] != ST_OK:
                continue
            low, high = state["decisions"], late.ring_states[index]["decisions"]
            for frame in early.frames:
                end = frame.first_decision + frame.bank.width * frame.bank.height
                if low < end <= high:
                    raise ModelError(f"frame-count read {index} meets the end of frame {frame.index} "
                                     f"at an unknown moment")
    if early.ring_results != late.ring_results:
        for index, (a, b) in enumerate(zip(early.ring_results, late.ring_results)):
            if a != b:
                raise ModelError(f"ring access {index} returns 0x{a:016x} early and 0x{b:016x} late")
    for a, b in zip(early.frames, late.frames):
        if (a.context, a.bank_number, a.lam, a.qp) != (b.context, b.bank_number, b.lam, b.qp):
            raise ModelError(f"frame {a.index} binds differently early and late")

    for index, state in enumerate(early.ring_states):
        if state["op"] not in (OP_READ, OP_WRITE):
            continue
        addr = state["addr"]
        for frame in early.frames:
            status = frame_status(early, late, index, frame.index)
            if status is not None:
                continue
            if addr == REG_STATUS and state["op"] == OP_READ:
                raise ModelError(f"status read {index} meets frame {frame.index} at an unknown moment")
            if state["op"] != OP_WRITE:
                continue
            bank = bank_of(addr)
            committed = state["before"][0] and state["before"][1] == bank
            if bank == frame.bank_number and not committed:
                raise ModelError(f"write {index} to bank {bank} may meet frame {frame.index} in flight")

        # bindings that the access can change
        if state["op"] != OP_WRITE or state["status"] != ST_OK:
            continue
        is_lambda = REG_LAMBDA <= addr <= REG_LAMBDA + QP_LIMIT
        if addr != REG_COMMIT and not is_lambda:
            continue
        for frame in early.frames:
            started_early = state["position"] > frame.start_position
            started_late = late.ring_states[index]["position"] > frame.start_position
            if started_early == started_late:
                continue
            if addr == REG_COMMIT:
                raise ModelError(f"commit {index} may come before or after frame {frame.index} starts")
            if addr - REG_LAMBDA == frame.qp:
                raise ModelError(f"lambda write {index} may come before or after frame {frame.index} starts")


# Decisions, requests and stream answers

@dataclass
class SegmentResult:
    ring_expected: list
    requests: list
    windows: list
    pixels: list
    decisions: list
    refined: int = 0
    saturated: int = 0
    skipped: int = 0
    half_wins: int = 0
    frames: list = field(default_factory=list)


def decide_frame(frame, pictures, result):
    bank = frame.bank
    decided = {}
    for entry in frame.classified:
        decision = Decision(entry.mb_x, entry.mb_y, context=frame.context, qp=frame.qp,
                            seam=entry.seam, disagree=entry.disagree, background=entry.background,
                            tile=entry.tile, mode=entry.mode)
        decision.frame_end = int(entry.mb_x == bank.width - 1 and entry.mb_y == bank.height - 1)
        decision.mvp_x, decision.mvp_y = median_predictor(decided, entry.mb_x, entry.mb_y,
                                                          bank.width, bank.height)
        mv_x, mv_y = scale_vector(entry.src_mv_x, entry.src_mv_y, entry.scale)

        if entry.refined:
            centre_x, centre_y = search_centre(mv_x, mv_y)
            origin_x, origin_y = centre_x - WINDOW_MARGIN, centre_y - WINDOW_MARGIN
            result.requests.append(request_word(REQ_WINDOW, entry.mb_x, entry.mb_y, origin_x, origin_y,
                                                frame.context))
            result.requests.append(request_word(REQ_PIXELS, entry.mb_x, entry.mb_y, context=frame.context))
            window = pictures.window(frame.index, entry.mb_x, entry.mb_y, origin_x, origin_y)
            current = pictures.current(frame.index, entry.mb_x, entry.mb_y, centre_x, centre_y)
            result.windows.append(window)
            result.pixels.append(current)
            found = search(window, current, centre_x, centre_y, decision.mvp_x, decision.mvp_y, frame.lam)
            decision.refined = 1
            decision.mv_x, decision.mv_y = found.mv_x, found.mv_y
            decision.candidate, decision.cost = found.number, found.cost
            result.refined += 1
            result.saturated += found.cost == COST_MAX
            result.skipped += found.skipped
            result.half_wins += found.number >= 25
        elif entry.background:
            pass
        elif entry.intra:
            decision.intra = 1
            decision.part = entry.part
        else:
            decision.mv_x, decision.mv_y = mv_x, mv_y
            decision.part = entry.part

        decided[(entry.mb_x, entry.mb_y)] = (decision.mv_x, decision.mv_y, decision.intra)
        result.decisions.append(decision)


def run_segment(tables, ring_ops, si_records, pictures, after_reset=True):
    """Model one segment; return its result and the tables as they stand after it."""
    early = Flow(tables, ring_ops, si_records, "early").run()
    late = Flow(tables, ring_ops, si_records, "late").run()
    check_timing(early, late)

    result = SegmentResult(list(early.ring_results), [], [], [], [])
    if after_reset:
        result.requests += [request_word(REQ_FLUSH_WIN), request_word(REQ_FLUSH_PIX)]
    for frame in early.frames:
        decide_frame(frame, pictures, result)
        result.frames.append({"context": frame.context, "bank": frame.bank_number, "lambda": frame.lam,
                              "qp": frame.qp, "width": frame.bank.width, "height": frame.bank.height})
    return result, early.tables
