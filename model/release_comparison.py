#!/usr/bin/env python3
"""Release 1.0 and release 1.1 estimators of the lane model side by side on the same windows.

Usage: python3 model/release_comparison.py [--esn0 -10] [--windows 2000] [--seed 21] [--carriers study|outer]
                                           [--rms 32] [--jobs 6] [--failures] [--save FILE]
       python3 model/release_comparison.py --noise [--windows 50000] [--rms 32] [--threshold 28]
       python3 model/release_comparison.py --saturated [--windows 60] [--seed 5]
"""

import argparse
import json
import math
import multiprocessing
import time

import numpy as np

import header
import lane_model
import lane_study
import make_lane_cases
import modcod_study

UNITS = 65536
SEARCHES = ("release-1.0", "release-1.1")
KEPT = ("lock", "est_done", "best_offset", "best_hyp", "coarse_freq", "search_freq", "modcod", "freq", "phase",
        "mer")
# The first release 1.1 definition, with a 9-bit store saturated at 511
DRAFT = {key: value for key, value in modcod_study.ATTEMPTS["refined_9bit_edge"].items() if key != "edge"}
SATURATED = [(esn0, rms) for esn0 in (10.0, 0.0, -10.0) for rms in (32.0, 48.0, 64.0, 96.0, 128.0)]
SATURATED.append((30.0, 400.0))


def outer_carriers(rng, count):
    """Carriers beyond hypotheses 1 to 6, as the lane study draws them."""
    carriers = []
    for number in range(count):
        units = float(rng.uniform(lane_study.INNER_HIGH, lane_study.OUTER_LIMIT)) * (1 if number % 2 else -1)
        carriers.append({"t0": int(rng.integers(0, 64)), "freq_units": units, "phase": float(rng.uniform()),
                         "modcod": int(rng.integers(0, 128)), "seed": int(rng.integers(0, 2 ** 31))})
    return carriers


def wrap(value):
    return (value + UNITS / 2) % UNITS - UNITS / 2


# One window through both searches

def run_window(task):
    carrier, esn0, rms, threshold, draft = task
    if carrier.get("modcod") is None:
        window = header.noise_window(carrier["seed"], rms)
    else:
        window = header.make_window(carrier["t0"], carrier["freq_units"] / UNITS, carrier["phase"], esn0,
                                    carrier["modcod"], carrier["seed"], rms)
    outcome = {"carrier": carrier, "esn0": esn0, "rms": rms}
    for search in SEARCHES:
        result = lane_model.process_window(window, threshold=threshold, search=search)
        outcome[search] = {key: result[key] for key in KEPT}
    kept = outcome["release-1.1"]
    if not kept["est_done"]:
        return outcome
    rails_i, rails_q = lane_model.window_arrays(window)

    # pilot pass at the true frequency and index, for the MER's own bias
    if carrier.get("modcod") is not None:
        truth = lane_model.polarity_phase_and_mer(rails_i, rails_q, kept["best_offset"],
                                                  int(round(carrier["freq_units"])), carrier["modcod"] >> 1)
        outcome["truth_mer"] = truth["mer"]
    if not draft:
        return outcome

    # draft store and the peak of the first stage, from the release 1.1 coarse frequency
    result = modcod_study.estimate(rails_i, rails_q, kept["best_offset"], kept["coarse_freq"], **DRAFT)
    outcome["draft"] = {"modcod": result["modcod"], "freq": result["freq"], "first": result["first"]}
    chips = np.array(lane_model.chip_sums(rails_i, rails_q, kept["best_offset"], kept["coarse_freq"]))
    magnitudes = modcod_study.search(chips[:, 0], chips[:, 1], lane_model.COARSE_SEARCH)["magnitudes"]
    outcome["peak"] = int(magnitudes.max())
    outcome["full_steps"] = int((magnitudes >= 4096).any(axis=1).sum())
    return outcome


def run(tasks, jobs):
    with multiprocessing.Pool(jobs) as pool:
        return pool.map(run_window, tasks, chunksize=16)


# Figures

def spread(values):
    values = np.asarray(values, dtype=float)
    if len(values) == 0:
        return "none"
    return (f"rms {math.sqrt(float(np.mean(values ** 2))):8.2f}  99% {float(np.percentile(np.abs(values), 99)):8.2f}"
            f"  max {float(np.abs(values).max()):8.2f}")


