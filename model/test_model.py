import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from shandur_vid_model import (DEPTH, ROWS, SAMPLES_PER_VIEW, STATUS_ENERGY_ORDER, STATUS_TAG_ORDER,
                               STATUS_VIEW_LENGTH, Config, Sample, decide, decompose, directions, run)

N_DIRECTIONS = 9
HALF = 4
FLAT = [[0] * 12 for _ in range(256)]


def view(values, energy, first=0, last=SAMPLES_PER_VIEW):
    return [Sample(1, int(position == 0), int(position % ROWS == 0), energy, values[position % len(values)])
            for position in range(first, last)]


def constant(value):
    return [value] * SAMPLES_PER_VIEW


def simulate(lines, config=Config()):
    return run(lines, config, FLAT, N_DIRECTIONS)


class TrackerTest(unittest.TestCase):

    def test_tie_at_penalty_zero_goes_to_lower_index(self):
        self.assertEqual(decide([7] * 9, 4, 0, HALF), 3)
        self.assertEqual(decide([7] * 9, 0, 0, HALF), 0)
        self.assertEqual(decide([9, 9, 9, 7, 5, 5, 9, 9, 9], 4, 0, HALF), 4)
        self.assertEqual(decide([9, 9, 9, 5, 6, 5, 9, 9, 9], 4, 0, HALF), 3)

    def test_penalty_is_added_to_neighbours_only(self):
        costs = [50, 50, 50, 20, 36, 50, 50, 50, 50]
        self.assertEqual(decide(costs, 4, 16, HALF), 3)
        self.assertEqual(decide(costs, 4, 17, HALF), 4)
        self.assertEqual(decide([0, 0, 0, 0, 255, 0, 0, 0, 0], 4, 255, HALF), 3)

    def test_range_ends_drop_the_outside_neighbour(self):
        self.assertEqual(decide([5, 0, 9, 9, 9, 9, 9, 9, 9], 0, 0, HALF), 1)
        self.assertEqual(decide([9, 9, 9, 9, 9, 9, 9, 0, 5], 8, 0, HALF), 7)

    def test_eco_margin_and_tie_rule(self):
        costs = [50, 50, 50, 5, 10, 50, 50, 50, 50]
        self.assertEqual(decide(costs, 4, 0, HALF, margin=5), 4)
        self.assertEqual(decide(costs, 4, 0, HALF, margin=4), 3)
        tie = [50, 5, 9, 5, 50, 50, 50, 50, 50]
        self.assertEqual(decide(tie, 2, 0, HALF), 1)
        self.assertEqual(decide(tie, 2, 0, HALF, margin=0), 3)
        self.assertEqual(decide([7] * 9, 4, 0, HALF, margin=0), 4)

    def test_flat_views_drift_to_direction_zero(self):
        lines = view(constant(0x2000), 0) + view(constant(0x3000), 1) + view(constant(0x2000), 0)
        outcome = simulate(lines, Config(penalty=0))
        first = [result.direction for result in outcome.results[:ROWS]]
        self.assertEqual(first[:5], [3, 2, 1, 0, 0])
        self.assertEqual(outcome.results[0].fields["low"], 0x2000)
        self.assertEqual(outcome.results[0].fields["high"], 0x3000)


class WindowTest(unittest.TestCase):

    def test_clamp_at_row_edges(self):
        previous = [100 + row for row in range(ROWS)]
        following = [1000 + 10 * row for row in range(ROWS)]
        costs, candidates = directions(previous, following, 0, HALF)
        self.assertEqual(costs, [940, 930, 920, 910, 900, 899, 898, 897, 896])
        self.assertEqual(candidates[HALF], 550)
        costs, candidates = directions(previous, following, 31, HALF)
        self.assertEqual(costs, [1183, 1182, 1181, 1180, 1179, 1169, 1159, 1149, 1139])
        self.assertEqual(candidates[0], (127 + 1310 + 1) >> 1)

    def test_full_rate_latency(self):
        lines = view(constant(1), 0) + view(constant(2), 1) + view(constant(3), 0)
        outcome = simulate(lines)
        self.assertEqual(len(outcome.results), SAMPLES_PER_VIEW)
        last_edge = len(lines) - 1
        tail = outcome.results[-HALF - 1:]
        self.assertEqual([result.edge for result in tail],
                         [last_edge + DEPTH + step for step in range(HALF + 1)])
        self.assertEqual(outcome.results[-1].edge - outcome.results[-1].last_capture, DEPTH + HALF)
        for result in outcome.results:
            self.assertEqual(result.latency, DEPTH + max(0, result.row + HALF - (ROWS - 1)))

    def test_padding_flush_with_partial_channel(self):
        third = view(constant(3), 0)
        split = 11 * ROWS + 2
        lines = view(constant(1), 0) + view(constant(2), 1) + third[:split] + [Sample()] * 3 + third[split:]
        outcome = simulate(lines)
        self.assertEqual(len(outcome.results), SAMPLES_PER_VIEW)

        row31 = 2 * SAMPLES_PER_VIEW + 10 * ROWS + 31
        by_place = {(result.channel, result.row): result for result in outcome.results}
        for row in range(28, 32):
            self.assertEqual(by_place[(10, row)].edge, row31 + (row - 27) + DEPTH)
        self.assertEqual(by_place[(10, 31)].latency, DEPTH + HALF)
        self.assertEqual(by_place[(11, 0)].edge, row31 + 8 + DEPTH)
        self.assertEqual(by_place[(11, 0)].latency, DEPTH)

    def test_padding_flush_after_row_31(self):
        third = view(constant(3), 0)
        split = 6 * ROWS
        lines = view(constant(1), 0) + view(constant(2), 1) + third[:split] + [Sample()] * 20 + third[split:]
        outcome = simulate(lines)
        row31 = 2 * SAMPLES_PER_VIEW + split - 1
        by_place = {(result.channel, result.row): result for result in outcome.results}
        self.assertEqual(by_place[(5, 31)].edge, row31 + HALF + DEPTH)
        self.assertEqual(by_place[(6, 0)].edge, row31 + 21 + HALF + DEPTH)

    def test_no_results_before_view_two(self):
        outcome = simulate(view(constant(1), 0) + view(constant(2), 1))
        self.assertEqual(outcome.results, [])
        self.assertEqual(outcome.view_count, 2)


