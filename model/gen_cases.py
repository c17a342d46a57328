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
FILES = ("ring.hex", "si.hex", "req.hex", "win.hex", "pix.hex", "dec.hex")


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
    def __init__(self, case, name, tables=None, after_reset=True):
        self.case = case
        self.name = name
        self.tables = tables if tables is not None else m.Tables()
        self.after_reset = after_reset
        self.ring_ops = []
        self.si = []
        self.pictures = Pictures()
        self.decisions = 0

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
    def record(self, word, wait_ring=None):
        self.si.append((len(self.ring_ops) if wait_ring is None else wait_ring, word))

    def frame(self, bank, qp, vectors, picture, extra=None, start_spare=0):
        """Append one frame; vectors(tile, sx, sy) gives the SourceRecord fields of a source macroblock."""
        self.record(m.frame_start_record(qp, start_spare))
        for number, row in row_order(bank):
            entry = bank.tiles[number]
            for sx in range(entry.src_w):
                fields = vectors(number, sx, row)
                self.record(m.SourceRecord(number, sx, row, **fields).encode())
            if extra:
                for word in extra(number, row):
                    self.record(word)
        self.pictures.frames.append(picture)
        first = self.decisions
        self.decisions += bank.width * bank.height
        return first

    # model run and files
    def run(self):
        result, tables = m.run_segment(self.tables, self.ring_ops, self.si, self.pictures, self.after_reset)
        self.result = result
        self.tables_after = tables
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

def smooth_vectors(seed, base, spread=6, intra=(), jumps=None, parts=True):
    """Vector field per tile: base vector plus a gentle slope and jitter, with chosen intra and jumps."""

    def vectors(number, sx, sy):
        base_x, base_y = base[number] if isinstance(base, dict) else base
        mv_x = base_x + 2 * sx - sy + pick(-spread, spread, seed, 10, number, sx, sy)
        mv_y = base_y + sx - 2 * sy + pick(-spread, spread, seed, 11, number, sx, sy)
        if jumps and (number, sx, sy) in jumps:
            jump_x, jump_y = jumps[(number, sx, sy)]
            mv_x, mv_y = mv_x + jump_x, mv_y + jump_y
        fields = {"mv_x": mv_x, "mv_y": mv_y, "mode": mix(seed, 12, number, sx, sy) & 0xFFFF,
                  "part": mix(seed, 13, number, sx, sy) % 4 if parts else 0}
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


SEGMENTS = [basic_s0]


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
    for build in SEGMENTS:
        seg = build()
        name = f"{seg.case}/{seg.name}"
        if args.only and args.only not in name:
            continue
        seg.run()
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
