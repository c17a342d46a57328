# Reference model self-checks

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rru_model as m  # noqa: E402


def flat_window(level):
    return [[level] * m.WINDOW_SIZE for _ in range(m.WINDOW_SIZE)]


class HalfSamples(unittest.TestCase):
    def window_with_row(self, values):
        window = flat_window(0)
        window[10][4:4 + len(values)] = values
        return window

    def test_ramp(self):
        window = self.window_with_row([10, 20, 30, 40, 50, 60])
        # taps 10 - 100 + 600 + 800 - 250 + 60 = 1120, and (1120 + 16) >> 5 = 35
        self.assertEqual(m.half_b1(window, 10, 6), 1120)
        self.assertEqual(m.half_b(window, 10, 6), 35)

    def test_clip_high_and_low(self):
        self.assertEqual(m.half_b(self.window_with_row([0, 0, 255, 255, 0, 0]), 10, 6), 255)
        # -2040 + 16 shifted right by 5 floors to -64 before the clip
        window = self.window_with_row([255, 255, 0, 0, 255, 255])
        self.assertEqual(m.half_b1(window, 10, 6), -2040)
        self.assertEqual(m.half_b(window, 10, 6), 0)

    def test_overshoot(self):
        # 0 - 0 + 0 + 20 * 100 - 5 * 100 + 100 = 1600, and (1600 + 16) >> 5 = 50
        self.assertEqual(m.half_b(self.window_with_row([0, 0, 0, 100, 100, 100]), 10, 6), 50)

    def test_vertical_matches_horizontal(self):
        window = flat_window(0)
        for k, value in enumerate([3, 90, 200, 17, 64, 250]):
            window[k + 8][12] = value
            window[20][k + 3] = value
        self.assertEqual(m.half_h(window, 10, 12), m.half_b(window, 20, 5))

    def test_centre_sample_either_order(self):
        window = [[(7 * x + 13 * y + (x * y) % 29) % 256 for x in range(32)] for y in range(32)]
        for y, x in ((6, 6), (10, 17), (20, 9)):
            by_rows = m.tap6(*(m.half_b1(window, y + k, x) for k in range(-2, 4)))
            by_columns = m.tap6(*(m.half_h1(window, y, x + k) for k in range(-2, 4)))
            self.assertEqual(by_rows, by_columns)
            self.assertEqual(m.half_j(window, y, x), m.clip_pixel((by_rows + 512) >> 10))

    def test_flat_picture(self):
        window = flat_window(77)
        self.assertEqual((m.half_b(window, 9, 9), m.half_h(window, 9, 9), m.half_j(window, 9, 9)),
                         (77, 77, 77))


class PictureGeometry(unittest.TestCase):
    """Window predictions must equal quarter-sample interpolation straight from the picture."""

    width, height = 64, 48

    def picture(self, x, y):
        x = m.clamp(x, 0, self.width - 1)
        y = m.clamp(y, 0, self.height - 1)
        return (x * 37 + y * 11 + (x * x + 3 * y * y) % 53) % 256

    def sample(self, x_quarter, y_quarter):
        x, fx = divmod(x_quarter, 4)
        y, fy = divmod(y_quarter, 4)

        def b1(row, col):
            return m.tap6(*(self.picture(col + k, row) for k in range(-2, 4)))

        if fx == 0 and fy == 0:
            return self.picture(x, y)
        if fy == 0:
            return m.clip_pixel((b1(y, x) + 16) >> 5)
        if fx == 0:
            return m.clip_pixel((m.tap6(*(self.picture(x, y + k) for k in range(-2, 4))) + 16) >> 5)
        return m.clip_pixel((m.tap6(*(b1(y + k, x) for k in range(-2, 4))) + 512) >> 10)

    def test_candidates(self):
        mb_x, mb_y, centre_x, centre_y = 1, 1, -3, 5
        left = 16 * mb_x + centre_x - m.WINDOW_MARGIN
        top = 16 * mb_y + centre_y - m.WINDOW_MARGIN
        window = [[self.picture(left + c, top + r) for c in range(32)] for r in range(32)]
        for dx, dy in ((-2, -2), (0, 0), (2, 1), (-1, 2)):
            for half_x, half_y in ((0, 0), (-2, -2), (0, -2), (2, 2), (-2, 0), (2, -2)):
                block = m.prediction(window, dx, dy, half_x, half_y)
                mv_x = 4 * (centre_x + dx) + half_x
                mv_y = 4 * (centre_y + dy) + half_y
                for i in (0, 7, 15):
                    for j in (0, 9, 15):
                        expected = self.sample(4 * (16 * mb_x + j) + mv_x, 4 * (16 * mb_y + i) + mv_y)
                        self.assertEqual(block[i][j], expected, (dx, dy, half_x, half_y, i, j))