class DecompositionTest(unittest.TestCase):

    def test_saturation(self):
        extreme = [8191] * 6 + [-8192] * 6
        self.assertEqual(decompose(extreme, 0xFFFF, 0xFFFF), (32767, -32768))
        self.assertEqual(decompose(extreme[6:] + extreme[:6], 0xFFFF, 0xFFFF), (-32768, 32767))

    def test_rounding(self):
        self.assertEqual(decompose([1, 0, 0, 0, 0, 0] * 2, 0, 0), (1, 1))
        self.assertEqual(decompose([0, 1, 0, 0, 0, 0, 0, -1, 0, 0, 0, 0], 8192, 0), (1, 0))
        self.assertEqual(decompose([0, 0, 0, 0, 0, 0, 0, -1, 0, 0, 0, 0], 8193, 0), (0, -1))
        self.assertEqual(decompose([0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 1], 0x8000, 0x8000), (4, 4))

    def test_energy_pair_and_word(self):
        table = [[0, 1024, 0, 0, 0, 0, 0, 0, 1024, 0, 0, 0] for _ in range(256)]
        lines = view(constant(0x1000), 1) + view(constant(0x2000), 0) + view(constant(0x3000), 1)
        outcome = run(lines, Config(), table, N_DIRECTIONS)
        first = outcome.results[0]
        self.assertEqual((first.view_start, first.row_start), (1, 1))
        self.assertEqual(first.fields, {"low": 0x2000, "high": 0x2000, "water": 0x200, "iodine": 0x200})
        self.assertEqual(first.data, 0x0200_0200_2000_2000)


class MalformedTest(unittest.TestCase):

    def test_short_view(self):
        lines = view(constant(1), 0) + view(constant(2), 1, last=100)
        lines += view(constant(3), 1) + view(constant(4), 0) + view(constant(5), 1)
        outcome = simulate(lines)
        self.assertEqual(outcome.status, STATUS_VIEW_LENGTH)
        self.assertEqual(outcome.view_count, 3)
        self.assertEqual(len(outcome.results), SAMPLES_PER_VIEW)

    def test_long_view_loses_rows_not_centred(self):
        lines = view(constant(1), 0) + view(constant(2), 1) + view(constant(3), 0, last=SAMPLES_PER_VIEW + 1)
        lines += view(constant(4), 0, first=1, last=40)
        outcome = simulate(lines)
        self.assertEqual(outcome.status, STATUS_VIEW_LENGTH)
        self.assertEqual(outcome.view_count, 0)
        self.assertEqual(len(outcome.results), SAMPLES_PER_VIEW - HALF)
        self.assertEqual((outcome.results[-1].channel, outcome.results[-1].row), (255, 31 - HALF))

    def test_row_tag_error(self):
        lines = view(constant(1), 0, last=5) + [Sample(1, 0, 1, 0, 7)] + view(constant(1), 0, first=6, last=64)
        outcome = simulate(lines)
        self.assertEqual(outcome.status, STATUS_TAG_ORDER)
        self.assertEqual(outcome.view_count, 0)

    def test_view_start_without_row_start(self):
        outcome = simulate([Sample(1, 1, 0, 0, 5)] + view(constant(1), 0, first=1, last=64))
        self.assertEqual(outcome.status, STATUS_TAG_ORDER)
        self.assertEqual(outcome.view_count, 0)
        outcome = simulate(view(constant(1), 0, last=70) + [Sample(1, 1, 0, 1, 5)])
        self.assertEqual(outcome.status, STATUS_TAG_ORDER)
        self.assertEqual(outcome.view_count, 0)

    def test_same_energy(self):
        lines = view(constant(1), 0) + view(constant(2), 0) + view(constant(3), 1) + view(constant(4), 0)
        outcome = simulate(lines)
        self.assertEqual(outcome.status, STATUS_ENERGY_ORDER)
        self.assertEqual(outcome.view_count, 3)
        self.assertEqual(len(outcome.results), SAMPLES_PER_VIEW)
        self.assertEqual(outcome.results[0].fields["high"], 3)

    def test_samples_before_view_start_are_dropped(self):
        lines = view(constant(9), 1, first=100, last=200) + view(constant(1), 0)
        outcome = simulate(lines)
        self.assertEqual(outcome.status, 0)
        self.assertEqual(outcome.view_count, 1)


if __name__ == "__main__":
    unittest.main()