def truth_errors(outcome, search):
    """Frequency, phase at the header centre and MER against the carrier, as the lane bench takes them."""
    carrier = outcome["carrier"]
    result = outcome[search]
    residual = carrier["freq_units"] - result["freq"]
    centre = carrier["phase"] * UNITS + residual * 449.5
    return -residual, wrap(result["phase"] - centre), result["mer"] / 16.0 - outcome["esn0"]


def outside_budget(errors):
    """Frequency, phase and MER misses against the lane bench's budget, one flag each."""
    freq, phase, mer = errors
    return (abs(freq) > make_lane_cases.FREQ_BUDGET, abs(phase) > make_lane_cases.PHASE_BUDGET,
            abs(mer) > make_lane_cases.MER_BUDGET_DB)


def first_stage_cause(outcome, search):
    carrier = outcome["carrier"]
    result = outcome[search]
    return modcod_study.cause({"coarse_error": result["coarse_freq"] - carrier["freq_units"],
                               "first_error": result["coarse_freq"] + result["search_freq"][0]
                               - carrier["freq_units"]})


def right(outcome, search):
    return outcome[search]["modcod"] == outcome["carrier"]["modcod"]


def signal_report(outcomes, show_failures):
    carrier_count = len(outcomes)
    locks = {search: sum(1 for o in outcomes if o[search]["lock"]) for search in SEARCHES}
    estimated = [o for o in outcomes if o["release-1.0"]["est_done"] and o["release-1.1"]["est_done"]]
    timing = sum(1 for o in estimated if o["release-1.1"]["best_offset"] == o["carrier"]["t0"])
    print(f"  {carrier_count} windows, locked: release-1.0 {locks['release-1.0']}, release-1.1 {locks['release-1.1']};"
          f" estimated by both {len(estimated)}, {timing} at the true offset")
    print(f"  {'search':12s} {'errors':>6s} {'index':>5s} {'polar':>5s} {'rate':>9s} {'95% interval':>20s}"
          "  index errors by F1 (coarse/near/sidelobe/quarter/other)")
    for search in SEARCHES:
        wrong = [o for o in estimated if not right(o, search)]
        index = [o for o in wrong if o[search]["modcod"] >> 1 != o["carrier"]["modcod"] >> 1]
        low, high = modcod_study.interval(len(wrong), len(estimated))
        causes = [sum(1 for o in index if first_stage_cause(o, search) == label)
                  for label in ("coarse", "near", "sidelobe", "quarter", "other")]
        print(f"  {search:12s} {len(wrong):6d} {len(index):5d} {len(wrong) - len(index):5d}"
              f" {len(wrong) / len(estimated):9.2e} [{low:8.2e}, {high:8.2e}]  {'/'.join(map(str, causes))}")
    if any("draft" in o for o in estimated):
        wrong = sum(1 for o in estimated if o["draft"]["modcod"] != o["carrier"]["modcod"])
        print(f"  {'9-bit draft':12s} {wrong:6d}")
    worse = [o for o in estimated if right(o, "release-1.0") and not right(o, "release-1.1")]
    better = [o for o in estimated if right(o, "release-1.1") and not right(o, "release-1.0")]
    print(f"  right in release-1.0 only {len(worse)}, right in release-1.1 only {len(better)}")

    decoded = [o for o in estimated if right(o, "release-1.0") and right(o, "release-1.1")]
    print(f"  against the carrier, {len(decoded)} windows decoded by both (units of 2^-16; MER error in dB)")
    for search in SEARCHES:
        errors = np.array([truth_errors(o, search) for o in decoded]).reshape(-1, 3)
        misses = np.array([outside_budget(row) for row in errors]).reshape(-1, 3)
        outside = (f"{int(misses.any(axis=1).sum())} (frequency {int(misses[:, 0].sum())},"
                   f" phase {int(misses[:, 1].sum())}, MER {int(misses[:, 2].sum())})")
        print(f"  {search:12s} frequency {spread(errors[:, 0])}")
        print(f"  {'':12s} phase     {spread(errors[:, 1])}")
        if len(errors):
            print(f"  {'':12s} MER       mean {float(errors[:, 2].mean()):+8.3f}  sd {float(errors[:, 2].std()):8.3f}"
                  f"  max {float(np.abs(errors[:, 2]).max()):8.3f}; outside the lane bench's budget {outside}")
    truth = np.array([o["truth_mer"] / 16.0 - o["esn0"] for o in decoded if "truth_mer" in o])
    if len(truth):
        print(f"  {'true f, i':12s} MER       mean {float(truth.mean()):+8.3f}  sd {float(truth.std()):8.3f}"
              f"  max {float(np.abs(truth).max()):8.3f}")
    for search in SEARCHES:
        errors = np.array([truth_errors(o, search) for o in estimated if right(o, search)]).reshape(-1, 3)
        if len(errors):
            print(f"  {search:12s} own {len(errors)} decoded windows: frequency rms"
                  f" {math.sqrt(float(np.mean(errors[:, 0] ** 2))):.2f}, phase rms"
                  f" {math.sqrt(float(np.mean(errors[:, 1] ** 2))):.1f}, MER mean {float(errors[:, 2].mean()):+.3f}"
                  f" sd {float(errors[:, 2].std()):.3f}")

    outer_report(estimated)

    if show_failures:
        for o in sorted(estimated, key=lambda o: o["carrier"]["seed"]):
            if right(o, "release-1.1"):
                continue
            carrier = o["carrier"]
            first = o["release-1.1"]["coarse_freq"] + o["release-1.1"]["search_freq"][0] - carrier["freq_units"]
            print(f"    0x{carrier['modcod']:02X} read as 0x{o['release-1.1']['modcod']:02X}"
                  f" (release-1.0 0x{o['release-1.0']['modcod']:02X}), carrier {carrier['freq_units']:8.1f}"
                  f" t0 {carrier['t0']:2d} phase {carrier['phase']:.4f} seed {carrier['seed']},"
                  f" hyp {o['release-1.1']['best_hyp']}, coarse error"
                  f" {o['release-1.1']['coarse_freq'] - carrier['freq_units']:7.1f}"
                  f" (release-1.0 {o['release-1.0']['coarse_freq'] - carrier['freq_units']:7.1f}),"
                  f" F1 error {first:7.1f}, final error {o['release-1.1']['freq'] - carrier['freq_units']:7.1f}")