class CodeLengths(unittest.TestCase):
    def test_small_values(self):
        expected = {0: 1, 1: 3, -1: 3, 2: 5, -2: 5, 3: 5, -3: 5, 4: 7, -5: 7, -4: 7, 7: 7, 8: 9, -8: 9}
        for value, length in expected.items():
            self.assertEqual(m.se_length(value), length, value)

    def test_extremes(self):
        self.assertEqual(m.se_length(16383), 29)
        self.assertEqual(m.se_length(-16383), 29)
        self.assertEqual(m.se_length(-4095), 25)

    def test_saturation(self):
        self.assertEqual(m.rate_cost(65280, 8191, 2047, -8192, -2048, 4095), m.COST_MAX)
        self.assertEqual(m.rate_cost(100, 4, 0, 0, 0, 10), 100 + 10 * (7 + 1))


class Median(unittest.TestCase):
    def test_first_macroblock(self):
        self.assertEqual(m.median_predictor({}, 0, 0, 4, 3), (0, 0))

    def test_first_row_takes_left(self):
        self.assertEqual(m.median_predictor({(0, 0): (12, -4, 0)}, 1, 0, 4, 3), (12, -4))
        self.assertEqual(m.median_predictor({(0, 0): (12, -4, 1)}, 1, 0, 4, 3), (0, 0))

    def test_median_of_three(self):
        decided = {(0, 0): (4, 40, 0), (1, 0): (-8, 8, 0), (2, 0): (20, -2, 0), (0, 1): (6, 6, 0)}
        self.assertEqual(m.median_predictor(decided, 1, 1, 4, 3), (6, 6))

    def test_only_one_with_reference(self):
        decided = {(0, 0): (0, 0, 1), (1, 0): (-8, 8, 0), (2, 0): (20, -2, 1), (0, 1): (0, 0, 1)}
        self.assertEqual(m.median_predictor(decided, 1, 1, 4, 3), (-8, 8))

    def test_left_column_uses_unavailable_left(self):
        decided = {(0, 0): (10, 10, 0), (1, 0): (30, -30, 0)}
        # A is outside: B and C both have reference index 0, so the median with zero applies
        self.assertEqual(m.median_predictor(decided, 0, 1, 4, 3), (10, 0))

    def test_right_edge_takes_d(self):
        decided = {(2, 0): (40, 4, 0), (3, 0): (-4, 12, 1), (2, 1): (0, 0, 1)}
        # C is outside the frame, so D = (2, 0) stands in and is the only one with reference index 0
        self.assertEqual(m.median_predictor(decided, 3, 1, 4, 3), (40, 4))
        decided[(3, 0)] = (-4, 12, 0)
        decided[(2, 1)] = (8, 8, 0)
        self.assertEqual(m.median_predictor(decided, 3, 1, 4, 3), (8, 8))


