"""Self-checks of the lane model. Run: python3 -m unittest discover -s model"""

import unittest

import numpy as np

import header
import lane_model
import make_lane_cases

UNITS = 65536


def direct_transform(values):
    result = []
    for index in range(64):
        total_i = total_q = 0
        for chip, (value_i, value_q) in enumerate(values):
            sign = -1 if header.parity(index & chip) else 1
            total_i += sign * value_i
            total_q += sign * value_q
        result.append((total_i, total_q))
    return result


class SignalFormat(unittest.TestCase):

    def test_scrambling_start(self):
        self.assertEqual(header.SCRAMBLING[:8], [-1, 1, -1, 1, -1, 1, 1, -1])

    def test_scrambling_period(self):
        state = header.SCRAMBLER_SEED
        seen = set()
        for _ in range(2 ** 15 - 1):
            seen.add(state)
            state = (((state ^ (state >> 1)) & 1) << 14) | (state >> 1)
        self.assertEqual(len(seen), 2 ** 15 - 1)

    def test_known_part_equals_reference(self):
        for modcod in (0x00, 0x55):
            symbols = header.header_symbols(modcod)
            for k in range(header.KNOWN_LENGTH):
                self.assertEqual(symbols[k], header.reference(k))

    def test_codewords_are_biorthogonal(self):
        for first in range(0, 128, 7):
            for second in range(0, 128, 5):
                dot = sum(a * b for a, b in zip(header.chips(first), header.chips(second)))
                if first == second:
                    self.assertEqual(dot, 64)
                elif first >> 1 == second >> 1:
                    self.assertEqual(dot, -64)
                else:
                    self.assertEqual(dot, 0)

    def test_pack_round_trip(self):
        for symbol in ((-128, 127), (0, -1), (5, -77)):
            self.assertEqual(header.unpack(header.pack(symbol)), symbol)