def outer_report(estimated):
    """Windows won by hypothesis 0 or 7, by where the carrier lies against that hypothesis's centre."""
    centre = lane_model.hypothesis_frequency(lane_model.HYPOTHESES - 1)
    outer = [o for o in estimated if o["release-1.1"]["best_hyp"] in (0, lane_model.HYPOTHESES - 1)]
    if not outer:
        return
    print(f"  {len(outer)} windows won by hypothesis 0 or 7; carrier past that hypothesis's centre, outward"
          " positive (units); mean coarse error outward positive; errors")
    print(f"  {'carrier past':>14s} {'windows':>7s} {'coarse 1.0':>10s} {'coarse 1.1':>10s}"
          f" {'errors 1.0':>10s} {'errors 1.1':>10s}")
    placed = 0
    for low in range(-2560, 1280, 320):
        group = []
        for o in outer:
            sign = 1 if o["release-1.1"]["best_hyp"] else -1
            if low <= sign * o["carrier"]["freq_units"] - centre < low + 320:
                group.append((o, sign))
        if not group:
            continue
        placed += len(group)
        coarse = {search: np.mean([sign * (o[search]["coarse_freq"] - o["carrier"]["freq_units"])
                                   for o, sign in group]) for search in SEARCHES}
        errors = {search: sum(1 for o, _ in group if not right(o, search)) for search in SEARCHES}
        print(f"  {low:+6d} to {low + 320:+5d} {len(group):7d} {coarse['release-1.0']:+10.0f}"
              f" {coarse['release-1.1']:+10.0f} {errors['release-1.0']:10d} {errors['release-1.1']:10d}")
    if placed < len(outer):
        print(f"  {len(outer) - placed} more windows lie farther inside")


def chi_square_tail(statistic, freedom):
    """Upper tail of a chi-square figure, from the Wilson-Hilferty cube-root approximation."""
    scale = 2.0 / (9.0 * freedom)
    z = ((statistic / freedom) ** (1.0 / 3.0) - (1.0 - scale)) / math.sqrt(scale)
    return 0.5 * math.erfc(z / math.sqrt(2.0))


