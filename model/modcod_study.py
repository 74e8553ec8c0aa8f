#!/usr/bin/env python3
"""MODCOD error rate at Es/N0 -10 dB for the specified estimator and for changed searches.

Usage: python3 model/modcod_study.py [--windows 10000] [--seed 7] [--jobs 6] [--attempts a,b] [--failures]
       python3 model/modcod_study.py --bounds
"""

import argparse
import math
import multiprocessing
import time

import numpy as np

import header
import lane_model
import lane_study

UNITS = 65536
ESN0_DB = -10.0
RMS = 32.0
# A search step in lane_est is 328 cycles, and 20,023 is the lane bench's
# estimation figure for the present 52 steps.
STEP_CYCLES = 328
PRESENT_CYCLES = 20023
BUDGET_CYCLES = 22000
QUARTER_TURN = 1264
HALF_TURN = 2520
ORDER = np.array(lane_model.STAGE_C_ORDER)
REFERENCE_POINTS = 13 * np.arange(header.CHIPS, dtype=np.int64) + 40
WALSH = np.array([[1 - 2 * header.parity(a & b) for b in range(4)] for a in range(4)], dtype=np.int64)
KNOWN = np.arange(header.KNOWN_LENGTH)


def grid(spacing, low, high):
    return [spacing * step for step in range(low, high + 1)]


# Transform at many frequencies, with the lane's rounding

def transform(chip_i, chip_q, frequencies):
    rot_i, rot_q = lane_model.rotate(chip_i[None, :], chip_q[None, :],
                                     -(frequencies[:, None] * REFERENCE_POINTS[None, :]))
    values = np.stack([rot_i, rot_q], axis=-1).reshape(len(frequencies), 4, 4, 4, 2)

    # stages A, B and C over c0, c1 and c2
    for axis in (3, 2, 1):
        moved = np.moveaxis(values, axis, 0)
        values = np.moveaxis(np.tensordot(WALSH, moved, axes=1), 0, axis) >> 1
    return values.reshape(len(frequencies), 64, 2)


def levels(values):
    big = np.maximum(np.abs(values[..., 0]), np.abs(values[..., 1]))
    small = np.minimum(np.abs(values[..., 0]), np.abs(values[..., 1]))
    return big + (small >> 2) + (small >> 3)


