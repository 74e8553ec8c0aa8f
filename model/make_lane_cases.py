#!/usr/bin/env python3
"""Write the lane bench's windows and expected results to tests/cases/.

Usage: python3 model/make_lane_cases.py   (from the repository root)
"""

import os

import numpy as np

import header
import lane_model
import modcod_study

COMMAND = "python3 model/make_lane_cases.py"
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
ENTRY_WORDS = 16
MAGIC = 0xACE10000
NO_TRUTH = 0xFFFFFFFF

# Error budget that the bench holds a report to against the true carrier
FREQ_BUDGET = 24
PHASE_BUDGET = 3000
MER_BUDGET_DB = 2.5


def clean_header_window(t0, amplitude, modcod, seed):
    """Noise-free header on the real and imaginary axes at zero frequency."""
    rng = np.random.default_rng(seed)
    data = 1 - 2 * rng.integers(0, 2, header.WINDOW_LENGTH)
    symbols = header.header_symbols(modcod)
    window = []
    for position in range(header.WINDOW_LENGTH):
        if t0 <= position < t0 + header.HEADER_LENGTH:
            sym_i, sym_q = symbols[position - t0]
        elif (position - t0) % 2 == 0:
            sym_i, sym_q = int(data[position]), 0
        else:
            sym_i, sym_q = 0, int(data[position])
        window.append((amplitude * sym_i, amplitude * sym_q))
    return window


def header_piece_window(t0, first, count, freq_units, phase, modcod, amplitude):
    """Header symbols first to first + count - 1 at a small amplitude, on a
    zero background, so that every score and the map sum stay small."""
    symbols = header.header_symbols(modcod)
    window = [(0, 0)] * header.WINDOW_LENGTH
    for k in range(first, first + count):
        value = complex(*symbols[k]) * amplitude * np.exp(2j * np.pi * (freq_units * k / 65536 + phase))
        window[t0 + k] = (int(np.floor(value.real + 0.5)), int(np.floor(value.imag + 0.5)))
    return window


def cancelled_pilots_window(symbol):
    """One symbol at window position 3, which only offset 0 of the sweep can
    reach, and at position 0 the value that cancels it in the known-part sum
    at the estimated frequency. No chip symbol is set, so the chip sum is 0
    too, S1 is 0 and S2 is not."""
    window = [(0, 0)] * header.WINDOW_LENGTH
    window[3] = symbol
    result = lane_model.process_window(window)
    if result["best_offset"] != 0 or not result["lock"]:
        raise ValueError("the symbol at position 3 must lock at offset 0")
    rails_i, rails_q = lane_model.window_arrays(window)
    pilot_i, pilot_q = lane_model.pilots(rails_i, rails_q, 0, result["freq"])
    # p(0) is -1, and the rotator passes a small value unchanged at phase 0
    window[0] = (int(pilot_i[3]), int(pilot_q[3]))
    return window


def single_symbol_window():
    """Every hypothesis has phase 0 at position 256, so all 512 scores are equal
    and the lock test meets its equality case at a threshold of 16."""
    window = [(0, 0)] * header.WINDOW_LENGTH
    window[256] = (100, 0)
    return window


def signal(name, t0, freq_units, phase, esn0_db, modcod, seed, rms=32.0):
    window = header.make_window(t0, freq_units / 65536, phase, esn0_db, modcod, seed, rms)
    truth = {"t0": t0, "freq": freq_units, "phase": phase, "esn0": esn0_db, "modcod": modcod}
    return {"name": name, "window": window, "truth": truth,
            "text": f"t0 {t0}, {freq_units:+.0f} units, phase {phase}, Es/N0 {esn0_db:+} dB,"
                    f" MODCOD 0x{modcod:02X}, rms {rms}, seed {seed}"}