class Rounding(unittest.TestCase):
    def test_half_away_from_zero(self):
        cases = {512: 1, 511: 0, -512: -1, -511: 0, 1536: 2, -1536: -2, 1535: 1, -1535: -1, 0: 0}
        for value, rounded in cases.items():
            self.assertEqual(m.round_half_away(value, 10), rounded, value)

    def test_scaling(self):
        self.assertEqual(m.scale_vector(3, -3, 512), (2, -2))
        self.assertEqual(m.scale_vector(1, -1, 1536), (2, -2))
        self.assertEqual(m.scale_vector(5, -5, 1024), (5, -5))

    def test_centre(self):
        self.assertEqual(m.search_centre(2, -2), (1, -1))
        self.assertEqual(m.search_centre(6, -6), (2, -2))
        self.assertEqual(m.search_centre(5, -5), (1, -1))

    def test_clamps(self):
        self.assertEqual(m.scale_vector(3000, 1000, 4095), (8191, 2047))
        self.assertEqual(m.scale_vector(-3000, -1000, 4095), (-8192, -2048))
        self.assertEqual(m.search_centre(8191, 2047), (2047, 511))
        self.assertEqual(m.search_centre(8189, 2045), (2047, 511))
        self.assertEqual(m.search_centre(-8192, -2048), (-2048, -512))

    def test_search_skips_out_of_range(self):
        window = flat_window(50)
        current = [[50] * 16 for _ in range(16)]
        found = m.search(window, current, 2047, -512, 8188, -2048, 1)
        # dx = 1, 2 or dy = -1, -2 fall outside, and so do the three half-pel steps up
        self.assertEqual(found.skipped, 16 + 3)
        self.assertEqual((found.mv_x, found.mv_y, found.number), (8188, -2048, 12))


class Registers(unittest.TestCase):
    def setUp(self):
        self.tables = m.Tables()
        for addr, value in m.Bank().registers(0x100) + m.Bank().registers(0x200):
            self.assertEqual(self.tables.access(m.OP_WRITE, addr, value)[0], m.ST_OK)

    def test_refusal(self):
        self.assertEqual(self.tables.access(m.OP_WRITE, m.REG_COMMIT, 0), (m.ST_OK, 0))
        self.assertEqual(self.tables.access(m.OP_WRITE, 0x104, 0x01020304)[0], m.ST_REFUSED)
        self.assertEqual(self.tables.access(m.OP_WRITE, 0x204, 0x01020304)[0], m.ST_OK)
        self.tables.contexts[1] = m.Context(True, 1, 5, 28)
        self.tables.access(m.OP_WRITE, m.REG_COMMIT, 0)
        self.assertEqual(self.tables.access(m.OP_WRITE, 0x241, 3)[0], m.ST_REFUSED)
        self.assertEqual(self.tables.access(m.OP_WRITE, m.REG_LAMBDA + 28, 9)[0], m.ST_OK)

    def test_read_back_and_masks(self):
        self.tables.access(m.OP_WRITE, 0x10A, 0xFFFFFFFF)
        self.assertEqual(self.tables.access(m.OP_READ, 0x10A, 0), (m.ST_OK, 0x00FFFFFC))
        self.tables.access(m.OP_WRITE, m.REG_LAMBDA + 51, 0xFFFF)
        self.assertEqual(self.tables.access(m.OP_READ, m.REG_LAMBDA + 51, 0), (m.ST_OK, 0xFFF))

    def test_bad_addresses(self):
        for addr in (0x003, 0x074, 0x103, 0x13F, 0x142, 0x2FF, 0x300, 0xFFF):
            self.assertEqual(self.tables.access(m.OP_READ, addr, 0x55), (m.ST_BAD_ADDRESS, 0), hex(addr))
        self.assertEqual(self.tables.access(m.OP_READ, m.REG_COMMIT, 0), (m.ST_OK, 0))