def winner(frequencies, figures):
    """First largest figure in the lane's order: frequency, then stage C's output order."""
    ordered = figures[:, ORDER].reshape(-1)
    best = int(np.argmax(ordered))
    return int(frequencies[best // 64]), int(ORDER[best % 64]), int(ordered[best])


def search(chip_i, chip_q, frequencies):
    frequencies = np.asarray(frequencies, dtype=np.int64)
    magnitudes = levels(transform(chip_i, chip_q, frequencies))
    frequency, index, level = winner(frequencies, magnitudes)
    return {"frequency": frequency, "index": index, "level": level,
            "frequencies": frequencies, "magnitudes": magnitudes}


def edge_interpolate(scores, best_address):
    """The lane's interpolation, with the missing neighbour of hypothesis 0 or 7 taken as zero."""
    hyp = best_address // lane_model.OFFSETS
    centre = scores[best_address]
    below = scores[best_address - lane_model.OFFSETS] if hyp > 0 else 0
    above = scores[best_address + lane_model.OFFSETS] if hyp < lane_model.HYPOTHESES - 1 else 0
    curvature = 2 * centre - below - above
    if curvature == 0:
        return 0
    difference = above - below
    magnitude = (128 * abs(difference)) // curvature
    return magnitude if difference > 0 else -magnitude if difference < 0 else 0



def mean_edge_interpolate(scores, best_address):
    """Release 1.1's interpolation: the missing neighbour is the mean score, and an outer delta counts
    only inward and from 32 on. The zero neighbour above pulls carriers beyond the outer centres inward."""
    hyp = best_address // lane_model.OFFSETS
    mean = sum(scores) >> 9
    below = scores[best_address - lane_model.OFFSETS] if hyp > 0 else mean
    above = scores[best_address + lane_model.OFFSETS] if hyp < lane_model.HYPOTHESES - 1 else mean
    curvature = 2 * scores[best_address] - below - above
    if curvature == 0:
        return 0
    difference = above - below
    magnitude = (128 * abs(difference)) // curvature
    delta = magnitude if difference > 0 else -magnitude if difference < 0 else 0
    if hyp == 0 and delta < 32 or hyp == lane_model.HYPOTHESES - 1 and delta > -32:
        return 0
    return delta


# Estimator with the changes under study

def stored(magnitudes, bits, shift=None):
    """Magnitudes as the store holds them: shifted right, then saturated to the given width."""
    shift = 12 - bits if shift is None else shift
    return np.minimum(magnitudes >> shift, (1 << bits) - 1)


def estimate(rails_i, rails_q, offset, coarse_freq, first_grid=lane_model.COARSE_SEARCH,
             fine_grid=lane_model.FINE_SEARCH, paired=None, stored_bits=None, stored_shift=None, partner=False,
             refine=False, refine_bits=None, half_turn=False, first_truth=None, pilot_truth=None, pilot_offset=0):
    """Chip sums, two-stage search and pilot pass, as the lane does them unless an option is set.

    paired ("energy" or "magnitude") adds each index's figure at one
    first-stage frequency to its figure at the next, and F1 is the midpoint of
    the best pair. stored_bits keeps bits 11:3 (for 9) of the magnitude,
    saturated, as a 64-entry store would. stored_shift sets the store's
    lowest bit instead of 12 - stored_bits, so 12 bits at shift 3 hold bits
    14:3, which never saturate. partner tries the winner's frequency
    a quarter turn a chip (1,264 units) nearer the coarse frequency and keeps
    the larger magnitude. half_turn compares the known-part sums at the winner
    and half a turn a chip (2,520 units) away, on the other side of the coarse
    frequency, when the winner lies 1,000 units or more from it, and moves to
    the larger with bit 0 of the Walsh index flipped. refine moves the pilot-pass frequency to the
    vertex of a parabola through the winning index's magnitudes at the fine
    steps either side. With refine_bits set, those three are taken as a store
    of that width would hold them, at stored_shift when that is set.
    pilot_offset moves a true pilot-pass frequency by that many units, to
    check the polarity risk where errors are common.

    extra counts the cycles outside the search steps, estimated from the
    lane's present sequence: 2 for the squarers of a paired first stage, 8
    for the four-bit division of refine, and for half_turn two passes over the
    68 known symbols (78 cycles each with the read and rotator latency) and
    four 15-bit products on the shift-add accumulator (45 cycles each).
    """
    chip_sums = np.array(lane_model.chip_sums(rails_i, rails_q, offset, coarse_freq), dtype=np.int64)
    chip_i, chip_q = chip_sums[:, 0], chip_sums[:, 1]
    first = search(chip_i, chip_q, first_grid)
    centre = first["frequency"]
    if paired:
        figures = first["magnitudes"]
        if stored_bits:
            figures = stored(figures, stored_bits, stored_shift)
        if paired == "energy":
            figures = figures * figures
        midpoints = (first["frequencies"][:-1] + first["frequencies"][1:]) // 2
        centre = winner(midpoints, figures[:-1] + figures[1:])[0]
    if first_truth is not None:
        residual = first_truth - coarse_freq
        centre = int(first["frequencies"][np.argmin(np.abs(first["frequencies"] - residual))])
    steps = len(first_grid) + len(fine_grid)
    extra = (2 if paired else 0) + (8 if refine else 0) + (2 * 78 + 4 * 45 if half_turn else 0)

    second = search(chip_i, chip_q, [centre + step for step in fine_grid])
    best = second
    if partner:
        turn = -QUARTER_TURN if second["frequency"] > 0 else QUARTER_TURN
        other = search(chip_i, chip_q, [second["frequency"] + turn])
        if other["level"] > second["level"]:
            best = other
        steps += 1

    search_frequency = best["frequency"]
    index = best["index"]
    if half_turn and abs(search_frequency) >= 1000:
        other = search_frequency - (HALF_TURN if search_frequency > 0 else -HALF_TURN)
        sums = []
        for candidate in (search_frequency, other):
            u_i, u_q = lane_model.pilots(rails_i, rails_q, offset, coarse_freq + candidate)
            sums.append(int(u_i[:header.KNOWN_LENGTH].sum()) ** 2 + int(u_q[:header.KNOWN_LENGTH].sum()) ** 2)
        if sums[1] > sums[0]:
            search_frequency = other
            index ^= 1

    correction = 0
    if refine and best is second:
        column = second["magnitudes"][:, second["index"]].astype(np.int64)
        if refine_bits:
            column = stored(column, refine_bits, stored_shift)
        position = int(np.flatnonzero(second["frequencies"] == second["frequency"])[0])
        if 0 < position < len(column) - 1:
            below, middle, above = column[position - 1], column[position], column[position + 1]
            curvature = 2 * middle - below - above
            if curvature > 0:
                magnitude = min((8 * abs(above - below)) // curvature, 8)
                correction = int(magnitude if above > below else -magnitude)
    frequency = coarse_freq + search_frequency + correction
    pilot_frequency = frequency if pilot_truth is None else int(round(pilot_truth + pilot_offset))
    pilots = lane_model.polarity_phase_and_mer(rails_i, rails_q, offset, pilot_frequency, index)
    return {"modcod": ((index & 63) << 1) | pilots["polarity"], "freq": frequency, "first": centre,
            "steps": steps, "extra": extra, "code_sum": pilots["code_sum"], "pilot_freq": pilot_frequency}


ATTEMPTS = {
    "present": {},
    "oracle_first": {"first_truth": True},
    "oracle_pilot": {"first_truth": True, "pilot_truth": True},
    "oracle_pilot_15": {"first_truth": True, "pilot_truth": True, "pilot_offset": 15},
    "wide_fine": {"fine_grid": grid(16, -8, 8)},
    "dense_first": {"first_grid": grid(48, -26, 26)},
    "dense_short": {"first_grid": grid(48, -25, 25), "fine_grid": grid(16, -3, 3)},
    "partner": {"partner": True},
    "paired_magnitude": {"paired": "magnitude", "stored_bits": 9},
    "paired_energy_16bit": {"paired": "energy"},
    "paired_energy": {"paired": "energy", "stored_bits": 9},
    "refined": {"paired": "energy", "stored_bits": 9, "refine": True},
    "refined_partner": {"paired": "energy", "stored_bits": 9, "refine": True, "partner": True},
    "refined_half_turn": {"paired": "energy", "stored_bits": 9, "refine": True, "half_turn": True},
    "refined_9bit": {"paired": "energy", "stored_bits": 9, "refine": True, "refine_bits": 9},
    "refined_12bit": {"paired": "energy", "stored_bits": 12, "stored_shift": 3, "refine": True, "refine_bits": 12},
    "refined_partner_half_turn": {"paired": "energy", "stored_bits": 9, "refine": True, "partner": True,
                                  "half_turn": True},
}
for name in list(ATTEMPTS):
    ATTEMPTS[name + "_edge"] = dict(ATTEMPTS[name], edge=True)
ATTEMPTS["refined_12bit_mean_edge"] = dict(ATTEMPTS["refined_12bit"], edge="mean")


# Windows

def polarity_risk(carrier, result):
    """Probability of a polarity error given the code sum, over the noise of the known part.

    The known-part sum is the noiseless sum at the pilot-pass frequency plus
    complex Gaussian noise, independent of the code sum, so the error
    probability follows from the code sum alone. Summed over windows it
    estimates the polarity errors with far less spread than a count.
    """
    snr = 10.0 ** (ESN0_DB / 10.0)
    gain = 127.0 / 128.0
    amplitude = gain * RMS * math.sqrt(snr / (1.0 + snr))
    variance = header.KNOWN_LENGTH * (gain * gain * RMS * RMS / (1.0 + snr) + 2.0 / 12.0)
    residual = (carrier["freq_units"] - result["pilot_freq"]) / UNITS
    known = amplitude * np.exp(2j * np.pi * (residual * KNOWN + carrier["phase"])).sum()
    code = complex(*result["code_sum"])
    sign = 1 - 2 * (carrier["modcod"] & 1)
    margin = sign * (code * known.conjugate()).real / (abs(code) * math.sqrt(variance / 2.0))
    return 0.5 * math.erfc(margin / math.sqrt(2.0))


def run_window(task):
    carrier, names = task
    window = header.make_window(carrier["t0"], carrier["freq_units"] / UNITS, carrier["phase"], ESN0_DB,
                                carrier["modcod"], carrier["seed"], RMS)
    rails_i, rails_q = lane_model.window_arrays(window)
    scores = lane_model.sweep(rails_i, rails_q)
    best, best_address, _, total = lane_model.pick_peak(scores)
    outcome = {"lock": best * 8192 > 28 * total, "carrier": carrier}
    if not outcome["lock"]:
        return outcome
    offset = best_address % lane_model.OFFSETS
    centre = lane_model.hypothesis_frequency(best_address // lane_model.OFFSETS)
    coarse = {False: centre + 10 * lane_model.interpolate(scores, best_address, search="release-1.0"),
              True: centre + 10 * edge_interpolate(scores, best_address),
              "mean": centre + 10 * mean_edge_interpolate(scores, best_address)}
    outcome.update({"timing": offset == carrier["t0"], "outer": best_address // lane_model.OFFSETS in (0, 7),
                    "coarse_errors": {key: value - carrier["freq_units"] for key, value in coarse.items()},
                    "results": {}})
    for name in names:
        options = dict(ATTEMPTS[name])
        coarse_freq = coarse[options.pop("edge", False)]
        for key in ("first_truth", "pilot_truth"):
            if options.get(key):
                options[key] = carrier["freq_units"]
        result = estimate(rails_i, rails_q, offset, coarse_freq, **options)
        result["coarse_error"] = coarse_freq - carrier["freq_units"]
        result["first_error"] = coarse_freq + result["first"] - carrier["freq_units"]
        result["freq_error"] = result["freq"] - carrier["freq_units"]
        result["index_right"] = result["modcod"] >> 1 == carrier["modcod"] >> 1
        result["risk"] = polarity_risk(carrier, result) if result["index_right"] else 0.0
        outcome["results"][name] = result
    return outcome


# Bounds

def q_function(value):
    return 0.5 * math.erfc(value / math.sqrt(2.0))


def bounds(seed):
    """Polarity error rates from the known part alone, for the record's derivation."""
    snr = 10.0 ** (ESN0_DB / 10.0)
    known_snr = header.KNOWN_LENGTH * snr
    code_snr = header.CHIPS * header.CHIP_LENGTH * snr
    lever = (header.KNOWN_LENGTH + header.HEADER_LENGTH - 1) / 2 - (header.KNOWN_LENGTH - 1) / 2
    print(f"Es/N0 {ESN0_DB:+.1f} dB: known-part SNR {known_snr:.1f}, codeword SNR {code_snr:.1f},"
          f" known to code centre {lever:.1f} symbols")
    print(f"  polarity with a perfect reference  {q_function(math.sqrt(2 * known_snr)):.3e}")

    rng = np.random.default_rng(seed)
    trials = 10_000_000
    known = math.sqrt(known_snr) + (rng.standard_normal(trials) + 1j * rng.standard_normal(trials)) / math.sqrt(2)
    code = math.sqrt(code_snr) + (rng.standard_normal(trials) + 1j * rng.standard_normal(trials)) / math.sqrt(2)
    wrong = int(np.count_nonzero((known * code.conjugate()).real < 0))
    print(f"  with the code sum's noise          {wrong / trials:.3e} ({wrong} of {trials:,} trials)")

    symbols = header.CHIPS * header.CHIP_LENGTH
    bound = math.sqrt(6.0 / (snr * symbols * (symbols * symbols - 1))) / (2 * math.pi) * UNITS
    print(f"  Cramer-Rao bound on the frequency over the codeword  {bound:.2f} units RMS")

    # fixed residual, then a Gaussian residual of the given RMS
    for residual in (8, 16):
        angle = 2 * math.pi * lever * residual / UNITS
        print(f"  residual {residual:2d} units ({math.degrees(angle):4.1f} degrees)"
              f"  {q_function(math.sqrt(2 * known_snr) * math.cos(angle)):.3e}")
    for spread in (3.3, 4.3, 6.7):
        sigma = 2 * math.pi * lever * spread / UNITS
        angles = np.linspace(-6 * sigma, 6 * sigma, 4001)
        weights = np.exp(-angles ** 2 / (2 * sigma * sigma))
        rates = 0.5 * np.array([math.erfc(math.sqrt(known_snr) * math.cos(a)) for a in angles])
        print(f"  Gaussian residual of {spread} units RMS  {float((weights * rates).sum() / weights.sum()):.3e}")


# Figures

def interval(errors, count, confidence=0.95):
    """Clopper-Pearson interval of a binomial proportion, by bisection on the binomial tails."""
    def log_term(p, j):
        return (math.lgamma(count + 1) - math.lgamma(j + 1) - math.lgamma(count - j + 1)
                + j * math.log(p) + (count - j) * math.log1p(-p))

    def at_most(p, last):
        return sum(math.exp(log_term(p, j)) for j in range(0, last + 1))

    def at_least(p):
        return 1.0 - at_most(p, errors - 1)

    def solve(rising, target):
        low, high = 1e-12, 1.0 - 1e-12
        for _ in range(80):
            middle = (low + high) / 2
            if rising(middle) < target:
                low = middle
            else:
                high = middle
        return (low + high) / 2

    alpha = 1.0 - confidence
    lower = 0.0 if errors == 0 else solve(at_least, alpha / 2)
    upper = 1.0 if errors == count else solve(lambda p: -at_most(p, errors), -alpha / 2)
    return lower, upper


def cycles(steps, extra):
    present_steps = len(lane_model.COARSE_SEARCH) + len(lane_model.FINE_SEARCH)
    return PRESENT_CYCLES + STEP_CYCLES * (steps - present_steps) + extra


def cause(result):
    """Where the first stage left the search, by the error of F1 against the carrier."""
    if abs(result["coarse_error"]) > 1260:
        return "coarse"
    distance = abs(result["first_error"])
    if distance <= 80:
        return "near"
    if distance <= 400:
        return "sidelobe"
    if 1000 <= distance <= 1500:
        return "quarter"
    return "other"


def report(names, outcomes, show_failures):
    total = len(outcomes)
    locked = [o for o in outcomes if o["lock"]]
    print(f"Es/N0 {ESN0_DB:+.1f} dB, {total} windows, {len(locked)} locked,"
          f" {sum(1 for o in locked if o['timing'])} at the true offset")
    for edge, label in ((False, "specified"), (True, "edge"), ("mean", "mean-score edge")):
        beyond = [o for o in locked if abs(o["coarse_errors"][edge]) > 1260]
        print(f"  coarse error over 1,260 units with the {label} interpolation: {len(beyond)} windows,"
              f" {sum(1 for o in beyond if o['outer'])} of them at hypothesis 0 or 7")
    print("  rates are over locked windows; expected adds the index errors to the summed polarity risk;"
          f" * marks more than {BUDGET_CYCLES:,} cycles")
    print(f"  {'attempt':24s} {'errors':>6s} {'rate':>8s} {'95% interval':>19s} {'index':>5s} {'polar':>5s}"
          f" {'expected':>8s} {'steps':>5s} {'cycles':>7s}  index errors by F1 (coarse/near/sidelobe/quarter/other)")
    for name in names:
        results = [(o, o["results"][name]) for o in locked]
        wrong = [(o, r) for o, r in results if r["modcod"] != o["carrier"]["modcod"]]
        index_errors = [(o, r) for o, r in wrong if not r["index_right"]]
        risk = sum(r["risk"] for _, r in results)
        expected = (len(index_errors) + risk) / len(locked)
        steps = max(r["steps"] for _, r in results)
        extra = max(r["extra"] for _, r in results)
        low, high = interval(len(wrong), len(locked))
        count = cycles(steps, extra)
        causes = [sum(1 for _, r in index_errors if cause(r) == label)
                  for label in ("coarse", "near", "sidelobe", "quarter", "other")]
        print(f"  {name:24s} {len(wrong):6d} {len(wrong) / len(locked):8.2e} [{low:8.2e}, {high:8.2e}]"
              f" {len(index_errors):5d} {len(wrong) - len(index_errors):5d} {expected:8.2e} {steps:5d}"
              f" {count:6d}{'*' if count > BUDGET_CYCLES else ' '}  {'/'.join(str(value) for value in causes)}")
        if show_failures:
            for o, r in wrong:
                truth = o["carrier"]["modcod"]
                pattern = (truth >> 1) ^ (r["modcod"] >> 1)
                print(f"    0x{truth:02X} read as 0x{r['modcod']:02X}, index xor {pattern:2d},"
                      f" carrier {o['carrier']['freq_units']:8.1f}, coarse error {r['coarse_error']:7.1f},"
                      f" F1 error {r['first_error']:7.1f}, final error {r['freq_error']:7.1f}")
    errors = {name: np.array([o["results"][name]["freq_error"] for o in locked
                              if o["results"][name]["modcod"] == o["carrier"]["modcod"]]) for name in names}
    print("  final frequency error of the decoded windows (units of 2^-16 cycle a symbol)")
    for name in names:
        values = errors[name]
        print(f"  {name:24s} rms {math.sqrt(float(np.mean(values ** 2))):6.2f}"
              f"  99% {float(np.percentile(np.abs(values), 99)):6.2f}  max {float(np.abs(values).max()):6.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--windows", type=int, default=10000)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--attempts", default=",".join(ATTEMPTS))
    parser.add_argument("--failures", action="store_true")
    parser.add_argument("--bounds", action="store_true")
    args = parser.parse_args()
    if args.bounds:
        bounds(args.seed)
        return
    names = args.attempts.split(",")
    for name in names:
        if name not in ATTEMPTS:
            parser.error(f"unknown attempt {name}")
    jobs = max(1, min(args.jobs, 6))

    started = time.time()
    carriers = lane_study.carrier_set(np.random.default_rng(args.seed), args.windows)
    with multiprocessing.Pool(jobs) as pool:
        outcomes = pool.map(run_window, [(carrier, names) for carrier in carriers], chunksize=32)
    report(names, outcomes, args.failures)
    print(f"  run time {time.time() - started:.0f} s on {jobs} processes")


if __name__ == "__main__":
    main()