def windows():
    centre = lane_model.hypothesis_frequency
    quarter = lane_model.BIN // 4
    half = lane_model.BIN // 2
    return [
        signal("quarter_below", 5, centre(1) + quarter, 0.30, -10, 0x2A, 101),
        signal("half_up", 40, centre(4) + half, 0.70, -10, 0x2B, 102),
        signal("quarter_above", 63, centre(5) - quarter, 0.05, -10, 0x71, 103),
        signal("half_down", 22, centre(1) + half, 0.55, -10, 0x7F, 104),
        signal("centre", 31, centre(6), 0.90, -10, 0x00, 105),
        signal("strong", 12, -7000, 0.40, 6, 0x44, 106),
        {"name": "noise", "window": header.noise_window(107), "truth": None,
         "text": "noise alone, rms 32, seed 107"},
        {"name": "noise_full_scale", "window": header.noise_window(108, rms=400.0), "truth": None,
         "text": "noise alone, rms 400 (saturated), seed 108"},
        # Saturated, so the true carrier is not a fair reference for the estimates
        dict(signal("header_full_scale", 50, centre(5), 0.125, 30, 0x5A, 109, rms=400.0), truth=None),
        {"name": "zero", "window": [(0, 0)] * header.WINDOW_LENGTH, "truth": None,
         "text": "all symbols zero"},
        # An odd amplitude makes s0 - s- odd, while s+ equals s0
        {"name": "clean", "window": clean_header_window(10, 119, 0x36, 110), "truth": None,
         "text": "noise-free header at zero frequency, amplitude 119, t0 10, MODCOD 0x36"},
        signal("minus_eight", 44, 4321, 0.15, -8, 0x19, 111),
        signal("polarity_a", 17, centre(2) + quarter, 0.35, -10, 0x70, 112),
        signal("polarity_b", 58, centre(3) + half, 0.80, -10, 0x7E, 113),
        signal("polarity_c", 3, centre(5) + quarter, 0.60, -10, 0x01, 114),
        signal("polarity_d", 36, centre(4) - quarter, 0.10, -10, 0x45, 115),
        {"name": "single", "window": single_symbol_window(), "truth": None,
         "text": "one symbol (100, 0) at position 256, every score equal"},
        {"name": "edge_piece", "window": header_piece_window(48, 458, 41, -7480, 0.233, 0x0C, 1), "truth": None,
         "text": "header symbols 458 to 498 at amplitude 1 on zeros, t0 48, -7480 units, phase 0.233, MODCOD 0x0C"},
        {"name": "rounding_piece", "window": header_piece_window(41, 448, 66, 1026, 0.639, 0x5E, 1), "truth": None,
         "text": "header symbols 448 to 513 at amplitude 1 on zeros, t0 41, +1026 units, phase 0.639, MODCOD 0x5E"},
        {"name": "cancelled_pilots", "window": cancelled_pilots_window((30, 11)), "truth": None,
         "text": "(30, 11) at position 3 and its cancelling pilot at position 0, num 0"},

        # Release 1.0 decodes these wrong and release 1.1 right
        signal("quarter_turn_a", 56, 3200.0, 0.953, -10, 0x59, 755996709),
        signal("quarter_turn_b", 40, -5787.2, 0.025, -10, 0x2C, 1572165504),
        signal("bit5_alias", 42, -128.0, 0.309, -10, 0x36, 1793333328),
        signal("sidelobe_a", 57, -2560.0, 0.336, -10, 0x7D, 1635180868),
        signal("sidelobe_b", 52, 2560.0, 0.299, -10, 0x63, 2067485999),
        signal("outer_low", 55, -7380.2, 0.508, -10, 0x22, 593332068),
        signal("outer_high", 35, 7649.8, 0.180, -10, 0x02, 270412749),
        signal("outer_high_alias", 1, 8097.5, 0.159, -10, 0x1D, 819106264),
        signal("between_steps", 1, 1160.0, 0.327, -10, 0x54, 1851858295),

        # Corners of the release 1.1 search
        {"name": "noise_fine_top", "window": header.noise_window(1002), "truth": None,
         "text": "noise alone, rms 32, seed 1002"},
        {"name": "noise_fine_bottom", "window": header.noise_window(1021), "truth": None,
         "text": "noise alone, rms 32, seed 1021"},
        dict(signal("flat_refinement", 11, -494.0, 0.54, 60, 0x21, 1298850152, rms=2.0), truth=None),
        dict(signal("wide_levels", 1, 19.0, 0.875, 40, 0x15, 388442295, rms=250.0), truth=None),

        # Outer hypotheses: carriers beyond the outer centres, which a missing
        # neighbour taken as zero pulls inward, and the edges of the rule
        signal("beyond_low", 14, -9910.0, 0.54, -10, 0x51, 1461982268),
        signal("beyond_high", 54, 9810.0, 0.84, -10, 0x12, 366898532),
        signal("outer_centre", 26, 8960.0, 0.09, -10, 0x47, 1353512768),
        signal("outer_inward_32", 19, -9000.0, 0.84, -10, 0x21, 2088915621),
        {"name": "noise_outward", "window": header.noise_window(10217), "truth": None,
         "text": "noise alone, rms 32, seed 10217"},

        # A tie of two pair figures, and the best pair at the end of the first stage
        {"name": "pair_tie", "window": clean_header_window(27, 61, 0x2A, 116), "truth": None,
         "text": "noise-free header at zero frequency, amplitude 61, t0 27, MODCOD 0x2A"},
        signal("last_pair", 53, 10200.0, 0.91, -10, 0x7F, 263613231),
    ]