class Segments(unittest.TestCase):
    """Record order and timing checks of a two-by-two frame."""

    class Pictures:
        def window(self, frame, mb_x, mb_y, origin_x, origin_y):
            return flat_window(40)

        def current(self, frame, mb_x, mb_y, centre_x, centre_y):
            return [[44] * 16 for _ in range(16)]

    def setUp(self):
        bank = m.Bank(width=2, height=2, threshold=8)
        bank.tiles[0] = m.Tile(1, 0, 0, 1, 1, 1024, 1024, 0, 2, 2)
        self.ring = [(0, m.ring_frame(m.OP_WRITE, addr, value))
                     for addr, value in bank.registers(0x100) + bank.registers(0x200)]
        self.ring += [(0, m.ring_frame(m.OP_WRITE, m.REG_LAMBDA + qp, 3)) for qp in range(52)]
        self.ring.append((0, m.ring_frame(m.OP_WRITE, m.REG_COMMIT, 0)))
        self.rows = [[m.SourceRecord(0, x, y, mv_x=4 * x, mv_y=-4 * y).encode() for x in range(2)]
                     for y in range(2)]

    def run_segment(self, rows, ring=None):
        ring = ring or self.ring
        records = [m.frame_start_record(30)] + [word for row in rows for word in row]
        return m.run_segment(m.Tables(), ring, [(len(self.ring), word) for word in records], self.Pictures())[0]

    def test_frame(self):
        result = self.run_segment(self.rows)
        self.assertEqual(len(result.decisions), 4)
        self.assertEqual(result.requests[:2], [m.request_word(m.REQ_FLUSH_WIN), m.request_word(m.REQ_FLUSH_PIX)])
        self.assertEqual(result.decisions[-1].frame_end, 1)

    def test_rows_out_of_order(self):
        with self.assertRaises(m.ModelError):
            self.run_segment(self.rows[::-1])

    def test_row_interleaved(self):
        with self.assertRaises(m.ModelError):
            self.run_segment([[self.rows[0][0], self.rows[1][0], self.rows[0][1], self.rows[1][1]]])

    def test_commit_racing_a_frame_start(self):
        ring = self.ring + [(0, m.ring_frame(m.OP_WRITE, m.REG_COMMIT, 1))]
        with self.assertRaises(m.ModelError):
            self.run_segment(self.rows, ring)

    def test_first_kept_row_takes_the_free_pair(self):
        # Row 0 lies below the release point, so row 1 is the first kept row. With every ring row
        # free it is written to ring row 0, and the tile's offset is (0 - 1) mod 4 = 3.
        records = [m.frame_start_record(30)] + [word for row in self.rows for word in row]
        flow = m.Flow(m.Tables(), self.ring, [(len(self.ring), word) for word in records], "late")
        while flow.ring_step():
            pass
        self.assertTrue(flow.intake_step())
        rows = flow.frames[0].rows[0]
        rows.release_point = 1
        for _ in range(3):
            self.assertTrue(flow.intake_step())
        self.assertEqual(rows.kept, {1})
        self.assertEqual(rows.held, {0: 1})
        self.assertEqual(rows.offset, 3)


class FrameCounts(unittest.TestCase):
    """Register 0x003 of release 1.1."""

    def test_release_1_0_has_no_register(self):
        tables = m.Tables()
        self.assertEqual(tables.access(m.OP_READ, m.REG_COUNTS, 0x55), (m.ST_BAD_ADDRESS, 0))
        self.assertEqual(tables.access(m.OP_WRITE, m.REG_COUNTS, 0x55), (m.ST_BAD_ADDRESS, 0x55))
        tables.count_decision(1, 1)
        self.assertEqual((tables.running_count, tables.counts), (0, 0))

    def test_unknown_release(self):
        with self.assertRaises(m.ModelError):
            m.Tables("1.2")

    def test_write_is_ok_and_changes_nothing(self):
        tables = m.Tables("1.1")
        self.assertEqual(tables.access(m.OP_READ, m.REG_COUNTS, 0x55), (m.ST_OK, 0))
        tables.count_decision(1, 0)
        tables.count_decision(1, 1)
        tables.count_decision(1, 0)
        for data in (0xFFFFFFFF, 0, 0x0002_0001):
            self.assertEqual(tables.access(m.OP_WRITE, m.REG_COUNTS, data), (m.ST_OK, data))
        self.assertEqual(tables.access(m.OP_READ, m.REG_COUNTS, 0), (m.ST_OK, (1 << 17) | 2))
        self.assertEqual(tables.running_count, 1)
        # the other registers keep their 1.0 map
        self.assertEqual(tables.access(m.OP_READ, 0x004, 0), (m.ST_BAD_ADDRESS, 0))

    def test_counts_include_the_frame_end_record(self):
        tables = m.Tables("1.1")
        for refined, frame_end in ((1, 0), (0, 0), (1, 0), (1, 1)):
            tables.count_decision(refined, frame_end)
        self.assertEqual(tables.counts, (1 << 17) | 3)
        self.assertEqual(tables.running_count, 0)
        # a passed frame_end record adds nothing, and the running count starts again from 0
        for refined, frame_end in ((1, 0), (1, 0), (0, 1)):
            tables.count_decision(refined, frame_end)
        self.assertEqual(tables.counts, (2 << 17) | 2)
        tables.count_decision(0, 1)
        self.assertEqual(tables.counts, 3 << 17)

    def test_frame_count_wraps(self):
        tables = m.Tables("1.1")
        tables.counts = (32767 << 17) | 9
        tables.count_decision(1, 1)
        self.assertEqual(tables.counts, 1)
        tables.count_decision(0, 1)
        self.assertEqual(tables.counts, 1 << 17)

    def test_largest_frame(self):
        tables = m.Tables("1.1")
        for _ in range(256 * 256 - 1):
            tables.count_decision(1, 0)
        tables.count_decision(1, 1)
        self.assertEqual(tables.access(m.OP_READ, m.REG_COUNTS, 0), (m.ST_OK, (1 << 17) | 65536))

    def test_core_reset_clears_and_copy_keeps(self):
        tables = m.Tables("1.1")
        tables.count_decision(1, 1)
        tables.count_decision(1, 0)
        other = tables.copy()
        self.assertEqual((other.release, other.running_count, other.counts), ("1.1", 1, (1 << 17) | 1))
        tables.core_reset()
        self.assertEqual((tables.running_count, tables.counts), (0, 0))
        self.assertEqual(other.counts, (1 << 17) | 1)


