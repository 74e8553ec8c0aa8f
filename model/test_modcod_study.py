"""The MODCOD study's fast search against the lane model. Run: python3 -m unittest discover -s model"""

import unittest

import numpy as np

import header
import lane_model
import lane_study
import modcod_study


class LaneSearches(unittest.TestCase):

    def setUp(self):
        rng = np.random.default_rng(3)
        self.carriers = lane_study.carrier_set(rng, 24)

        # carriers over the outer bins, where the edge interpolation acts
        for number in range(8):
            units = float(rng.uniform(lane_study.INNER_HIGH, lane_study.OUTER_LIMIT)) * (1 if number % 2 else -1)
            self.carriers.append({"t0": int(rng.integers(0, 64)), "freq_units": units,
                                  "phase": float(rng.uniform()), "modcod": int(rng.integers(0, 128)),
                                  "seed": int(rng.integers(0, 2 ** 31))})

    def compare(self, attempt, search):
        options = {key: value for key, value in modcod_study.ATTEMPTS[attempt].items() if key != "edge"}
        compared = outer = 0
        for carrier in self.carriers:
            window = header.make_window(carrier["t0"], carrier["freq_units"] / 65536, carrier["phase"], -10.0,
                                        carrier["modcod"], carrier["seed"])
            expected = lane_model.process_window(window, search=search)
            if not expected["est_done"]:
                continue

            # the estimator alone, from the lane's own offset and coarse frequency
            rails_i, rails_q = lane_model.window_arrays(window)
            result = modcod_study.estimate(rails_i, rails_q, expected["best_offset"], expected["coarse_freq"],
                                           **options)
            self.assertEqual(result["first"], expected["search_freq"][0])
            self.assertEqual(result["freq"], expected["freq"])
            self.assertEqual(result["modcod"], expected["modcod"])
            compared += 1
            outer += int(expected["best_hyp"] in (0, 7))
        self.assertGreater(compared, 25)
        self.assertGreater(outer, 3)

    def test_present_attempt_is_release_1_0(self):
        self.compare("present", "release-1.0")

    def test_refined_12bit_mean_edge_is_release_1_1(self):
        self.compare("refined_12bit_mean_edge", "release-1.1")

    def test_12bit_store_on_strong_windows(self):
        # stage C magnitudes here reach 4,088 and more, where the 9-bit store saturates at 511
        options = {name: {key: value for key, value in modcod_study.ATTEMPTS[name].items() if key != "edge"}
                   for name in ("refined_12bit_edge", "refined_9bit_edge")}
        nine_bit_errors = 0
        for carrier in self.carriers[:8]:
            window = header.make_window(carrier["t0"], carrier["freq_units"] / 65536, carrier["phase"], 10.0,
                                        carrier["modcod"], carrier["seed"], 128.0)
            rails_i, rails_q = lane_model.window_arrays(window)
            scores = lane_model.sweep(rails_i, rails_q)
            address = lane_model.pick_peak(scores)[1]
            offset = address % lane_model.OFFSETS
            coarse = lane_model.hypothesis_frequency(address // lane_model.OFFSETS)
            coarse += 10 * lane_model.interpolate(scores, address)
            expected = lane_model.estimate(rails_i, rails_q, offset, coarse)
            result = modcod_study.estimate(rails_i, rails_q, offset, coarse, **options["refined_12bit_edge"])
            self.assertEqual((result["first"], result["freq"], result["modcod"]),
                             (expected["search_freq"][0], expected["freq"], expected["modcod"]))
            self.assertEqual(expected["modcod"], carrier["modcod"])
            nine_bit = modcod_study.estimate(rails_i, rails_q, offset, coarse, **options["refined_9bit_edge"])
            nine_bit_errors += int(nine_bit["modcod"] != carrier["modcod"])
        self.assertGreater(nine_bit_errors, 0)

    def test_transform_matches_lane_search(self):
        rng = np.random.default_rng(5)
        for _ in range(4):
            chips = [(int(i), int(q)) for i, q in rng.integers(-1500, 1500, (64, 2))]
            frequencies = [int(f) for f in rng.integers(-1400, 1400, 5)]
            expected = lane_model.transform_search(chips, frequencies)
            chip_i = np.array([c[0] for c in chips], dtype=np.int64)
            chip_q = np.array([c[1] for c in chips], dtype=np.int64)
            result = modcod_study.search(chip_i, chip_q, frequencies)
            self.assertEqual((result["frequency"], result["index"]), (expected["frequency"], expected["index"]))

    def test_edge_interpolation_matches_lane(self):
        rng = np.random.default_rng(9)
        scores = [int(s) for s in rng.integers(0, 1 << 20, 512)]
        for address in (3, 64 + 5, 200, 6 * 64 + 63, 7 * 64 + 20):
            self.assertEqual(modcod_study.mean_edge_interpolate(scores, address),
                             lane_model.interpolate(scores, address))
        for address in (64 + 5, 200, 6 * 64 + 63):
            self.assertEqual(modcod_study.edge_interpolate(scores, address),
                             lane_model.interpolate(scores, address, search="release-1.0"))

    def test_interval_brackets_rate(self):
        low, high = modcod_study.interval(10, 10000)
        self.assertLess(low, 1e-3)
        self.assertGreater(high, 1e-3)
        self.assertEqual(modcod_study.interval(0, 1000)[0], 0.0)


if __name__ == "__main__":
    unittest.main()
