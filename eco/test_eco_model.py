# Band threshold model self-checks

import unittest

from occ_model import COLUMNS, Case, config_beat, simulate, vector_beat
from test_model import one_row_case


def band_row():
    # Blocks 9 and 11 border block 10: p = -26 along W and +26 along E, width 26 * 8 >> 6 = 3
    row = [(4, 4, 100)] * COLUMNS
    row[10] = (30, -40, 20)
    return row


def threshold_case(row, threshold, later=None):
    beats = [(0, config_beat(8, 12, 1, 3, threshold))] + [(0, vector_beat(*vector)) for vector in row]
    if later is not None:
        gap, value = later
        beats.append((gap, config_beat(8, 12, 0, 3, value)))
    return Case("check", "", beats)


def fields(result):
    data = result[1]
    return {"mask": data & (1 << 64) - 1, "column": data >> 64 & 0xFF, "class": data >> 80 & 3,
            "normal": data >> 82 & 7, "width": data >> 85 & 0x3F, "reserved": data >> 91 & 1}


def first_decision(trace, column):
    return next(cycle for cycle, block, _ in trace.decisions if block.column == column)


class BandThreshold(unittest.TestCase):
    # Cycles are counted from the base trace's first decision of block 9 (d). The packet after
    # the row is offered with gap g after column 239 at 244 and is taken at 246 + g.

    def test_base_ignores_the_field(self):
        base = simulate(threshold_case(band_row(), 0))
        field_set = simulate(threshold_case(band_row(), 7))
        self.assertEqual(base.results, field_set.results)
        self.assertEqual(base.requests, field_set.requests)

    def test_threshold_zero_is_the_base(self):
        for case in (threshold_case(band_row(), 0), one_row_case([(4, 4, 100)] * COLUMNS)):
            base = simulate(case)
            eco = simulate(case, revision="eco")
            self.assertEqual(base.results, eco.results)
            self.assertEqual(base.requests, eco.requests)

    def test_equal_width_fetches(self):
        # Misses of the previous and next window are requested at d + 1 and d + 51
        base = simulate(threshold_case(band_row(), 0))
        eco = simulate(threshold_case(band_row(), 3), revision="eco")
        decision = first_decision(base, 9)
        self.assertEqual([cycle for cycle, _ in eco.requests[:2]], [decision + 1, decision + 51])
        self.assertEqual(base.results, eco.results)

    def test_narrow_band_takes_no_window(self):
        # Every block then leaves exactly as in a row without an edge
        plain = simulate(one_row_case([(4, 4, 100)] * COLUMNS))
        base = simulate(threshold_case(band_row(), 0))
        eco = simulate(threshold_case(band_row(), 4), revision="eco")
        self.assertEqual(eco.requests, [])
        self.assertEqual([cycle for cycle, _ in eco.results], [cycle for cycle, _ in plain.results])
        for column, klass, normal in ((9, 3, 4), (11, 2, 0)):
            seen = fields(eco.results[column])
            expected = fields(base.results[column])
            self.assertEqual((seen["class"], seen["normal"], seen["width"]), (klass, normal, 3))
            self.assertEqual((seen["class"], seen["normal"], seen["width"]),
                             (expected["class"], expected["normal"], expected["width"]))
            self.assertNotEqual(expected["mask"], 0)
            self.assertEqual((seen["mask"], seen["reserved"]), (0, 0))

    def test_threshold_rises_while_a_block_waits(self):
        # Block 9 misses at d and waits for its fill. A packet taken at d + 17 raises the
        # threshold, so the decision at d + 50 takes the block without windows.
        decision = first_decision(simulate(threshold_case(band_row(), 0)), 9)
        gap = decision + 17 - 246
        eco = simulate(threshold_case(band_row(), 0, later=(gap, 7)), revision="eco")
        self.assertEqual(eco.packets[1][0], decision + 17)
        self.assertEqual([cycle for cycle, _ in eco.requests], [decision + 1])
        self.assertEqual(eco.results[9][0], decision + 52)
        self.assertEqual(fields(eco.results[9])["mask"], 0)

    def test_threshold_applies_the_cycle_after_its_packet(self):
        # A packet taken at d - 1 counts for the decision at d, one taken at d does not
        decision = first_decision(simulate(threshold_case(band_row(), 0)), 9)
        early = simulate(threshold_case(band_row(), 0, later=(decision - 247, 7)), revision="eco")
        late = simulate(threshold_case(band_row(), 0, later=(decision - 246, 7)), revision="eco")
        self.assertEqual((early.packets[1][0], late.packets[1][0]), (decision - 1, decision))
        self.assertEqual(early.requests, [])
        self.assertEqual([cycle for cycle, _ in late.requests], [decision + 1])


if __name__ == "__main__":
    unittest.main()