class FrameCountSegments(unittest.TestCase):
    """Frame counts through a segment: two 3 x 2 frames with refined and passed macroblocks."""

    Pictures = Segments.Pictures

    def setUp(self):
        # tile 0 is column 0; column 1 is background in its band (refined), column 2 background (passed)
        bank = m.Bank(width=3, height=2, threshold=8)
        bank.tiles[0] = m.Tile(1, 0, 0, 0, 1, 1024, 1024, 0, 1, 2)
        self.ring = [(0, m.ring_frame(m.OP_WRITE, addr, value)) for addr, value in bank.registers(0x100)]
        self.ring += [(0, m.ring_frame(m.OP_WRITE, m.REG_LAMBDA + qp, 3)) for qp in range(52)]
        self.ring.append((0, m.ring_frame(m.OP_WRITE, m.REG_COMMIT, 0)))
        self.frame = [m.frame_start_record(30)] + [m.SourceRecord(0, 0, y, mv_x=4, mv_y=-4 * y).encode()
                                                    for y in range(2)]

    def run_frames(self, release, hold_second=True):
        """Read 0x003 after each frame; the second frame waits for the first read unless hold_second is off."""
        ring = self.ring + [(6, m.ring_frame(m.OP_READ, m.REG_COUNTS)), (12, m.ring_frame(m.OP_READ, m.REG_COUNTS))]
        second_wait = len(self.ring) + 1 if hold_second else len(self.ring)
        si = [(len(self.ring), word) for word in self.frame] + [(second_wait, word) for word in self.frame]
        return m.run_segment(m.Tables(release), ring, si, self.Pictures())[0]

    def test_reads_after_each_frame(self):
        result = self.run_frames("1.1")
        reads = [(m.bits(word, 50, 3), m.bits(word, 0, 32)) for word in result.ring_expected[-2:]]
        refined = [sum(m.bits(d.encode(), 44, 1) for d in result.decisions[first:first + 6]) for first in (0, 6)]
        self.assertEqual(refined, [4, 4])
        self.assertEqual(reads, [(m.ST_OK, (1 << 17) | 4), (m.ST_OK, (2 << 17) | 4)])
        self.assertEqual([d.context for d in result.decisions[::6]], [0, 1])

    def test_release_1_0_unchanged(self):
        old = self.run_frames("1.0")
        new = self.run_frames("1.1")
        self.assertEqual([d.encode() for d in old.decisions], [d.encode() for d in new.decisions])
        self.assertEqual(old.requests, new.requests)
        self.assertEqual(old.ring_expected[:-2], new.ring_expected[:-2])
        self.assertEqual([m.bits(word, 50, 3) for word in old.ring_expected[-2:]], [m.ST_BAD_ADDRESS] * 2)

    def test_read_that_may_meet_a_frame_end(self):
        # with the second frame's records free, the first read may come before or after its end
        with self.assertRaisesRegex(m.ModelError, "frame-count read"):
            self.run_frames("1.1", hold_second=False)
        # release 1.0 has no register there, so nothing depends on timing
        self.run_frames("1.0", hold_second=False)


if __name__ == "__main__":
    unittest.main(verbosity=2)
