#!/usr/bin/env python3
"""Write the lane bench's windows and expected results to tests/cases/.

Usage: python3 model/make_lane_cases.py   (from the repository root)
"""

import os

import numpy as np

import header
import lane_model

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
        {"name": "clean", "window": clean_header_window(10, 127, 0x36, 110), "truth": None,
         "text": "noise-free header at zero frequency, amplitude 127, t0 10, MODCOD 0x36"},
        signal("minus_eight", 44, 4321, 0.15, -8, 0x19, 111),
        signal("polarity_a", 17, centre(2) + quarter, 0.35, -10, 0x70, 112),
        signal("polarity_b", 58, centre(3) + half, 0.80, -10, 0x7E, 113),
        signal("polarity_c", 3, centre(5) + quarter, 0.60, -10, 0x01, 114),
        signal("polarity_d", 36, centre(4) - quarter, 0.10, -10, 0x45, 115),
        {"name": "single", "window": single_symbol_window(), "truth": None,
         "text": "one symbol (100, 0) at position 256, every score equal"},
    ]


def threshold_edge(window):
    """Largest threshold at which the window still locks."""
    result = lane_model.process_window(window)
    ratio_numerator = result["best_score"] * 8192
    edge = -(-ratio_numerator // result["map_sum"]) - 1
    return edge


def entries(window_list):
    """(window index, threshold, est enable) of every expected result the bench uses."""
    index = {w["name"]: number for number, w in enumerate(window_list)}
    edge = threshold_edge(window_list[index["half_up"]]["window"])
    plan = [
        ("quarter_below", 28, 1), ("half_up", 28, 1), ("quarter_above", 28, 1),
        ("half_down", 28, 1), ("centre", 28, 1), ("strong", 28, 1),
        ("noise", 28, 1), ("noise_full_scale", 28, 1), ("header_full_scale", 28, 1),
        ("header_full_scale", 28, 0), ("zero", 28, 1), ("clean", 28, 1),
        ("half_up", edge, 1), ("half_up", edge + 1, 1), ("strong", 0xFFFF, 1),
        ("strong", 28, 0), ("minus_eight", 20, 1), ("quarter_above", 200, 1),
        ("polarity_a", 28, 1), ("polarity_b", 28, 1), ("polarity_c", 28, 1), ("polarity_d", 28, 1),
        ("single", 16, 1), ("single", 15, 1),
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


def header_comment(what):
    return [f"// {what}", f"// Generated by {COMMAND}. Do not edit."]


def main():
    window_list = windows()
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
                     f" delta {result['delta']:4d} MODCOD 0x{result['modcod']:02X} freq {result['freq']:6d}"
                     f" phase {result['phase']:5d} MER {result['mer']:6d} best {result['best_score']}"
                     f" second {result['second_score']} sum {result['map_sum']}")

    os.makedirs(CASES, exist_ok=True)
    for name, lines in (("lane_windows.hex", window_lines), ("lane_expect.hex", expect_lines),
                        ("lane_maps.hex", map_lines), ("lane_cases.txt", table)):
        with open(os.path.join(CASES, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"{len(window_list)} windows, {len(plan)} entries written to tests/cases/")


if __name__ == "__main__":
    main()