RELEASE_FIXES = ["quarter_turn_a", "quarter_turn_b", "bit5_alias", "sidelobe_a", "sidelobe_b", "outer_low",
                 "outer_high", "outer_high_alias", "between_steps"]

# The zero neighbour decodes these wrong and the mean score right
ZERO_RULE_FIXES = ["beyond_low", "beyond_high"]

# Range of each outer window's inward delta before the outer rule. Only
# noise_outward points outward by more than the limit, so only the direction
# test zeroes it.
OUTER_DELTAS = {"beyond_low": (-31, -1), "beyond_high": (1, 31), "outer_centre": (31, 31),
                "outer_inward_32": (32, 32), "noise_outward": (-128, -32)}
OUTER_THRESHOLDS = {"noise_outward": 16}


def threshold_edge(window):
    """Largest threshold at which the window still locks."""
    result = lane_model.process_window(window)
    ratio_numerator = result["best_score"] * 8192
    edge = -(-ratio_numerator // result["map_sum"]) - 1
    return edge


def late_decision(quotient, threshold):
    """True when a 14-bit quotient and threshold agree from bit 13 down past a
    1 followed by a 0, and differ only below that pair."""
    top = (quotient ^ threshold).bit_length() - 1
    for bit in range(top + 1, 13):
        if (quotient >> (bit + 1)) & 1 and not (quotient >> bit) & 1:
            return True
    return False


def check_corners(window_list):
    """Raise if a window has lost the corner that the bench relies on."""
    index = {w["name"]: number for number, w in enumerate(window_list)}

    # Clean window: s+ equals s0, so delta is 128 with a divisor s0 - s- that is odd
    result = lane_model.process_window(window_list[index["clean"]]["window"])
    scores = result["scores"]
    address = result["best_hyp"] * lane_model.OFFSETS + result["best_offset"]
    below = scores[address] - scores[address - lane_model.OFFSETS]
    above = scores[address] - scores[address + lane_model.OFFSETS]
    if above != 0 or below % 2 == 0 or result["delta"] != 128:
        raise ValueError("clean window: s+ must equal s0 and s0 - s- must be odd")

    # Edge piece: the lock at the edge threshold needs the last bit of the
    # best score. One above the edge, best * 8192 is just below threshold *
    # sum, the sum is small and the threshold matches the quotient's bits down
    # past a 1 and a 0, so a bit-serial compare decides only at a low bit.
    window = window_list[index["edge_piece"]]["window"]
    result = lane_model.process_window(window)
    best = result["best_score"]
    total = result["map_sum"]
    edge = threshold_edge(window)
    if best % 2 == 0 or best * 8192 - edge * total > 8192 or edge > 255:
        raise ValueError("edge piece: the edge lock must depend on the best score's last bit")
    if total >= 2 ** 19 or not late_decision(best * 8192 // total, edge + 1):
        raise ValueError("edge piece: the threshold above the edge must match the quotient past a 1 and a 0")

    # Rounding piece: of s0 - s- and s0 - s+, the smaller is even, and the
    # quotient 256 * larger / (2 s0 - s- - s+) changes when the larger loses
    # its last bit
    result = lane_model.process_window(window_list[index["rounding_piece"]]["window"])
    scores = result["scores"]
    address = result["best_hyp"] * lane_model.OFFSETS + result["best_offset"]
    gaps = sorted([scores[address] - scores[address - lane_model.OFFSETS],
                   scores[address] - scores[address + lane_model.OFFSETS]])
    curvature = gaps[0] + gaps[1]
    if not result["lock"] or result["best_hyp"] in (0, lane_model.HYPOTHESES - 1) or gaps[0] % 2 == 1 \
            or 256 * gaps[1] // curvature == 256 * (gaps[1] - 1) // curvature:
        raise ValueError("rounding piece: the interpolation must round on the last bit")

    # Cancelled pilots: num is 0 and den is not
    result = lane_model.process_window(window_list[index["cancelled_pilots"]]["window"])
    if result["mer"] != lane_model.MER_MIN:
        raise ValueError("cancelled pilots: the MER must be the num-zero value")


def fine_levels(result):
    """Stage C magnitudes of the fine steps, by step and Walsh index, and the winning step."""
    first, fine = result["search_freq"]
    second = lane_model.transform_search(result["chip_sums"], [first + step for step in lane_model.FINE_SEARCH])
    return second["levels"], (fine - first) // 16 + 5


def check_search_corners(window_list):
    """Raise if a window has lost the corner of the release 1.1 search that the modcod run relies on."""
    index = {w["name"]: number for number, w in enumerate(window_list)}
    top = len(lane_model.FINE_SEARCH) - 1

    for name in RELEASE_FIXES:
        item = window_list[index[name]]
        result = lane_model.process_window(item["window"])
        released = lane_model.process_window(item["window"], search="release-1.0")
        if released["modcod"] == item["truth"]["modcod"] or outside_budget(result, item["truth"]):
            raise ValueError(f"{name}: release 1.0 must decode it wrong and release 1.1 within the budget")

    # Outer hypotheses: the neighbour read that wraps to the other end of
    # the map would give another delta
    for name, hyp in (("outer_low", 0), ("outer_high", lane_model.HYPOTHESES - 1)):
        result = lane_model.process_window(window_list[index[name]]["window"])
        scores = result["scores"]
        offset = result["best_offset"]
        wrapped = lane_model.parabola_step(scores[((hyp - 1) % 8) * lane_model.OFFSETS + offset],
                                           result["best_score"],
                                           scores[((hyp + 1) % 8) * lane_model.OFFSETS + offset], 128)
        if result["best_hyp"] != hyp or result["delta"] == 0 or wrapped == result["delta"]:
            raise ValueError(f"{name}: the best must be at hypothesis {hyp} and the wrapped neighbour must matter")

    # Between steps: the carrier lies exactly at the midpoint F1 of two
    # first-stage steps
    item = window_list[index["between_steps"]]
    result = lane_model.process_window(item["window"])
    if item["truth"]["freq"] - result["coarse_freq"] != result["search_freq"][0]:
        raise ValueError("between steps: the carrier must lie at F1 exactly")

    # Fine winner at either end of the second stage: c is 0, where a
    # missing neighbour taken as zero would move it
    for name, step in (("noise_fine_top", top), ("noise_fine_bottom", 0)):
        result = lane_model.process_window(window_list[index[name]]["window"], threshold=16)
        levels, winner = fine_levels(result)
        column = [lane_model.stored_level(level[result["modcod"] >> 1]) for level in levels]
        below = column[winner - 1] if winner > 0 else 0
        above = column[winner + 1] if winner < top else 0
        moved = lane_model.parabola_step(below, column[winner], above, 8)
        if winner != step or result["correction"] != 0 or moved == 0:
            raise ValueError(f"{name}: the fine winner must be at step {step} with neighbours that would move c")

    # Flat refinement: m-, m0 and m+ are equal and not zero, so D is 0
    item = window_list[index["flat_refinement"]]
    result = lane_model.process_window(item["window"])
    levels, winner = fine_levels(result)
    column = [lane_model.stored_level(level[result["modcod"] >> 1]) for level in levels]
    if not 0 < winner < top or column[winner] == 0 or len(set(column[winner - 1:winner + 2])) != 1 \
            or result["modcod"] != 0x21:
        raise ValueError("flat refinement: m-, m0 and m+ must be equal and not zero")

    # Wide levels: first-stage magnitudes reach bit 14, and a store of bits
    # 11:3 saturated at 511 would move F1. paired_midpoint takes magnitudes,
    # so the 9-bit values go in times 8.
    item = window_list[index["wide_levels"]]
    result = lane_model.process_window(item["window"])
    first = lane_model.transform_search(result["chip_sums"], lane_model.COARSE_SEARCH)
    narrow = [[min(level >> 3, 511) * 8 for level in levels] for levels in first["levels"]]
    if max(max(levels) for levels in first["levels"]) < 1 << 14 or result["modcod"] != 0x15 \
            or lane_model.paired_midpoint(lane_model.COARSE_SEARCH, narrow) == result["search_freq"][0]:
        raise ValueError("wide levels: magnitudes must reach bit 14 and a 9-bit store must move F1")


def outer_delta(result):
    """Delta at hypothesis 0 or 7 before the outer rule, with the mean score for the missing neighbour."""
    scores = result["scores"]
    hyp = result["best_hyp"]
    address = hyp * lane_model.OFFSETS + result["best_offset"]
    mean = (sum(scores) & ((1 << 39) - 1)) >> 9
    below = scores[address - lane_model.OFFSETS] if hyp > 0 else mean
    above = scores[address + lane_model.OFFSETS] if hyp < lane_model.HYPOTHESES - 1 else mean
    delta = lane_model.parabola_step(below, scores[address], above, 128)
    return delta if hyp == 0 else -delta


def zero_rule_estimate(window, result):
    """MODCOD and frequency with the missing neighbour taken as zero, as the study's refined_12bit_edge."""
    options = {key: value for key, value in modcod_study.ATTEMPTS["refined_12bit_edge"].items() if key != "edge"}
    address = result["best_hyp"] * lane_model.OFFSETS + result["best_offset"]
    coarse = lane_model.hypothesis_frequency(result["best_hyp"])
    coarse += 10 * modcod_study.edge_interpolate(result["scores"], address)
    rails_i, rails_q = lane_model.window_arrays(window)
    return modcod_study.estimate(rails_i, rails_q, result["best_offset"], coarse, **options)


def pair_figures(result):
    """First-stage figures v(s - 1, i)^2 + v(s, i)^2 by pair and index, in the order the lane compares them."""
    levels = lane_model.transform_search(result["chip_sums"], lane_model.COARSE_SEARCH)["levels"]
    stored = [[lane_model.stored_level(level) for level in step] for step in levels]
    return [((step, index), stored[step - 1][index] ** 2 + stored[step][index] ** 2)
            for step in range(1, len(stored)) for index in lane_model.STAGE_C_ORDER]


def check_outer_cases(window_list):
    """Raise if a window has lost the outer hypothesis, tie or last pair that the modcod run relies on."""
    index = {w["name"]: number for number, w in enumerate(window_list)}
    centre = lane_model.hypothesis_frequency(lane_model.HYPOTHESES - 1)

    # Beyond the outer centres: the zero neighbour decodes them wrong
    for name in ZERO_RULE_FIXES:
        item = window_list[index[name]]
        result = lane_model.process_window(item["window"])
        beyond = abs(item["truth"]["freq"]) - centre
        zero = zero_rule_estimate(item["window"], result)
        if result["best_hyp"] not in (0, lane_model.HYPOTHESES - 1) or not 700 <= beyond <= 1000 \
                or zero["modcod"] == item["truth"]["modcod"] or outside_budget(result, item["truth"]):
            raise ValueError(f"{name}: the zero neighbour must decode it wrong and the mean score within the budget")

    # The outer rule: an outward delta, or one below EDGE_MINIMUM, gives the outer centre
    for name, (low, high) in OUTER_DELTAS.items():
        threshold = OUTER_THRESHOLDS.get(name, 28)
        result = lane_model.process_window(window_list[index[name]]["window"], threshold=threshold)
        inward = outer_delta(result)
        signed = inward if result["best_hyp"] == 0 else -inward
        if result["best_hyp"] not in (0, lane_model.HYPOTHESES - 1) or not result["est_done"] \
                or not low <= inward <= high or result["delta"] != (signed if inward >= lane_model.EDGE_MINIMUM else 0):
            raise ValueError(f"{name}: the inward delta must lie in {low} to {high}, and the lane must keep it"
                             f" only from {lane_model.EDGE_MINIMUM} on")

    # Pair tie: equal non-zero figures at s = 0 and s = 1 for index 21 are the
    # largest, and the first of them gives F1
    result = lane_model.process_window(window_list[index["pair_tie"]]["window"])
    figures = pair_figures(result)
    largest = max(figure for _, figure in figures)
    tops = [place for place, figure in figures if figure == largest]
    if tops != [(20, 21), (21, 21)] or largest == 0 or result["search_freq"][0] != -32 or result["modcod"] != 0x2A:
        raise ValueError("pair tie: the figures at s = 0 and s = 1 for index 21 must tie at the top")

    # Last pair: the best figure is the last the first stage forms, index 63 of s = 20
    result = lane_model.process_window(window_list[index["last_pair"]]["window"])
    figures = pair_figures(result)
    largest = max(figure for _, figure in figures)
    first_best = next(place for place, figure in figures if figure == largest)
    if first_best != (40, 63) or result["search_freq"][0] != 1248:
        raise ValueError("last pair: the best pair must be the last, index 63 of s = 20")


def entries(window_list):
    """(window index, threshold, est enable) of every expected result the bench uses."""
    index = {w["name"]: number for number, w in enumerate(window_list)}
    edge = threshold_edge(window_list[index["half_up"]]["window"])
    piece_edge = threshold_edge(window_list[index["edge_piece"]]["window"])
    plan = [
        ("quarter_below", 28, 1), ("half_up", 28, 1), ("quarter_above", 28, 1),
        ("half_down", 28, 1), ("centre", 28, 1), ("strong", 28, 1),
        ("noise", 28, 1), ("noise_full_scale", 28, 1), ("header_full_scale", 28, 1),
        ("header_full_scale", 28, 0), ("zero", 28, 1), ("clean", 28, 1),
        ("half_up", edge, 1), ("half_up", edge + 1, 1), ("strong", 0xFFFF, 1),
        ("strong", 28, 0), ("minus_eight", 20, 1), ("quarter_above", 200, 1),
        ("polarity_a", 28, 1), ("polarity_b", 28, 1), ("polarity_c", 28, 1), ("polarity_d", 28, 1),
        ("single", 16, 1), ("single", 15, 1),
        ("rounding_piece", 28, 1), ("edge_piece", piece_edge, 1), ("edge_piece", piece_edge + 1, 1),
        ("cancelled_pilots", 28, 1),
        ("quarter_turn_a", 28, 1), ("quarter_turn_b", 28, 1), ("bit5_alias", 28, 1), ("sidelobe_a", 28, 1),
        ("sidelobe_b", 28, 1), ("outer_low", 28, 1), ("outer_high", 28, 1), ("outer_high_alias", 28, 1),
        ("between_steps", 28, 1), ("noise_fine_top", 16, 1), ("noise_fine_bottom", 16, 1),
        ("flat_refinement", 28, 1), ("wide_levels", 28, 1),
        ("beyond_low", 28, 1), ("beyond_high", 28, 1), ("outer_centre", 28, 1), ("outer_inward_32", 28, 1),
        ("noise_outward", 16, 1), ("pair_tie", 28, 1), ("last_pair", 28, 1),
    ]
    return [(index[name], threshold, est) for name, threshold, est in plan]


def outside_budget(result, truth):
    """Why an estimate misses the bench's budget against the truth, or None."""
    if result["modcod"] != truth["modcod"]:
        return f"MODCOD 0x{result['modcod']:02X} for 0x{truth['modcod']:02X}"
    if abs(result["freq"] - truth["freq"]) > FREQ_BUDGET:
        return f"frequency {result['freq']} for {truth['freq']:.0f}"
    centre = truth["phase"] * 65536 + (truth["freq"] - result["freq"]) * 449.5
    if abs((result["phase"] - centre + 32768) % 65536 - 32768) > PHASE_BUDGET:
        return f"phase {result['phase']} for {centre % 65536:.0f} at the centre"
    if abs(result["mer"] / 16 - truth["esn0"]) > MER_BUDGET_DB:
        return f"MER {result['mer'] / 16:.2f} dB for {truth['esn0']} dB"
    return None


def search_text(result):
    if result["search_freq"] is None:
        return "F1     - fine     - c  -"
    first, fine = result["search_freq"]
    return f"F1 {first:5d} fine {fine:5d} c {result['correction']:2d}"


def header_comment(what):
    return [f"// {what}", f"// Generated by {COMMAND}. Do not edit."]


def main():
    window_list = windows()
    check_corners(window_list)
    check_search_corners(window_list)
    check_outer_cases(window_list)
    plan = entries(window_list)

    window_lines = header_comment("Lane bench windows, 1,024 symbols each, I in bits 15:8")
    for number, item in enumerate(window_list):
        window_lines.append(f"// window {number}: {item['name']}, {item['text']}")
        window_lines.extend(f"{header.pack(symbol):04x}" for symbol in item["window"])

    expect_lines = header_comment(f"Lane bench expected results, {ENTRY_WORDS} words an entry")
    map_lines = header_comment("Lane bench expected score map words, 512 an entry")
    table = ["Lane bench cases", f"Generated by {COMMAND}.", ""]
    table.append("Windows")
    for number, item in enumerate(window_list):
        table.append(f"  {number:2d} {item['name']:18s} {item['text']}")
    table.append("")
    table.append("Outer hypotheses (inward delta before the outer rule, with the mean score beyond the map)")
    for name in OUTER_DELTAS:
        item = window_list[[w["name"] for w in window_list].index(name)]
        result = lane_model.process_window(item["window"], threshold=OUTER_THRESHOLDS.get(name, 28))
        inward = outer_delta(result)
        if inward < 0:
            effect = "points outward, so the lane keeps the outer centre"
        elif inward < lane_model.EDGE_MINIMUM:
            effect = f"is below {lane_model.EDGE_MINIMUM}, so the lane keeps the outer centre"
        else:
            effect = f"reaches {lane_model.EDGE_MINIMUM}, so the lane keeps delta {result['delta']}"
        table.append(f"  {name:18s} hypothesis {result['best_hyp']}, inward delta {inward:4d} {effect}")
    table.append("")
    table.append("Entries (report fields with tag 0 and time stamp 0)")

    for number, (window_index, threshold, est) in enumerate(plan):
        item = window_list[window_index]
        result = lane_model.process_window(item["window"], threshold=threshold, est_enable=bool(est))
        beats = lane_model.report_beats(result, 0, 0)
        truth = item["truth"]
        flags = int(result["lock"]) | (int(result["est_done"]) << 1) | (int(truth is not None) << 2)
        words = [window_index, threshold, est, beats[0], beats[2], beats[3], beats[4], beats[5]]
        if truth is None:
            words += [NO_TRUTH, 0, 0, 0]
        else:
            words += [truth["modcod"], round(truth["freq"]) & 0xFFFFFFFF,
                      round(truth["phase"] * 65536) & 0xFFFF, round(truth["esn0"] * 16) & 0xFFFFFFFF]
        if truth is not None and result["est_done"]:
            miss = outside_budget(result, truth)
            if miss:
                print(f"entry {number} ({item['name']}) is outside the bench's budget: {miss}")
        words += [result["coarse_freq"] & 0xFFFFFFFF, result["map_sum"] & 0xFFFFFFFF, flags, MAGIC | number]
        expect_lines.append(f"// entry {number}: window {window_index} ({item['name']}), threshold {threshold},"
                            f" est {est}")
        expect_lines.extend(f"{word:08x}" for word in words)
        map_lines.append(f"// entry {number}")
        map_lines.extend(f"{word:08x}" for word in result["map_words"])
        table.append(f"  {number:2d} window {window_index:2d} threshold {threshold:5d} est {est}:"
                     f" lock {int(result['lock'])} offset {result['best_offset']:2d} hyp {result['best_hyp']}"
                     f" delta {result['delta']:4d} {search_text(result)} MODCOD 0x{result['modcod']:02X}"
                     f" freq {result['freq']:6d} phase {result['phase']:5d} MER {result['mer']:6d}"
                     f" best {result['best_score']} second {result['second_score']} sum {result['map_sum']}")

    os.makedirs(CASES, exist_ok=True)
    for name, lines in (("lane_windows.hex", window_lines), ("lane_expect.hex", expect_lines),
                        ("lane_maps.hex", map_lines), ("lane_cases.txt", table)):
        with open(os.path.join(CASES, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"{len(window_list)} windows, {len(plan)} entries written to tests/cases/")


if __name__ == "__main__":
    main()