def noise_report(outcomes):
    locks = {search: [o for o in outcomes if o[search]["lock"]] for search in SEARCHES}
    print(f"  {len(outcomes)} noise windows, locked: release-1.0 {len(locks['release-1.0'])},"
          f" release-1.1 {len(locks['release-1.1'])}")
    both = [o for o in outcomes if o["release-1.0"]["est_done"] and o["release-1.1"]["est_done"]]
    if not both:
        return
    same = sum(1 for o in both if o["release-1.0"]["modcod"] == o["release-1.1"]["modcod"])
    print(f"  estimated by both {len(both)}, same MODCOD in {same}")
    expected = len(both) / 128.0
    for search in SEARCHES:
        counts = np.bincount([o[search]["modcod"] for o in both], minlength=128)
        statistic = float(((counts - expected) ** 2 / expected).sum())
        top = np.argsort(-counts, kind="stable")[:5]
        print(f"  {search:12s} MODCODs reported {int(np.count_nonzero(counts))} of 128, most often"
              f" {', '.join(f'0x{m:02X} {counts[m]}' for m in top)}; chi-square {statistic:.1f} on 127,"
              f" upper tail {chi_square_tail(statistic, 127):.3f}")
        offsets = np.array([o[search]["freq"] - o[search]["coarse_freq"] for o in both], dtype=float)
        print(f"  {'':12s} f_e - f_c mean {offsets.mean():+8.1f}  sd {offsets.std():7.1f}"
              f"  beyond 1,000 units {int(np.count_nonzero(np.abs(offsets) > 1000))}"
              f"  reported frequency sd {np.std([o[search]['freq'] for o in both]):7.1f}")


def saturated_report(outcomes, count):
    print(f"  {'Es/N0':>5s} {'rms':>4s} {'windows':>7s} {'estimated':>9s} {'errors 1.0':>10s} {'9-bit draft':>11s}"
          f" {'errors 1.1':>10s} {'F1=-1248 draft':>14s} {'peak median':>11s} {'steps >= 4096 median':>20s}")
    for start in range(0, len(outcomes), count):
        chunk = outcomes[start:start + count]
        estimated = [o for o in chunk if o["release-1.0"]["est_done"] and o["release-1.1"]["est_done"]]
        errors = {search: sum(1 for o in estimated if not right(o, search)) for search in SEARCHES}
        draft = sum(1 for o in estimated if o["draft"]["modcod"] != o["carrier"]["modcod"])
        edge = sum(1 for o in estimated if o["draft"]["first"] == -1248)
        peak = int(np.median([o["peak"] for o in estimated])) if estimated else 0
        full = int(np.median([o["full_steps"] for o in estimated])) if estimated else 0
        print(f"  {chunk[0]['esn0']:+5.0f} {chunk[0]['rms']:4.0f} {len(chunk):7d} {len(estimated):9d}"
              f" {errors['release-1.0']:10d} {draft:11d} {errors['release-1.1']:10d} {edge:14d} {peak:11d} {full:20d}")
    print("  accuracy of the saturated windows, every condition together")
    signal_report(outcomes, False)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--esn0", type=float, default=-10.0)
    parser.add_argument("--windows", type=int)
    parser.add_argument("--seed", type=int, default=21)
    parser.add_argument("--carriers", choices=("study", "outer"), default="study")
    parser.add_argument("--rms", type=float, default=32.0)
    parser.add_argument("--threshold", type=int, default=28)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--noise", action="store_true")
    parser.add_argument("--saturated", action="store_true")
    parser.add_argument("--failures", action="store_true")
    parser.add_argument("--save", help="write every window's outcome to this JSON file")
    args = parser.parse_args()
    jobs = max(1, min(args.jobs, 6))
    rng = np.random.default_rng(args.seed)
    started = time.time()

    if args.noise:
        count = args.windows or 50000
        print(f"Noise alone, rms {args.rms:.0f}, threshold {args.threshold}, seed {args.seed}")
        carriers = [{"seed": int(seed)} for seed in rng.integers(0, 2 ** 31, count)]
        outcomes = run([(carrier, 0.0, args.rms, args.threshold, False) for carrier in carriers], jobs)
        noise_report(outcomes)
    elif args.saturated:
        count = args.windows or 60
        print(f"Strong and saturated windows, {count} carriers of the study mix a condition, seed {args.seed}")
        carriers = lane_study.carrier_set(rng, count)
        tasks = [(carrier, esn0, rms, args.threshold, True) for esn0, rms in SATURATED for carrier in carriers]
        outcomes = run(tasks, jobs)
        saturated_report(outcomes, count)
    else:
        count = args.windows or 2000
        print(f"Es/N0 {args.esn0:+.1f} dB, rms {args.rms:.0f}, {args.carriers} carriers, seed {args.seed}")
        make = lane_study.carrier_set if args.carriers == "study" else outer_carriers
        tasks = [(carrier, args.esn0, args.rms, args.threshold, False) for carrier in make(rng, count)]
        outcomes = run(tasks, jobs)
        signal_report(outcomes, args.failures)
    if args.save:
        with open(args.save, "w") as handle:
            json.dump(outcomes, handle)
    print(f"  run time {time.time() - started:.0f} s on {jobs} processes")


if __name__ == "__main__":
    main()
