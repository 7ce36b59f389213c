# Anguilla-OCC model self-checks

import unittest

from occ_model import (COLUMNS, Case, Config, classify, config_beat, figure, luma, simulate,
                       vector_beat)


def grid_with(centre, **neighbours):
    positions = {"nw": (0, 0), "n": (0, 1), "ne": (0, 2), "w": (1, 0),
                 "e": (1, 2), "sw": (2, 0), "s": (2, 1), "se": (2, 2)}
    grid = [[centre] * 3 for _ in range(3)]
    for name, vector in neighbours.items():
        row, column = positions[name]
        grid[row][column] = vector
    return grid


def one_row_case(row, latency=16, phase=8):
    beats = [(0, config_beat(phase, 12, 1, 3))] + [(0, vector_beat(*vector)) for vector in row]
    return Case("check", "", beats, latency=latency)


class Luma(unittest.TestCase):
    def test_values(self):
        # h = 2 * 40503 + 3 * 31161 + 23130 = 197619, 1011 mod 65536, 1011 ^ 7 = 1012
        self.assertEqual(luma(0, 0, 0), 0)
        self.assertEqual(luma(1, 2, 3), 1012 % 256)


class Classification(unittest.TestCase):
    def check(self, grid, phase, klass, normal, width):
        block = classify(grid, 5, 20, Config(phase, 12, 10, 0))
        self.assertEqual((block.klass, block.normal, block.width), (klass, normal, width))
        return block

    def test_horizontal_east_foreground(self):
        # p = -40 along W, uncovering, width 40 * 8 >> 6 = 5
        block = self.check(grid_with((0, 0, 100), e=(40, 0, 20)), 8, 3, 4, 5)
        outside = 0xF0F0F0F0F0F0F0F0
        self.assertEqual(block.mask & outside, 0)

    def test_vertical_north_foreground(self):
        # p = +48 along S, covering, k = 4, width 3
        self.check(grid_with((4, 0, 100), n=(4, 48, 30)), 12, 2, 6, 3)

    def test_diagonal_southeast_foreground(self):
        # p = (3 * -40) >> 2 = -30 along NW, uncovering, width 30 * 8 >> 6 = 3
        self.check(grid_with((0, 0, 50), se=(20, 20, 10)), 8, 3, 3, 3)

    def test_anti_diagonal_northeast_foreground(self):
        # p = (3 * 48) >> 2 = 36 along SW, covering, k = 12, width 6
        self.check(grid_with((0, 0, 50), ne=(-32, 16, 10)), 4, 2, 5, 6)

    def test_axis_tie_takes_horizontal(self):
        block = self.check(grid_with((0, 0, 50), e=(30, 10, 10), n=(10, 30, 10)), 8, 3, 4, 3)
        self.assertEqual(block.detail["axis"], 0)

    def test_equal_errors_take_a(self):
        # W is foreground on equal errors, so the normal is E and p = -40
        self.check(grid_with((0, 0, 50), e=(40, 0, 50)), 8, 3, 0, 5)

    def test_threshold_is_not_an_edge(self):
        self.check(grid_with((0, 0, 50), e=(6, 6, 10)), 8, 0, 0, 0)
        self.check(grid_with((0, 0, 50), e=(7, 6, 10)), 8, 1, 4, 0)

    def test_zero_projection(self):
        self.check(grid_with((0, 0, 50), e=(0, 90, 10)), 8, 1, 4, 0)

    def test_width_saturates(self):
        self.check(grid_with((0, 0, 50), e=(-600, 0, 10)), 0, 2, 4, 63)

    def test_phase_zero_uncovers_nothing(self):
        self.check(grid_with((0, 0, 100), e=(40, 0, 20)), 0, 1, 4, 0)


class Timing(unittest.TestCase):
    def assert_results(self, trace, first, spacing):
        cycles = [cycle for cycle, _ in trace.results]
        self.assertEqual(cycles, [first + spacing * index for index in range(len(cycles))])

    def test_plain_row(self):
        # vec_ready first high at edge 4: packet in 4, column c in 5 + c, taken a cycle later.
        # Column 239 commits the row at 245, phase 0 of column c is 246 + 4c,
        # D is 8 cycles later and the result leaves 2 cycles after the decision.
        trace = simulate(one_row_case([(4, 4, 100)] * COLUMNS))
        self.assertEqual(len(trace.results), COLUMNS)
        self.assert_results(trace, 256, 4)
        self.assertEqual(trace.requests, [])

    def test_plain_row_throughput(self):
        case = one_row_case([(4, 4, 100)] * COLUMNS)
        case.figure_blocks = COLUMNS
        self.assertAlmostEqual(figure(case, simulate(case)), (1212 - 5) / 240)

    def test_wrong_expectation_fails(self):
        trace = simulate(one_row_case([(4, 4, 100)] * COLUMNS))
        with self.assertRaises(AssertionError):
            self.assert_results(trace, 256, 5)

    def test_band_block_misses_twice(self):
        # Block 9 reaches D at 254 + 36 = 290 and misses the previous window: request 291,
        # beats 307 to 338, decision again at 340, next window requested at 341,
        # beats 357 to 388, hit at 390 and result at 390 + 31.
        row = [(4, 4, 100)] * COLUMNS
        row[10] = (60, -40, 20)
        trace = simulate(one_row_case(row, latency=16))
        self.assertEqual([cycle for cycle, _ in trace.requests[:2]], [291, 341])
        self.assertEqual(trace.requests[0][1], 3 << 20 | 0 << 13 | 4 << 6)
        self.assertEqual(trace.requests[1][1], 4 << 20 | 0 << 13 | 5 << 6)
        self.assertEqual(trace.results[9][0], 421)
        self.assertEqual(trace.results[10][0], 422)

    def test_reset_release(self):
        # The packet waits through the reset and is taken when vec_ready returns at R + N + 4.
        beats = [(0, config_beat(8, 12, 1, 3))] + [(0, vector_beat(4, 4, 100))] * COLUMNS
        beats.append((1010, config_beat(8, 12, 1, 3)))
        beats += [(0, vector_beat(4, 4, 100))] * COLUMNS
        case = Case("check", "", beats, core_resets=((1250, 5),))
        trace = simulate(case)
        self.assertEqual(trace.beat_cycles[241], 1259)
        self.assertEqual(len(trace.results), 2 * COLUMNS)

    def test_packet_ends_frame_early(self):
        # Height 3 with one full row: the packet makes row 0 the last row.
        beats = [(0, config_beat(8, 12, 3, 3))] + [(0, vector_beat(4, 4, 100))] * (COLUMNS + 17)
        beats.append((0, config_beat(8, 12, 0, 3)))
        trace = simulate(Case("check", "", beats))
        self.assertEqual(len(trace.results), COLUMNS)


if __name__ == "__main__":
    unittest.main()
