#!/usr/bin/env python3
# Testbench case generator

import argparse
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rru_model as m  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


# Deterministic noise

def mix(*keys):
    """Hash integers to 64 bits (splitmix64 steps), so pictures never depend on a library's generator."""
    state = 0x9E3779B97F4A7C15
    for key in keys:
        state = (state + (key & 0xFFFFFFFFFFFFFFFF) + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
        z = state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
        state = z ^ (z >> 31)
    return state


def pick(low, high, *keys):
    return low + mix(*keys) % (high - low + 1)


def lambda_table():
    steps = (16, 18, 20, 23, 25, 29)
    return [max(1, (steps[qp % 6] << (qp // 6)) >> 6) for qp in range(m.QP_LIMIT + 1)]


# Pictures

class TexturedPicture:
    """Reference picture of smooth gradients and texture, and current blocks displaced from it."""

    def __init__(self, seed, width_mb, height_mb):
        self.seed = seed
        self.width = 16 * width_mb
        self.height = 16 * height_mb
        grid = 8
        cells_x = self.width // grid + 2
        cells_y = self.height // grid + 2
        knots = [[pick(-56, 56, seed, 1, gx, gy) for gx in range(cells_x)] for gy in range(cells_y)]
        slope_x = pick(-6, 6, seed, 2)
        slope_y = pick(-6, 6, seed, 3)
        self.pixels = []
        for y in range(self.height):
            row = []
            gy, fy = divmod(y, grid)
            for x in range(self.width):
                gx, fx = divmod(x, grid)
                top = knots[gy][gx] * (grid - fx) + knots[gy][gx + 1] * fx
                bottom = knots[gy + 1][gx] * (grid - fx) + knots[gy + 1][gx + 1] * fx
                texture = (top * (grid - fy) + bottom * fy) // (grid * grid)
                ramp = (slope_x * x + slope_y * y) // 4
                grain = pick(-4, 4, seed, 4, x, y)
                row.append(m.clip_pixel(128 + ramp + texture + grain))
            self.pixels.append(row)

    def at(self, x, y):
        return self.pixels[m.clamp(y, 0, self.height - 1)][m.clamp(x, 0, self.width - 1)]

    def window(self, mb_x, mb_y, origin_x, origin_y):
        left = 16 * mb_x + origin_x
        top = 16 * mb_y + origin_y
        return [[self.at(left + col, top + row) for col in range(m.WINDOW_SIZE)]
                for row in range(m.WINDOW_SIZE)]

    def displaced(self, mb_x, mb_y, mv_x, mv_y, key):
        """Block at quarter-pel vector (mv_x, mv_y), even components only, plus a little noise."""
        whole_x, half_x = divmod(mv_x, 4)
        whole_y, half_y = divmod(mv_y, 4)
        margin = m.WINDOW_MARGIN
        local = self.window(mb_x, mb_y, whole_x - margin, whole_y - margin)
        block = m.prediction(local, 0, 0, 2 if half_x else 0, 2 if half_y else 0)
        return [[m.clip_pixel(value + pick(-2, 2, self.seed, 5, key, i, j)) for j, value in enumerate(row)]
                for i, row in enumerate(block)]


class FlatPicture:
    def __init__(self, level, current_level):
        self.level = level
        self.current_level = current_level

    def window(self, mb_x, mb_y, origin_x, origin_y):
        return [[self.level] * m.WINDOW_SIZE for _ in range(m.WINDOW_SIZE)]

    def current(self, mb_x, mb_y, centre_x, centre_y):
        level = self.current_level(mb_x, mb_y) if callable(self.current_level) else self.current_level
        return [[level] * 16 for _ in range(16)]


class MovingPicture(TexturedPicture):
    """Textured picture whose refined blocks hold real motion near their search centre."""

    def __init__(self, seed, width_mb, height_mb, reach=5, far_every=7):
        super().__init__(seed, width_mb, height_mb)
        self.reach = reach
        self.far_every = far_every

    def current(self, mb_x, mb_y, centre_x, centre_y):
        key = mb_y * 256 + mb_x
        reach = self.reach + 3 if mix(self.seed, 6, key) % self.far_every == 0 else self.reach
        step_x = pick(-reach, reach, self.seed, 7, key)
        step_y = pick(-reach, reach, self.seed, 8, key)
        return self.displaced(mb_x, mb_y, 4 * centre_x + 2 * step_x, 4 * centre_y + 2 * step_y, key)


class CornerPicture(TexturedPicture):
    """Textured picture whose blocks move to the edge of the integer search or just inside it."""

    STEPS = (-4, -3, 3, 4)

    def current(self, mb_x, mb_y, centre_x, centre_y):
        key = mb_y * 256 + mb_x
        step_x = self.STEPS[mix(self.seed, 7, key) % len(self.STEPS)]
        step_y = self.STEPS[mix(self.seed, 8, key) % len(self.STEPS)]
        return self.displaced(mb_x, mb_y, 4 * centre_x + 2 * step_x, 4 * centre_y + 2 * step_y, key)


class Pictures:
    def __init__(self):
        self.frames = []

    def window(self, frame, mb_x, mb_y, origin_x, origin_y):
        return self.frames[frame].window(mb_x, mb_y, origin_x, origin_y)

    def current(self, frame, mb_x, mb_y, centre_x, centre_y):
        return self.frames[frame].current(mb_x, mb_y, centre_x, centre_y)


# Layout helpers

def tile(x0, y0, x1, y1, scale=1024, inverse=None, base=0, src_w=None, src_h=None, enable=1):
    inverse = inverse if inverse is not None else (1024 * 1024 + scale // 2) // scale
    src_w = src_w if src_w is not None else (((x1 - x0) * inverse) >> 10) + 1
    src_h = src_h if src_h is not None else (((y1 - y0) * inverse) >> 10) + 1
    return m.Tile(enable, x0, y0, x1, y1, scale, inverse, base, src_w, src_h)


def layout(width, height, threshold, *tiles):
    bank = m.Bank(width=width, height=height, threshold=threshold)
    for number, entry in enumerate(tiles):
        if entry is not None:
            bank.tiles[number] = entry
    bank.check()
    return bank


def row_order(bank):
    """Source rows (tile, row) in the order in which output rows first need them."""
    order = []
    sent = {n: 0 for n, t in enumerate(bank.tiles) if t.enable}
    for mb_y in range(bank.height):
        for number, entry in enumerate(bank.tiles):
            if not entry.enable or not entry.y0 <= mb_y <= entry.y1:
                continue
            needed = m.rows_read(entry, mb_y)[-1]
            while sent[number] <= needed:
                order.append((number, sent[number]))
                sent[number] += 1
            # send rows that no output row reads right after the last row that one does
            if mb_y == entry.y1:
                while sent[number] < entry.src_h:
                    order.append((number, sent[number]))
                    sent[number] += 1
    return order


# Segment script

class Segment:
    def __init__(self, case, name, tables=None, after_reset=True, release="1.0"):
        self.case = case
        self.name = name
        self.tables = tables if tables is not None else m.Tables(release)
        self.after_reset = after_reset
        self.ring_ops = []
        self.si = []
        self.pictures = Pictures()
        self.decisions = 0
        self.checks = []

    # ring accesses
    def access(self, op, addr, data=0, wait=0, spare=0):
        self.ring_ops.append((wait, m.ring_frame(op, addr, data, spare=spare)))

    def write(self, addr, data, wait=0, spare=0):
        self.access(m.OP_WRITE, addr, data, wait, spare)

    def read(self, addr, wait=0, spare=0):
        self.access(m.OP_READ, addr, 0, wait, spare)

    def write_bank(self, number, bank, wait=0):
        for addr, value in bank.registers(m.BANK_BASE[number]):
            self.write(addr, value, wait)

    def write_lambdas(self, table, wait=0):
        for qp, value in enumerate(table):
            self.write(m.REG_LAMBDA + qp, value, wait)

    def commit(self, number, wait=0):
        self.write(m.REG_COMMIT, number, wait)

    # side information
    def record(self, word):
        self.si.append((len(self.ring_ops), word))

    def frame(self, bank, qp, vectors, picture, extra=None, start_spare=0, tail=0, before_tail=None, hold=None,
              before=None):
        """Append one frame; vectors(tile, sx, sy) gives the SourceRecord fields of a source macroblock.

        extra(tile, row) gives records to append after a source row, and before(tile, row, sx) records to
        append in front of that source macroblock's own record.

        With tail and before_tail, before_tail(first decision of the frame) is called before the
        last tail source rows are appended, so that ring accesses it adds hold those rows back.
        With hold = (tile, row, sx, call), call(first decision of the frame) is called before that
        record is appended, so that ring accesses it adds hold back the rest of the row.
        """
        first = self.decisions
        self.record(m.frame_start_record(qp, start_spare))
        order = row_order(bank)
        if before_tail and not 0 < tail <= len(order):
            raise m.ModelError(f"{self.case}/{self.name}: cannot hold back {tail} of {len(order)} source rows")
        for index, (number, row) in enumerate(order):
            if before_tail and index == len(order) - tail:
                before_tail(first)
            entry = bank.tiles[number]
            for sx in range(entry.src_w):
                if hold and hold[:3] == (number, row, sx):
                    hold[3](first)
                if before:
                    for word in before(number, row, sx):
                        self.record(word)
                fields = vectors(number, sx, row)
                self.record(m.SourceRecord(number, sx, row, **fields).encode())
            if extra:
                for word in extra(number, row):
                    self.record(word)
        self.pictures.frames.append(picture)
        self.decisions += bank.width * bank.height
        return first

    # model run and files
    def run(self):
        result, tables = m.run_segment(self.tables, self.ring_ops, self.si, self.pictures, self.after_reset)
        self.result = result
        self.tables_after = tables
        for check in self.checks:
            check(result)
        return result

    def lines(self):
        result = self.result
        ring = [f"{wait:08x}{word:016x}" for wait, word in self.ring_ops]
        ring_expected = [f"{word:016x}" for word in result.ring_expected]
        si = [f"{wait:04x}{word:032x}" for wait, word in self.si]
        requests = [f"{word:016x}" for word in result.requests]
        windows = [pixel_line(row) for window in result.windows for row in window]
        pixels = [pixel_line(row) for block in result.pixels for row in block]
        decisions = [f"{d.encode():032x}" for d in result.decisions]
        counts = [f"{len(x):08x}" for x in (ring, si, requests, windows, pixels, decisions)]
        return {"counts.hex": counts, "ring.hex": ring, "ring_exp.hex": ring_expected, "si.hex": si,
                "req.hex": requests, "win.hex": windows, "pix.hex": pixels, "dec.hex": decisions}

    def summary(self):
        r = self.result
        windows = sum(1 for w in r.requests if w & 3 == m.REQ_WINDOW)
        return (f"{self.case}/{self.name}: {len(r.decisions)} decisions, {r.refined} refined, "
                f"{len(r.requests)} requests ({windows} window), {len(self.ring_ops)} ring accesses, "
                f"{len(self.si)} records, {r.saturated} saturated, {r.half_wins} half-pel wins, "
                f"{r.skipped} candidates out of range")


def pixel_line(row):
    return "".join(f"{value:02x}" for value in reversed(row))


# Source fields

def smooth_vectors(seed, base, spread=6, intra=(), jumps=None):
    """Vector field per tile: base vector plus a gentle slope and jitter, with chosen intra and jumps."""

    def vectors(number, sx, sy):
        base_x, base_y = base[number] if isinstance(base, dict) else base
        mv_x = base_x + 2 * sx - sy + pick(-spread, spread, seed, 10, number, sx, sy)
        mv_y = base_y + sx - 2 * sy + pick(-spread, spread, seed, 11, number, sx, sy)
        if jumps and (number, sx, sy) in jumps:
            jump_x, jump_y = jumps[(number, sx, sy)]
            mv_x, mv_y = mv_x + jump_x, mv_y + jump_y
        fields = {"mv_x": mv_x, "mv_y": mv_y, "mode": mix(seed, 12, number, sx, sy) & 0xFFFF,
                  "part": mix(seed, 13, number, sx, sy) % 4}
        if (number, sx, sy) in intra:
            # keep junk in the vector fields, which an intra record must not use
            fields.update(intra=1, mv_x=-77, mv_y=55)
        return fields

    return vectors


# Segments

def basic_s0():
    seg = Segment("basic", "s0")
    bank = layout(10, 6, 16,
                  tile(0, 0, 4, 5, base=0),
                  tile(5, 0, 9, 5, scale=1280, base=8))
    seg.write_bank(0, bank)
    seg.write_lambdas(lambda_table())
    seg.commit(0)
    vectors = smooth_vectors(101, {0: (22, -6), 1: (-18, 10)}, intra={(0, 2, 2)},
                             jumps={(1, 2, 1): (30, 0), (1, 1, 3): (0, -24)})
    seg.frame(bank, 30, vectors, MovingPicture(1001, 10, 6))
    return seg


def workload_s0():
    seg = Segment("workload", "s0")
    bank = layout(16, 8, 32,
                  tile(10, 3, 11, 4, base=0),
                  tile(0, 0, 15, 7, base=4))
    seg.write_bank(0, bank)
    seg.write_lambdas(lambda_table())
    seg.commit(0)
    for number, seed in enumerate((201, 202)):
        vectors = smooth_vectors(seed, {0: (-40 + 12 * number, 26), 1: (14, -10 + 6 * number)},
                                 intra={(1, 6, 2 + number)})
        seg.frame(bank, 28, vectors, MovingPicture(2001 + number, 16, 8))
    return seg


def release12_basic():
    # The basic segment, then two frames whose searches end on the corners of the integer grid
    # and on every half-pel side, with an ignored type-3 record after each source row whose QP
    # field differs from the frame's.
    seg = basic_s0()
    seg.case = "release12/basic"
    bank = layout(10, 6, 16,
                  tile(0, 0, 4, 5, base=0),
                  tile(5, 0, 9, 5, scale=1280, base=8))

    def ignored(number, row):
        return [m.frame_start_record(51 - row, row) | 2]

    firsts = []
    for number, seed in enumerate((301, 302)):
        vectors = smooth_vectors(seed, {0: (10 - 8 * number, -12), 1: (-16, 6 + 4 * number)}, spread=20)
        firsts.append(seg.frame(bank, 24 + 6 * number, vectors, CornerPicture(3001 + number, 10, 6),
                                extra=ignored))

    # Two frames on bank 1, whose tiles 4 and 7 take more source rows than a tile has ring rows,
    # so that each reuses its ring rows, in context 1 for the first frame and 0 for the second.
    # Tile 7 starts at output row 2, so the classifier sweeps it before it has a row, and tile 12
    # lies below tile 4 on its ring columns.
    tall = layout(10, 8, 16,
                  None, None, None, None,
                  tile(0, 0, 4, 4, base=0),
                  None, None,
                  tile(5, 2, 9, 7, scale=768, base=8),
                  None, None, None, None,
                  tile(0, 5, 4, 7, scale=768, base=0))
    seg.write_bank(1, tall, wait=firsts[1] + 1)
    seg.commit(1, wait=firsts[1] + 1)

    def hold_back(number, row):
        # Hold back the records from here on until every decision that reads no later source row
        # is out, so that the classifier waits for this row.
        def call(first):
            order = row_order(tall)
            held = order.index((number, row))
            ready = 0
            for mb_y in range(tall.height):
                needed = [order.index((n, m.rows_read(entry, mb_y)[-1]))
                          for n, entry in enumerate(tall.tiles) if entry.enable and entry.y0 <= mb_y <= entry.y1]
                if max(needed, default=-1) >= held:
                    break
                ready = mb_y + 1
            seg.read(m.REG_LAMBDA + 30, wait=first + ready * tall.width)
        return call

    # The second frame holds back tile 12's source row 1 from column 3 on, so that the row stands
    # part-written while the classifier waits for it.
    holds = (None, (12, 1, 3, hold_back(12, 1)))
    for number, seed in enumerate((303, 304)):
        vectors = smooth_vectors(seed, {4: (12, -8 + 6 * number), 7: (-14, 10), 12: (6 - 4 * number, 4)})
        seg.frame(tall, 26 + 4 * number, vectors, MovingPicture(3003 + number, 10, 8), hold=holds[number])

    # the status word once every decision is out: committed bank 1, no stream error, no frame in flight
    seg.read(m.REG_STATUS, wait=seg.decisions)
    return seg


def frames_s0():
    seg = Segment("frames", "s0")
    bank_a = layout(8, 5, 20,
                    tile(0, 0, 7, 4, scale=768, base=0))
    bank_b = layout(8, 5, 12,
                    None,
                    tile(0, 0, 4, 4, scale=2048, base=8))
    lambdas = lambda_table()
    seg.write_bank(0, bank_a)
    seg.write_lambdas(lambdas)
    seg.commit(0)
    first_a = seg.frame(bank_a, 26, smooth_vectors(301, (30, 14), jumps={(0, 4, 2): (0, 26)}),
                        MovingPicture(3001, 8, 5))

    # write and commit bank 1 while frame A runs
    mid_a = first_a + 6
    seg.write_bank(1, bank_b, wait=mid_a)
    seg.read(0x205, wait=mid_a, spare=0x5A5)
    seg.read(0x103, wait=mid_a)
    seg.commit(1, wait=mid_a)

    # refuse a write to the committed bank before any frame binds it
    seg.write(m.BANK_BASE[1] + m.BANK_THRESHOLD, 77, wait=mid_a)
    first_b = seg.frame(bank_b, 40, smooth_vectors(302, (-60, 8), intra={(1, 1, 0)}),
                        MovingPicture(3002, 8, 5))

    # refused bank write and a lambda change during frame B
    mid_b = first_b + 4
    seg.write(m.BANK_BASE[1] + m.BANK_THRESHOLD, 99, wait=mid_b)
    seg.write(m.REG_LAMBDA + 40, 4 * lambdas[40] + 7, wait=mid_b)
    seg.frame(bank_b, 40, smooth_vectors(303, (-52, 4)), MovingPicture(3003, 8, 5))
    return seg


def ties_s0():
    seg = Segment("ties", "s0")
    bank = layout(8, 8, 16383,
                  tile(4, 4, 4, 4, base=4),
                  tile(0, 0, 7, 7, scale=4095, inverse=256, base=0, src_w=2, src_h=2))
    lambdas = lambda_table()
    lambdas[20] = 0
    lambdas[51] = 4095
    seg.write_bank(0, bank)
    seg.write_lambdas(lambdas)
    seg.commit(0)
    signs = {(0, 0, 0): (100, -60), (1, 0, 0): (3000, 1000), (1, 1, 0): (-2100, 1200),
             (1, 0, 1): (2600, -900), (1, 1, 1): (-3000, -1000)}
    diagonal = {(0, 0, 0): (-8000, -2000), (1, 0, 0): (3000, 1000), (1, 1, 0): (2100, 1200),
                (1, 0, 1): (2600, 900), (1, 1, 1): (-3000, -1000)}

    def vectors(sources):
        def fields(number, sx, sy):
            mv_x, mv_y = sources[(number, sx, sy)]
            return {"mv_x": mv_x, "mv_y": mv_y, "mode": 0x1000 * (sx + 2 * sy) + 0x21 + number,
                    "part": sx + 2 * sy}
        return fields

    # zero lambda first, so the lowest valid number wins on every flat block
    seg.frame(bank, 20, vectors(signs), FlatPicture(90, lambda x, y: 90 + pick(-30, 30, 401, x, y)))

    # the frame start asks for QP 63, which is taken as 51 with the saturating lambda
    seg.frame(bank, 63, vectors(diagonal),
              FlatPicture(0, lambda x, y: 255 if (x + y) % 3 else pick(0, 255, 402, x, y)))
    return seg


def lone_references(result):
    """Neighbours (B or C) that are the only ones with reference index 0, with both components nonzero."""
    found = set()
    first = 0
    for frame in result.frames:
        width, height = frame["width"], frame["height"]
        decided = {(d.mb_x, d.mb_y): d for d in result.decisions[first:first + width * height]}
        first += width * height
        for (x, y) in decided:
            if y == 0:
                continue
            c = (x + 1, y - 1) if x + 1 < width else (x - 1, y - 1)
            with_reference = [(name, decided[place]) for name, place in (("A", (x - 1, y)), ("B", (x, y - 1)), ("C", c))
                              if place in decided and not decided[place].intra]
            if len(with_reference) == 1:
                name, neighbour = with_reference[0]
                if name != "A" and neighbour.mv_x != 0 and neighbour.mv_y != 0:
                    found.add(name)
    return found


def predictor_s0():
    seg = Segment("predictor", "s0")
    bank = layout(12, 8, 16,
                  tile(7, 4, 8, 5, base=0),
                  tile(0, 0, 11, 7, base=4))
    seg.write_bank(0, bank)
    seg.write_lambdas(lambda_table())
    seg.commit(0)

    # Intra sources inside the full-frame tile leave B as the only neighbour with a reference at (3, 2),
    # (4, 4), (0, 5) and, through D, (11, 2), and C alone at (3, 5) and at the inset's corner (6, 3).
    intra = {(1, x, y) for x, y in ((2, 2), (4, 1), (10, 1), (10, 2), (1, 4), (2, 5), (3, 4), (5, 3), (6, 2))}
    seg.frame(bank, 30, smooth_vectors(701, {0: (-34, 22), 1: (38, -26)}, intra=intra), MovingPicture(7001, 12, 8))

    def require_lone_references(result):
        missing = {"B", "C"} - lone_references(result)
        if missing:
            raise m.ModelError(f"predictor/s0 has no macroblock whose only neighbour with a reference is "
                               f"{' or '.join(sorted(missing))}")

    seg.checks.append(require_lone_references)
    return seg


def layouts_s0():
    seg = Segment("layouts", "s0")
    threshold = 24
    grid = [tile(0, 0, 1, 1, scale=768, base=0, src_w=3, src_h=3),
            tile(2, 0, 3, 1, scale=768, base=4, src_w=3, src_h=3),
            tile(0, 2, 1, 3, scale=768, base=0, src_w=3, src_h=3),
            tile(2, 2, 3, 3, scale=768, base=4, src_w=3, src_h=3)]
    halves = tile(4, 0, 7, 2, scale=512, base=8)
    three_halves = tile(8, 0, 10, 2, scale=1536, base=16, src_w=2, src_h=4)
    triple = tile(4, 3, 10, 5, scale=3072, base=20, src_w=3, src_h=2)
    unused = tile(0, 4, 3, 5, scale=2048, base=8, src_w=3, src_h=2, enable=0)
    bank_grid = layout(11, 6, threshold, *grid, halves, three_halves, triple, None, unused)
    bank_inset = layout(8, 4, 16,
                        tile(3, 1, 4, 2, scale=1536, base=0, src_w=2, src_h=2),
                        tile(0, 0, 7, 3, base=4))
    seg.write_bank(0, bank_grid)
    seg.write_bank(1, bank_inset)
    seg.write_lambdas(lambda_table())
    seg.commit(0)

    # source groups of the scaled tiles just at and just above the threshold
    at, above = threshold, threshold + 1
    offsets = {(4, 1, 1): (at, 0), (4, 3, 1): (above, 0), (4, 4, 1): (0, at), (4, 6, 1): (0, above),
               (4, 1, 3): (0, -above), (4, 2, 3): (at, 0), (4, 5, 3): (-at, 0), (4, 6, 3): (-above, 0),
               (4, 1, 4): (at, 0), (4, 3, 4): (above, 0), (4, 5, 4): (0, -at),
               (5, 0, 1): (0, at), (5, 1, 1): (0, at), (5, 0, 2): (0, 2 * at + 1), (5, 1, 2): (0, 2 * at),
               (6, 0, 0): (-1, 0), (6, 1, 1): (at, 0), (6, 2, 1): (at, 0)}
    intra = {(4, 3, 2), (4, 4, 2), (4, 6, 4), (0, 1, 1)}
    field = smooth_vectors(501, {0: (20, 8), 1: (-16, 12), 2: (24, -10), 3: (-8, -18)}, spread=3)

    def vectors(number, sx, sy):
        if number < 4:
            fields = field(number, sx, sy)
        else:
            dx, dy = offsets.get((number, sx, sy), (0, 0))
            fields = {"mv_x": 90 + dx - 8 * number, "mv_y": -20 + dy + 4 * number, "part": (sx + sy) % 4,
                      "mode": mix(502, number, sx, sy) & 0xFFFF}
        if (number, sx, sy) in intra:
            fields.update(intra=1, mv_x=-900, mv_y=700)
        if (sx + sy + number) % 5 == 0:
            fields["spare"] = mix(503, number, sx, sy) >> 3
        return fields

    def extra(number, row):
        # ignored record types and a disabled tile's row between two source rows
        if (number, row) == (4, 2):
            return [0x5A5A_0000_0000_0000_0000_0000_0000_0002, 0x0123_4567_89AB_CDEF_0000_0000_0000_000F] + [
                m.SourceRecord(8, sx, 0, mv_x=5, mv_y=5, mode=0xBEEF).encode() for sx in range(3)]
        return []

    first = seg.frame(bank_grid, 33, vectors, MovingPicture(5001, 11, 6), extra=extra, start_spare=0xC0FFEE)
    seg.commit(1, wait=first + 1)
    inset = smooth_vectors(504, {0: (-70, 30), 1: (12, -6)}, jumps={(0, 1, 1): (0, 17)})
    seg.frame(bank_inset, 33, inset, MovingPicture(5002, 8, 4))
    return seg


def mosaic_bank():
    # Sixteen 3 x 3 tiles on a pitch of 4, numbered in a serpentine, so that every tile has a
    # background gap on each side, two at the frame edge, and a centre outside every other band.
    scales = (1024, 768, 1536, 1024, 2048, 512, 1024, 3072, 768, 1024, 1536, 4095, 1024, 2048, 512, 768)
    tiles = [None] * 16
    for row in range(4):
        for column in range(4):
            number = 4 * row + (column if row % 2 == 0 else 3 - column)
            x0, y0 = 4 * column + 2, 4 * row + 2
            entry = tile(x0, y0, x0 + 2, y0 + 2, scale=scales[number], base=64 * column)
            # give a few tiles source columns and rows that no output row reads
            if number in (3, 9):
                entry.src_w += 1
            if number in (6, 12):
                entry.src_h += 1
            # let one stacked tile only partly overlap the range above it
            if number == 11:
                entry.ring_base = 64 * column + 4
            tiles[number] = entry
    return layout(19, 19, 20, *tiles)


def layouts_s1():
    seg = Segment("layouts", "s1")
    bank = mosaic_bank()
    lambdas = lambda_table()
    # set bit 8 of the lambda that the frame binds
    lambdas[33] |= 0x100
    seg.write_bank(1, bank)
    seg.write_lambdas(lambdas)
    seg.commit(1)
    base = {number: (-60 + 9 * number, 40 - 7 * number) for number in range(16)}
    jumps = {(1, 1, 1): (25, 0), (5, 2, 2): (0, -21), (8, 0, 1): (0, 30), (10, 1, 1): (-22, 0),
             (13, 1, 0): (21, 21), (15, 1, 1): (0, 26)}
    vectors = smooth_vectors(511, base, spread=4, intra={(2, 0, 0), (7, 0, 0), (14, 3, 3)}, jumps=jumps)
    seg.frame(bank, 33, vectors, MovingPicture(5101, 19, 19))
    return seg


def reset_bank():
    return layout(8, 6, 20,
                  tile(0, 0, 3, 5, base=0),
                  tile(4, 0, 7, 5, scale=1280, base=4))


def reset_pre():
    seg = Segment("reset", "pre")
    seg.write_bank(0, reset_bank())
    seg.write_lambdas(lambda_table())
    seg.commit(0)
    seg.frame(reset_bank(), 32, smooth_vectors(601, {0: (-10, 40), 1: (26, 6)}, intra={(1, 1, 2)}),
              MovingPicture(6001, 8, 6))
    return seg


def reset_post(tables):
    seg = Segment("reset", "post", tables=tables)
    seg.commit(0)
    seg.read(m.REG_STATUS)
    seg.read(m.BANK_BASE[0] + 4 + 1)
    seg.frame(reset_bank(), 34, smooth_vectors(602, {0: (14, -22), 1: (-30, 18)}), MovingPicture(6002, 8, 6))
    return seg


# Release 1.1: frame counts (register 0x003)

def counts_bank():
    # a scaled tile whose seam band is always refined and whose inner group follows the vectors,
    # a background column in its band, and background columns that pass
    return layout(8, 4, 12, tile(0, 0, 3, 3, scale=1280, base=0))


def counts_small_bank():
    # three macroblocks: background passed, background in the band refined, the owned one refined
    return layout(3, 1, 16, tile(2, 0, 2, 0, base=0))


def counts_vectors(seed, jumps):
    return smooth_vectors(seed, (18, -12), spread=3, jumps=jumps, intra={(0, 2, 0)} if seed % 2 else ())


def counts_s0():
    """Frames of both contexts, reads between them, a write and a read in mid-frame.

    Each read of 0x003 between two frames holds back the last source row of the frame after it, so
    that frame cannot end before the read and every read has one value. The reads around the bench's ring reset are the
    two at the end of frame 1 (the bench resets the ring between them while frame 2 runs).
    """
    seg = Segment("counts", "s0", release="1.1")
    bank = counts_bank()
    seg.read(m.REG_COUNTS)
    seg.write_bank(0, bank)
    seg.write_lambdas(lambda_table())
    seg.commit(0)
    jumps = [{}, {(0, 1, 1): (20, 0)}, {(0, 0, 1): (0, -20), (0, 2, 2): (16, 16)}, {(0, 1, 0): (-18, 0)},
             {(0, 1, 1): (0, 30), (0, 2, 1): (25, 0)}]

    def frame(number, before_tail=None):
        return seg.frame(bank, 30 + number, counts_vectors(801 + number, jumps[number]),
                         MovingPicture(8001 + number, 8, 4), tail=1, before_tail=before_tail)

    # frame 0, and bank 1 for the later segments written while it runs
    first = frame(0)
    seg.write_bank(1, counts_small_bank(), wait=first + 1)
    # frame 1 starts in the other context while frame 0 runs; read frame 0's counts
    frame(1, lambda first: seg.read(m.REG_COUNTS, wait=first))
    # frame 1's counts read twice: the ring reset comes between the two reads
    frame(2, lambda first: [seg.read(m.REG_COUNTS, wait=first), seg.read(m.REG_COUNTS, wait=first)])

    # frame 2's counts, then writes in mid-frame 3 and a read after them
    def writes(first):
        seg.read(m.REG_COUNTS, wait=first)
        seg.write(m.REG_COUNTS, 0xFFFFFFFF, wait=first + 10)
        seg.write(m.REG_COUNTS, 0x00000000, wait=first + 10, spare=0x3C3)
        seg.read(m.REG_COUNTS, wait=first + 10)
    frame(3, writes)
    last = frame(4, lambda first: seg.read(m.REG_COUNTS, wait=first))
    seg.read(m.REG_COUNTS, wait=last + bank.width * bank.height)
    return seg


def counts_cut(tables):
    """Two frames on the kept tables; the bench resets the core before the second frame ends."""
    seg = Segment("counts", "cut", tables=tables)
    bank = counts_bank()
    seg.commit(0)
    seg.frame(bank, 36, counts_vectors(811, {(0, 1, 1): (0, -24)}), MovingPicture(8101, 8, 4))
    seg.frame(bank, 37, counts_vectors(812, {}), MovingPicture(8102, 8, 4), tail=1,
              before_tail=lambda first: seg.read(m.REG_COUNTS, wait=first))
    return seg


COUNTS_SMALL_FRAMES = 24


def counts_post(tables):
    """After the core reset in mid-frame: cleared counts, then small frames, each read after its end.

    The bench moves the end of each small frame against a read of its own (the capture sweep).
    """
    seg = Segment("counts", "post", tables=tables)
    bank = counts_small_bank()
    seg.read(m.REG_COUNTS)
    seg.commit(1)
    for number in range(COUNTS_SMALL_FRAMES):
        first = seg.frame(bank, 24 + number % 8, smooth_vectors(821 + number, {0: (10, -6)}),
                          MovingPicture(8201 + number, 3, 1))
        seg.read(m.REG_COUNTS, wait=first + bank.width * bank.height)
    return seg


# Disabled tiles in the intake

def intake_bank():
    # Tile 0 fills the frame with one source column that no output column reads. Tile 5 lies over
    # the same area on a ring range of its own and is never enabled.
    return layout(8, 4, 16383,
                  tile(0, 0, 7, 3, base=0, src_w=9, src_h=5),
                  None, None, None, None,
                  tile(0, 0, 7, 3, base=16, src_w=9, src_h=5, enable=0))


def intake_vectors(seed, base):
    """Vectors that step 6 pels across and 4 pels down from column to column, so that a foreign or stale one
    moves a search centre or a passed vector."""

    def vectors(number, sx, sy):
        return {"mv_x": base[0] + 24 * sx - 8 * sy + pick(-1, 1, seed, 20, sx, sy),
                "mv_y": base[1] - 16 * sx + 12 * sy + pick(-1, 1, seed, 21, sx, sy),
                "mode": mix(seed, 22, sx, sy) & 0xFFFF, "part": (sx + 2 * sy) % 4}

    return vectors


def disabled_record(number, sx, sy, intra=0):
    return m.SourceRecord(number, sx, sy, mv_x=-300 + 20 * sx, mv_y=200 - 24 * sy, part=3, intra=intra,
                          mode=0xD000 | (sy << 8) | sx).encode()


def intake_start(name):
    seg = Segment("intake", name)
    bank = intake_bank()
    seg.write_bank(0, bank)
    seg.write_lambdas(lambda_table())
    seg.commit(0)

    # require the same decisions and requests with the disabled tiles' records left out
    def same_without_disabled(result):
        kept = [(wait, word) for wait, word in seg.si
                if word & 3 != 0 or bank.tiles[(word >> 2) & 15].enable]
        if len(kept) == len(seg.si):
            raise m.ModelError(f"intake/{name} holds no record of a disabled tile")
        alone = m.run_segment(seg.tables, seg.ring_ops, kept, seg.pictures, seg.after_reset)[0]
        if (alone.decisions, alone.requests) != (result.decisions, result.requests):
            raise m.ModelError(f"intake/{name}: the disabled tiles' records change a decision or a request")

    seg.checks.append(same_without_disabled)
    return seg


def intake_s0():
    seg = intake_start("s0")
    bank = intake_bank()

    # one record of tile 5 at column 3 between tile 0's source rows 0 and 1
    def between_rows(number, row):
        return [disabled_record(5, 3, 1)] if (number, row) == (0, 0) else []

    seg.frame(bank, 20, intake_vectors(901, (64, -28)), MovingPicture(9001, 8, 4), extra=between_rows)

    # Place records of disabled tiles at column 0 before the first row, as a whole row between two
    # rows, and inside open rows: at column 0 on a word boundary, at a column that the open word
    # already holds, and at the last column in front of that column's own record.
    placements = {(0, 0, 0): [disabled_record(15, 0, 0)],
                  (0, 1, 0): [disabled_record(5, sx, 2, intra=sx % 2) for sx in range(9)],
                  (0, 1, 4): [disabled_record(5, 0, 3)],
                  (0, 2, 6): [disabled_record(5, 4, 3)],
                  (0, 4, 8): [disabled_record(5, 8, 1)]}
    seg.frame(bank, 24, intake_vectors(902, (-52, 36)), MovingPicture(9002, 8, 4),
              before=lambda number, row, sx: placements.get((number, row, sx), []))
    return seg


def intake_s1():
    seg = intake_start("s1")
    bank = intake_bank()

    # the first frame of intake/s0, with one record of tile 5 at tile 0's last column after its last row
    def after_last_row(number, row):
        return [disabled_record(5, 8, 0)] if (number, row) == (0, 4) else []

    seg.frame(bank, 20, intake_vectors(901, (64, -28)), MovingPicture(9001, 8, 4), extra=after_last_row)
    return seg


# Rows below the release point

HIDDEN_TILE = 6


def late_banks():
    # Tile 3 covers the top output rows of tile 6, so tile 6 owns nothing there, while the classifier
    # still moves tile 6's release point at the end of each of those rows. Tile 6 needs more source
    # rows after them than it has ring rows.
    unscaled = layout(8, 6, 16,
                      None, None, None,
                      tile(0, 0, 7, 1, base=0),
                      None, None,
                      tile(0, 0, 7, 5, base=8))
    halved = layout(8, 4, 16,
                    None, None, None,
                    tile(0, 0, 7, 0, base=0),
                    None, None,
                    tile(0, 0, 7, 3, scale=512, base=8))
    return unscaled, halved


def late_s0():
    seg = Segment("late", "s0")
    unscaled, halved = late_banks()
    seg.write_bank(0, unscaled)
    seg.write_bank(1, halved)
    seg.write_lambdas(lambda_table())
    seg.commit(0)

    # Hold back tile 6's first row until every decision of the rows that tile 3 covers is out, so
    # that its rows below the release point arrive after the release.
    def hold_until(covered, width, qp):
        return lambda first: seg.read(m.REG_LAMBDA + qp, wait=first + covered * width)

    first = seg.frame(unscaled, 29, smooth_vectors(1101, {3: (-26, 14), HIDDEN_TILE: (34, -18)}),
                      MovingPicture(11001, 8, 6), hold=(HIDDEN_TILE, 0, 0, hold_until(2, 8, 29)))
    seg.commit(1, wait=first + 1)
    seg.frame(halved, 31, smooth_vectors(1102, {3: (18, 22), HIDDEN_TILE: (-30, -12)}, spread=3),
              MovingPicture(11002, 8, 4), hold=(HIDDEN_TILE, 0, 0, hold_until(1, 8, 31)))

    # require tile 6's rows 0 and 1 to be discarded below the release point in both frames, early and late
    def require_late_rows(result):
        for policy in ("early", "late"):
            flow = m.Flow(seg.tables, seg.ring_ops, seg.si, policy).run()
            for frame in flow.frames:
                rows = frame.rows[HIDDEN_TILE]
                dropped = [row for row in range(rows.tile.src_h)
                           if row <= rows.tile.last_read_row() and row not in rows.kept]
                if dropped != [0, 1]:
                    raise m.ModelError(f"late/s0 frame {frame.index} ({policy}): tile {HIDDEN_TILE} discards "
                                       f"rows {dropped} below its release point, not rows [0, 1]")

    seg.checks.append(require_late_rows)
    return seg


SEGMENTS = [basic_s0, workload_s0, frames_s0, ties_s0, predictor_s0, layouts_s0, layouts_s1, reset_pre, reset_post,
            counts_s0, counts_cut, counts_post, release12_basic, intake_s0, intake_s1, late_s0]

# segments that start from the tables that the segment before them left
CHAINED = (reset_post, counts_cut, counts_post)


# Files

def write_segment(seg, root):
    folder = os.path.join(root, seg.case, seg.name)
    os.makedirs(folder, exist_ok=True)
    for name, lines in seg.lines().items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("".join(line + "\n" for line in lines))


def compare_trees(fresh, committed, segments):
    differences = []
    for folder in segments:
        names = set(os.listdir(os.path.join(fresh, folder)))
        if os.path.isdir(os.path.join(committed, folder)):
            names |= set(os.listdir(os.path.join(committed, folder)))
        for name in sorted(names):
            relative = os.path.join(folder, name)
            paths = [os.path.join(root, relative) for root in (fresh, committed)]
            if not all(os.path.exists(path) for path in paths):
                differences.append(f"only in {'the committed' if os.path.exists(paths[1]) else 'the fresh'} "
                                   f"cases: {relative}")
                continue
            with open(paths[0]) as a, open(paths[1]) as b:
                if a.read() != b.read():
                    differences.append(f"differs: {relative}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--check", action="store_true", help="compare a fresh generation with tests/cases")
    parser.add_argument("--only", help="generate only segments whose case/segment name contains this")
    args = parser.parse_args()

    scratch = tempfile.TemporaryDirectory(prefix="rru_cases_") if args.check else None
    root = scratch.name if scratch else CASES
    written = []
    tables = None
    for build in SEGMENTS:
        seg = build(tables) if build in CHAINED else build()
        name = f"{seg.case}/{seg.name}"
        seg.run()
        tables = seg.tables_after
        if args.only and args.only not in name:
            continue
        write_segment(seg, root)
        written.append(name)
        print(seg.summary(), flush=True)

    if not args.check:
        return 0
    differences = compare_trees(root, CASES, written)
    scratch.cleanup()
    for line in differences:
        print(line)
    if differences:
        print(f"{len(differences)} files differ from a fresh generation")
        return 1
    print(f"committed cases of {len(written)} segments equal a fresh generation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