class Arithmetic(unittest.TestCase):

    def test_rotator_range(self):
        phases = np.arange(0, 65536, 37)
        for rail_i, rail_q in ((-128, -128), (127, -128), (-128, 127), (127, 127)):
            out_i, out_q = lane_model.rotate(np.full(phases.size, rail_i), np.full(phases.size, rail_q), phases)
            self.assertLessEqual(max(np.abs(out_i).max(), np.abs(out_q).max()), 180)

    def test_rotator_quarter_turn(self):
        out_i, out_q = lane_model.rotate([100], [30], [16384])
        self.assertEqual((int(out_i[0]), int(out_q[0])), (-30, 99))

    def test_transform_matches_direct_sum(self):
        rng = np.random.default_rng(3)
        values = [(8 * int(a), 8 * int(b)) for a, b in rng.integers(-500, 500, (64, 2))]
        staged = lane_model.radix4_stage(lane_model.radix4_stage(lane_model.radix4_stage(values, 0), 1), 2)
        expected = [(a // 8, b // 8) for a, b in direct_transform(values)]
        self.assertEqual(staged, expected)

    def test_log_figure(self):
        self.assertEqual(lane_model.log_figure(1), 0)
        self.assertEqual(lane_model.log_figure(3), 24)
        self.assertEqual(lane_model.log_figure(0b110001), 5 * 16 + 8)
        self.assertEqual(lane_model.log_figure(0), 0)

    def test_cordic_quadrants(self):
        for turns in (0.0, 0.2, 0.45, 0.6, 0.9):
            angle = 2 * np.pi * turns
            phase = lane_model.cordic_phase(int(100000 * np.cos(angle)), int(100000 * np.sin(angle)))
            error = (phase - turns * UNITS + UNITS / 2) % UNITS - UNITS / 2
            self.assertLess(abs(error), 8)

    def test_peak_tie_goes_to_lowest_address(self):
        best, address, second, total = lane_model.pick_peak([3, 9, 1, 9, 4])
        self.assertEqual((best, address, second, total), (9, 1, 9, 26))

    def test_report_layout(self):
        result = {"lock": True, "modcod": 0x55, "best_offset": 63, "best_hyp": 7, "est_done": True,
                  "mer": -5, "freq": -2, "phase": 0x1234, "best_score": 0xDEADBEEF, "second_score": 7}
        beats = lane_model.report_beats(result, 0x7F, 0x123456789ABC)
        self.assertEqual(beats, [0xFFABFF80, 0x56789ABC, 0xFFFB1234, 0xFFFE1234, 0xDEADBEEF, 7])


class Acquisition(unittest.TestCase):

    def test_strong_windows_recover_the_carrier(self):
        rng = np.random.default_rng(4)
        for number in range(12):
            freq = float(rng.uniform(-7000, 7000))
            phase = float(rng.uniform())
            modcod = int(rng.integers(0, 128))
            t0 = int(rng.integers(0, 64))
            window = header.make_window(t0, freq / UNITS, phase, 3.0, modcod, number)
            result = lane_model.process_window(window)
            self.assertTrue(result["lock"])
            self.assertEqual(result["best_offset"], t0)
            self.assertEqual(result["modcod"], modcod)
            self.assertLess(abs(result["freq"] - freq), 16)
            self.assertLess(abs(result["mer"] / 16 - 3.0), 2.0)

    def test_noise_does_not_lock(self):
        for seed in range(10):
            self.assertFalse(lane_model.process_window(header.noise_window(seed))["lock"])

    def test_scores_fit_thirty_bits(self):
        window = [(-128, -128)] * header.WINDOW_LENGTH
        result = lane_model.process_window(window)
        self.assertLess(max(result["scores"]), 2 ** 30)
        self.assertLess(result["map_sum"], 2 ** 39)

    def test_est_disabled_reports_zero(self):
        window = header.make_window(9, 0.01, 0.3, 6.0, 0x33, 8)
        result = lane_model.process_window(window, est_enable=False)
        self.assertTrue(result["lock"])
        self.assertFalse(result["est_done"])
        self.assertEqual((result["modcod"], result["freq"], result["phase"], result["mer"]), (0, 0, 0, 0))
        self.assertEqual(result["map_words"], result["scores"])


class BenchCases(unittest.TestCase):

    def test_windows_keep_their_corners(self):
        make_lane_cases.check_corners(make_lane_cases.windows())

    def test_late_decision(self):
        self.assertTrue(make_lane_cases.late_decision(156, 157))
        self.assertFalse(make_lane_cases.late_decision(6, 7))
        self.assertFalse(make_lane_cases.late_decision(0b1010, 0b1110))

    def test_num_zero_gives_the_lowest_mer(self):
        window = make_lane_cases.cancelled_pilots_window((-25, 8))
        result = lane_model.process_window(window)
        self.assertTrue(result["est_done"])
        self.assertEqual(result["mer"], lane_model.MER_MIN)


class ReleaseSearch(unittest.TestCase):

    @staticmethod
    def scores_with_peak(hyp, below, centre, above):
        scores = [0] * (lane_model.HYPOTHESES * lane_model.OFFSETS)
        address = hyp * lane_model.OFFSETS + 5
        scores[address] = centre
        if hyp > 0:
            scores[address - lane_model.OFFSETS] = below
        if hyp < lane_model.HYPOTHESES - 1:
            scores[address + lane_model.OFFSETS] = above
        return scores, address

    @staticmethod
    def fine_result(step, column):
        levels = [[0] * 64 for _ in lane_model.FINE_SEARCH]
        for position, level in enumerate(column):
            levels[position][37] = level
        return {"step": step, "index": 37, "levels": levels}

    def test_edge_interpolation_at_first_hypothesis(self):
        scores, address = self.scores_with_peak(0, 0, 1000, 600)
        self.assertEqual(lane_model.interpolate(scores, address), 54)
        self.assertEqual(lane_model.interpolate(scores, address, search="release-1.0"), 0)

    def test_edge_interpolation_at_last_hypothesis(self):
        scores, address = self.scores_with_peak(7, 600, 1000, 0)
        self.assertEqual(lane_model.interpolate(scores, address), -54)
        self.assertEqual(lane_model.interpolate(scores, address, search="release-1.0"), 0)
        scores, address = self.scores_with_peak(7, 1000, 1000, 0)
        self.assertEqual(lane_model.interpolate(scores, address), -128)

    def test_outer_neighbour_is_the_mean_score(self):
        # other scores of 100 bring the map sum to 51,200, a mean of 100
        for below, expected in ((600, -49), (300, 0), (50, 0)):
            scores, address = self.scores_with_peak(7, below, 1000, 0)
            rest = 51200 - 1000 - below
            others = [index for index in range(len(scores)) if scores[index] == 0][:rest // 100 + 1]
            for index in others:
                scores[index] = 100
            scores[others[-1]] = rest % 100
            self.assertEqual(sum(scores), 51200)
            self.assertEqual(lane_model.interpolate(scores, address), expected)

    def test_outer_delta_counts_from_32_inward(self):
        # inward 32 is kept at hypothesis 0, 31 is not
        scores, address = self.scores_with_peak(0, 0, 1000, 402)
        self.assertEqual(lane_model.interpolate(scores, address), 32)
        scores, address = self.scores_with_peak(0, 0, 1000, 392)
        self.assertEqual(lane_model.interpolate(scores, address), 0)

    def test_interpolation_inside_is_unchanged(self):
        scores, address = self.scores_with_peak(3, 700, 1000, 400)
        self.assertEqual(lane_model.interpolate(scores, address), -42)
        self.assertEqual(lane_model.interpolate(scores, address, search="release-1.0"), -42)

    def test_stored_level_keeps_bits_14_to_3(self):
        levels = [0, 7, 8, 4095, 4096, 20200, 32767]
        self.assertEqual([lane_model.stored_level(level) for level in levels], [0, 0, 1, 511, 512, 2525, 4095])
        with self.assertRaises(ValueError):
            lane_model.stored_level(32768)

    def test_stage_c_magnitude_bound(self):
        # a noise-free header at full scale gives the largest magnitudes
        window = header.make_window(9, 0.0, 0.125, 60.0, 0x46, 3, 400)
        result = lane_model.process_window(window)
        self.assertEqual(result["modcod"], 0x46)
        self.assertEqual(result["search_freq"][0] % 64, 32)

    def test_paired_figure_tie_goes_to_first_pair(self):
        levels = [[0] * 64 for _ in lane_model.COARSE_SEARCH]
        self.assertEqual(lane_model.paired_midpoint(lane_model.COARSE_SEARCH, levels), -1248)

        # 4096 at s = -3 and 4096 at s = 5 store 512 each, so the pairs tie
        levels[17][9] = 4096
        levels[25][40] = 4096
        self.assertEqual(lane_model.paired_midpoint(lane_model.COARSE_SEARCH, levels), -224)
        levels[25][40] = 4104
        self.assertEqual(lane_model.paired_midpoint(lane_model.COARSE_SEARCH, levels), 288)
        levels[26][40] = 8
        self.assertEqual(lane_model.paired_midpoint(lane_model.COARSE_SEARCH, levels), 352)

    def test_refinement(self):
        result = self.fine_result(4, [0, 0, 0, 800, 960, 880, 0, 0, 0, 0, 0])
        self.assertEqual(lane_model.refinement(result), 2)
        result = self.fine_result(4, [0, 0, 0, 880, 960, 800, 0, 0, 0, 0, 0])
        self.assertEqual(lane_model.refinement(result), -2)
        result = self.fine_result(4, [0, 0, 0, 0, 960, 960, 0, 0, 0, 0, 0])
        self.assertEqual(lane_model.refinement(result), 8)

    def test_refinement_zero_at_outer_fine_steps(self):
        self.assertEqual(lane_model.refinement(self.fine_result(0, [960, 880] + [0] * 9)), 0)
        self.assertEqual(lane_model.refinement(self.fine_result(10, [0] * 9 + [880, 960])), 0)

    def test_refinement_zero_when_flat(self):
        self.assertEqual(lane_model.refinement(self.fine_result(5, [0] * 4 + [960] * 3 + [0] * 4)), 0)
        self.assertEqual(lane_model.refinement(self.fine_result(5, [0] * 4 + [5000, 5000, 5000] + [0] * 4)), 0)

    def test_frequency_adds_the_correction(self):
        window = header.make_window(21, 2300 / UNITS, 0.7, 0.0, 0x4B, 12)
        result = lane_model.process_window(window)
        first, fine = result["search_freq"]
        self.assertEqual(first % 64, 32)
        self.assertIn(fine - first, lane_model.FINE_SEARCH)
        self.assertLessEqual(abs(result["correction"]), 8)
        self.assertEqual(result["freq"], result["coarse_freq"] + fine + result["correction"])
        self.assertEqual(result["modcod"], 0x4B)

    def test_unknown_search_is_refused(self):
        with self.assertRaises(ValueError):
            lane_model.interpolate([0] * 512, 0, search="release-2")


if __name__ == "__main__":
    unittest.main()
