#!/usr/bin/env python3
"""Acquisition and estimation accuracy of the lane model against the true carrier.

Usage: python3 model/lane_study.py [--windows 400] [--noise 300] [--seed 1]
"""

import argparse
import math

import numpy as np

import header
import lane_model

UNITS = 65536
INNER_LOW = lane_model.hypothesis_frequency(1) - lane_model.BIN // 2
INNER_HIGH = lane_model.hypothesis_frequency(lane_model.HYPOTHESES - 2) + lane_model.BIN // 2
OUTER_LIMIT = lane_model.hypothesis_frequency(lane_model.HYPOTHESES - 1) + lane_model.BIN // 2
BIN_FRACTIONS = (0.0, 0.25, 0.5, -0.25)


def wrap(value, period=UNITS):
    return (value + period / 2) % period - period / 2


def carrier_set(rng, count):
    """Offsets over the range that the interpolation serves (hypotheses 1 to 6).

    One in two sits exactly at a bin centre, a quarter bin or a half bin from
    one, the rest are uniform over the range.
    """
    carriers = []
    for number in range(count):
        if number % 2 == 0:
            hyp = int(rng.integers(1, lane_model.HYPOTHESES - 1))
            fraction = BIN_FRACTIONS[(number // 2) % len(BIN_FRACTIONS)]
            units = lane_model.hypothesis_frequency(hyp) + fraction * lane_model.BIN
        else:
            units = float(rng.uniform(INNER_LOW, INNER_HIGH))
        carriers.append({"t0": int(rng.integers(0, header.MAX_START + 1)),
                         "freq_units": units,
                         "phase": float(rng.uniform(0.0, 1.0)),
                         "modcod": int(rng.integers(0, 128)),
                         "seed": int(rng.integers(0, 2 ** 31))})
    return carriers


def run_signal(esn0_db, carriers):
    outcomes = []
    for carrier in carriers:
        window = header.make_window(carrier["t0"], carrier["freq_units"] / UNITS, carrier["phase"],
                                    esn0_db, carrier["modcod"], carrier["seed"])
        result = lane_model.process_window(window)
        outcome = {"lock": result["lock"], "timing": result["best_offset"] == carrier["t0"]}
        if result["est_done"]:
            residual = carrier["freq_units"] - result["freq"]
            truth = carrier["phase"] * UNITS
            outcome.update({
                "modcod": result["modcod"] == carrier["modcod"],
                "index": result["modcod"] >> 1 == carrier["modcod"] >> 1,
                "coarse_error": result["coarse_freq"] - carrier["freq_units"],
                "freq_error": result["freq"] - carrier["freq_units"],
                "phase_error": wrap(result["phase"] - truth),
                "phase_error_centre": wrap(result["phase"] - truth - residual * 449.5),
                "mer_error": result["mer"] / 16.0 - esn0_db})
        outcomes.append(outcome)
    return outcomes


def percentile(values, fraction):
    return float(np.percentile(np.abs(values), 100 * fraction)) if values else float("nan")


def rms(values):
    return math.sqrt(float(np.mean(np.square(values)))) if values else float("nan")


def summary(esn0_db, outcomes):
    total = len(outcomes)
    locked = [o for o in outcomes if o["lock"]]
    right = [o for o in locked if o["timing"]]
    estimated = [o for o in locked if "modcod" in o]
    good = [o for o in estimated if o["modcod"]]
    wrong = len(estimated) - len(good)
    polarity = sum(1 for o in estimated if o["index"] and not o["modcod"])
    print(f"Es/N0 {esn0_db:+.1f} dB, {total} windows")
    print(f"  lock rate                 {len(locked) / total:.4f} ({len(locked)}/{total})")
    print(f"  locked at the true offset {len(right) / max(len(locked), 1):.4f} of locks")
    print(f"  MODCOD error rate         {wrong / max(len(estimated), 1):.4f} ({wrong}/{len(estimated)},"
          f" {polarity} polarity only)")
    for key, label, unit in (("coarse_error", "coarse frequency error", "2^-16 cyc/sym"),
                             ("freq_error", "fine frequency error", "2^-16 cyc/sym"),
                             ("phase_error", "phase error at k = 0", "2^-16 cycle"),
                             ("phase_error_centre", "phase error at centre", "2^-16 cycle"),
                             ("mer_error", "MER error", "dB")):
        values = [o[key] for o in good]
        if not values:
            continue
        print(f"  {label:25s} mean {np.mean(values):+9.2f}  rms {rms(values):9.2f}"
              f"  99% {percentile(values, 0.99):9.2f}  max {max(abs(v) for v in values):9.2f}  ({unit})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--windows", type=int, default=400)
    parser.add_argument("--noise", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    carriers = carrier_set(rng, args.windows)
    summary(-10.0, run_signal(-10.0, carriers))

    for esn0_db in (-8.0, -5.0, 0.0, 5.0):
        summary(esn0_db, run_signal(esn0_db, carrier_set(rng, max(args.windows // 4, 1))))

    false_locks = 0
    for number in range(args.noise):
        result = lane_model.process_window(header.noise_window(int(rng.integers(0, 2 ** 31))))
        false_locks += int(result["lock"])
    print(f"Noise alone, {args.noise} windows")
    print(f"  false lock rate           {false_locks / args.noise:.4f} ({false_locks}/{args.noise})")

    edge = []
    for number in range(max(args.windows // 8, 1)):
        units = float(rng.uniform(INNER_HIGH, OUTER_LIMIT)) * (1 if number % 2 else -1)
        edge.append({"t0": int(rng.integers(0, 64)), "freq_units": float(units), "phase": float(rng.uniform()),
                     "modcod": int(rng.integers(0, 128)), "seed": int(rng.integers(0, 2 ** 31))})
    print("Outer bins, beyond hypotheses 1 to 6 (no interpolation there)")
    summary(-10.0, run_signal(-10.0, edge))


if __name__ == "__main__":
    main()
