"""Bit-exact model of the acq_lane partition, from the specification's arithmetic."""

import math

import numpy as np

import header

HYPOTHESES = 8
OFFSETS = 64
SEGMENTS = 69
FIRST_SEGMENT_INDEX = 3
COARSE_SEARCH = [64 * step for step in range(-20, 21)]
FINE_SEARCH = [16 * step for step in range(-5, 6)]
CORDIC_STAGES = 14
MER_MAX = 32767
MER_MIN = -32768
BIN = 2560
STORED_BITS = 12


def table_value(amplitude):
    return int(math.copysign(math.floor(abs(amplitude) + 0.5), amplitude))


COS_TABLE = np.array([table_value(127 * math.cos(2 * math.pi * a / 256)) for a in range(256)], dtype=np.int64)
SIN_TABLE = np.array([table_value(127 * math.sin(2 * math.pi * a / 256)) for a in range(256)], dtype=np.int64)
CORDIC_ANGLES = [math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5) for i in range(CORDIC_STAGES)]

SCRAMBLING = np.array(header.SCRAMBLING, dtype=np.int64)
ODD = np.arange(header.HEADER_LENGTH) % 2 == 1


def hypothesis_frequency(hyp):
    return (2 * hyp - 7) * 1280


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rotate(rail_i, rail_q, phase):
    """The lane rotator on arrays: phase in 2^-16 cycle, outputs rounded to integers."""
    phase = np.asarray(phase, dtype=np.int64) & 0xFFFF
    index = ((phase >> 8) + ((phase >> 7) & 1)) & 0xFF
    cosine = COS_TABLE[index]
    sine = SIN_TABLE[index]
    rail_i = np.asarray(rail_i, dtype=np.int64)
    rail_q = np.asarray(rail_q, dtype=np.int64)
    out_i = (rail_i * cosine - rail_q * sine + 64) >> 7
    out_q = (rail_i * sine + rail_q * cosine + 64) >> 7
    return out_i, out_q


def derotate_reference(z_i, z_q):
    """u = z * conj(r(n)) for n = 0 to 899 along the last axis."""
    u_i = np.where(ODD, z_q, z_i) * SCRAMBLING
    u_q = np.where(ODD, -z_i, z_q) * SCRAMBLING
    return u_i, u_q


def window_arrays(window):
    rails = np.array(window, dtype=np.int64)
    return rails[:, 0], rails[:, 1]


# Sweep

def sweep(rails_i, rails_q):
    """Scores of all 512 candidates, indexed h * 64 + o."""
    positions = np.arange(header.WINDOW_LENGTH, dtype=np.int64)
    gather = np.arange(OFFSETS)[:, None] + np.arange(header.HEADER_LENGTH)[None, :]
    scores = np.zeros(HYPOTHESES * OFFSETS, dtype=np.int64)
    for hyp in range(HYPOTHESES):
        phase = -(hypothesis_frequency(hyp) * positions)
        z_i, z_q = rotate(rails_i, rails_q, phase)
        u_i, u_q = derotate_reference(z_i[gather], z_q[gather])
        used_i = u_i[:, FIRST_SEGMENT_INDEX:].reshape(OFFSETS, SEGMENTS, header.CHIP_LENGTH)
        used_q = u_q[:, FIRST_SEGMENT_INDEX:].reshape(OFFSETS, SEGMENTS, header.CHIP_LENGTH)
        coherent_i = used_i.sum(axis=2)
        coherent_q = used_q.sum(axis=2)
        energy = coherent_i * coherent_i + coherent_q * coherent_q
        scores[hyp * OFFSETS:(hyp + 1) * OFFSETS] = energy.sum(axis=1)
    return [int(score) for score in scores]


# Peak picking, lock and interpolation

def pick_peak(scores):
    best = 0
    best_address = 0
    second = 0
    total = 0
    for address, score in enumerate(scores):
        total += score
        if score > best:
            second = best
            best = score
            best_address = address
        elif score > second:
            second = score
    return best, best_address, second, total & ((1 << 40) - 1)


def parabola_step(below, centre, above, scale):
    """sign(above - below) * floor(scale * |above - below| / (2 centre - below - above)), 0 when flat."""
    curvature = 2 * centre - below - above
    if curvature == 0:
        return 0
    difference = above - below
    magnitude = (scale * abs(difference)) // curvature
    return magnitude if difference > 0 else -magnitude if difference < 0 else 0


# search="release-1.0" is the released estimator, "release-1.1" the paired first stage, edge delta and refinement
SEARCHES = ("release-1.1", "release-1.0")


def check_search(search):
    if search not in SEARCHES:
        raise ValueError(f"search must be one of {', '.join(SEARCHES)}")


EDGE_MINIMUM = 32


def interpolate(scores, best_address, search="release-1.1"):
    check_search(search)
    hyp = best_address // OFFSETS
    offset = best_address % OFFSETS
    outer = hyp in (0, HYPOTHESES - 1)
    if search == "release-1.0" and outer:
        return 0

    # The missing neighbour beyond hypothesis 0 or 7 is the mean score, and
    # an outer delta counts only inward and from EDGE_MINIMUM on.
    floor = (sum(scores) & ((1 << 39) - 1)) >> 9
    below = scores[(hyp - 1) * OFFSETS + offset] if hyp > 0 else floor
    above = scores[(hyp + 1) * OFFSETS + offset] if hyp < HYPOTHESES - 1 else floor
    delta = parabola_step(below, scores[best_address], above, 128)
    if outer:
        inward = delta if hyp == 0 else -delta
        if inward < EDGE_MINIMUM:
            return 0
    return delta


# Estimation

def pilots(rails_i, rails_q, offset, frequency):
    """u(k) = z * conj(r(k)) over the header, rotated by -(frequency * k)."""
    k = np.arange(header.HEADER_LENGTH, dtype=np.int64)
    z_i, z_q = rotate(rails_i[offset + k], rails_q[offset + k], -(frequency * k))
    return derotate_reference(z_i, z_q)


def chip_sums(rails_i, rails_q, offset, coarse_freq):
    u_i, u_q = pilots(rails_i, rails_q, offset, coarse_freq)
    chip_i = u_i[header.KNOWN_LENGTH:].reshape(header.CHIPS, header.CHIP_LENGTH).sum(axis=1)
    chip_q = u_q[header.KNOWN_LENGTH:].reshape(header.CHIPS, header.CHIP_LENGTH).sum(axis=1)
    return [(int(i), int(q)) for i, q in zip(chip_i, chip_q)]


def radix4_stage(values, digit):
    """One radix-4 stage over base-4 digit `digit` of the index, in place, each output halved."""
    weight = 4 ** digit
    result = list(values)
    for index in range(64):
        if (index // weight) % 4 != 0:
            continue
        inputs = [values[index + b * weight] for b in range(4)]
        for a in range(4):
            sum_i = 0
            sum_q = 0
            for b in range(4):
                sign = -1 if header.parity(a & b) else 1
                sum_i += sign * inputs[b][0]
                sum_q += sign * inputs[b][1]
            result[index + a * weight] = (sum_i >> 1, sum_q >> 1)
    return result


def stage_c_order():
    """Indices in the order stage C produces them: groups by (c1, c0), then a."""
    return [16 * a + group for group in range(16) for a in range(4)]


STAGE_C_ORDER = stage_c_order()


def magnitude(value):
    big = max(abs(value[0]), abs(value[1]))
    small = min(abs(value[0]), abs(value[1]))
    return big + (small >> 2) + (small >> 3)


def stored_level(level):
    """Bits 14:3 of a stage C magnitude. A magnitude stays below 20,200, so nothing is cut."""
    if level >> 3 >= 1 << STORED_BITS:
        raise ValueError(f"stage C magnitude {level} does not fit the store")
    return level >> 3


def transform_search(chips_iq, frequencies):
    """Best stage C output over the given frequencies, strictly greater wins.

    levels holds every magnitude, by frequency step and Walsh index.
    """
    chip_i = np.array([c[0] for c in chips_iq], dtype=np.int64)
    chip_q = np.array([c[1] for c in chips_iq], dtype=np.int64)
    reference_points = 13 * np.arange(header.CHIPS, dtype=np.int64) + 40
    best_magnitude = -1
    best_step = 0
    best_index = 0
    stage_a = stage_b = None
    levels = []
    for step, frequency in enumerate(frequencies):
        rot_i, rot_q = rotate(chip_i, chip_q, -(frequency * reference_points))
        values = [(int(i), int(q)) for i, q in zip(rot_i, rot_q)]
        stage_a = radix4_stage(values, 0)
        stage_b = radix4_stage(stage_a, 1)
        stage_c = radix4_stage(stage_b, 2)
        levels.append([magnitude(value) for value in stage_c])
        for index in STAGE_C_ORDER:
            if levels[step][index] > best_magnitude:
                best_magnitude = levels[step][index]
                best_step = step
                best_index = index
    return {"frequency": frequencies[best_step], "step": best_step, "index": best_index, "levels": levels,
            "stage_a": stage_a, "stage_b": stage_b}


def paired_midpoint(frequencies, levels):
    """F1, the midpoint of the step pair with the largest v(s-1, i)^2 + v(s, i)^2."""
    best_figure = -1
    best_step = 1
    for step in range(1, len(frequencies)):
        for index in STAGE_C_ORDER:
            figure = stored_level(levels[step - 1][index]) ** 2 + stored_level(levels[step][index]) ** 2
            if figure > best_figure:
                best_figure = figure
                best_step = step
    return (frequencies[best_step - 1] + frequencies[best_step]) // 2


def refinement(search_result):
    """Correction c from the winner's stored magnitudes at the fine steps either side."""
    step = search_result["step"]
    if step == 0 or step == len(search_result["levels"]) - 1:
        return 0
    column = [stored_level(levels[search_result["index"]]) for levels in search_result["levels"]]
    return parabola_step(column[step - 1], column[step], column[step + 1], 8)


def log_figure(value):
    """L(x) = 16 * msb(x) + the four bits below the MSB."""
    if value <= 0:
        return 0
    msb = value.bit_length() - 1
    if msb >= 4:
        fraction = (value >> (msb - 4)) & 15
    else:
        fraction = (value << (4 - msb)) & 15
    return 16 * msb + fraction


def cordic_phase(sum_i, sum_q):
    if sum_i < 0:
        x, y, angle = -sum_i, -sum_q, 32768
    else:
        x, y, angle = sum_i, sum_q, 0
    for i in range(CORDIC_STAGES):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            angle += CORDIC_ANGLES[i]
        else:
            x, y = x - (y >> i), y + (x >> i)
            angle -= CORDIC_ANGLES[i]
    return angle & 0xFFFF


def polarity_phase_and_mer(rails_i, rails_q, offset, frequency, index):
    u_i, u_q = pilots(rails_i, rails_q, offset, frequency)
    known_i = int(u_i[:header.KNOWN_LENGTH].sum())
    known_q = int(u_q[:header.KNOWN_LENGTH].sum())
    walsh = np.array([-1 if header.parity(index & chip) else 1 for chip in range(header.CHIPS)], dtype=np.int64)
    signs = np.repeat(walsh, header.CHIP_LENGTH)
    code_i = int((u_i[header.KNOWN_LENGTH:] * signs).sum())
    code_q = int((u_q[header.KNOWN_LENGTH:] * signs).sum())
    power = int((u_i * u_i + u_q * u_q).sum())
    polarity = 1 if code_i * known_i + code_q * known_q < 0 else 0
    sign = -1 if polarity else 1
    sum_i = known_i + sign * code_i
    sum_q = known_q + sign * code_q
    numerator = sum_i * sum_i + sum_q * sum_q
    denominator = header.HEADER_LENGTH * power - numerator
    if denominator <= 0:
        mer = MER_MAX
    elif numerator == 0:
        mer = MER_MIN
    else:
        mer = 3 * (log_figure(numerator) - log_figure(denominator))
    return {"polarity": polarity, "known_sum": (known_i, known_q), "code_sum": (code_i, code_q),
            "power": power, "phase": cordic_phase(sum_i, sum_q), "mer": mer}


def estimate(rails_i, rails_q, offset, coarse_freq, search="release-1.1"):
    check_search(search)
    chips_iq = chip_sums(rails_i, rails_q, offset, coarse_freq)
    first = transform_search(chips_iq, COARSE_SEARCH)
    if search == "release-1.0":
        centre = first["frequency"]
    else:
        centre = paired_midpoint(COARSE_SEARCH, first["levels"])
    second = transform_search(chips_iq, [centre + step for step in FINE_SEARCH])
    correction = 0 if search == "release-1.0" else refinement(second)

    frequency = coarse_freq + second["frequency"] + correction
    pilots_result = polarity_phase_and_mer(rails_i, rails_q, offset, frequency, second["index"])
    modcod = ((second["index"] & 63) << 1) | pilots_result["polarity"]
    return {"known_sum": pilots_result["known_sum"], "chip_sums": chips_iq, "modcod": modcod,
            "freq": frequency, "phase": pilots_result["phase"], "mer": pilots_result["mer"],
            "search_freq": (centre, second["frequency"]), "correction": correction,
            "stage_a": second["stage_a"], "stage_b": second["stage_b"]}


def pack_pair(value):
    return ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)


def process_window(window, threshold=28, est_enable=True, datapaths=16, search="release-1.1"):
    """Everything the lane computes for one granted window.

    threshold is the one in force (the context's when non-zero, else
    LOCK_THRESHOLD), in units of 1/16. The values of chip_sums and known_sum
    are None when no estimation ran. map_words is the score map after the
    window, with the estimator's working values where it wrote them.
    """
    if datapaths not in (8, 16):
        raise ValueError("DATAPATHS must be 8 or 16")
    rails_i, rails_q = window_arrays(window)
    scores = sweep(rails_i, rails_q)
    best, best_address, second, total = pick_peak(scores)
    lock = best * 8192 > threshold * total
    delta = interpolate(scores, best_address, search)
    best_hyp = best_address // OFFSETS
    best_offset = best_address % OFFSETS
    coarse_freq = hypothesis_frequency(best_hyp) + 10 * delta

    result = {"scores": scores, "best_score": best, "second_score": second,
              "best_offset": best_offset, "best_hyp": best_hyp, "map_sum": total,
              "lock": bool(lock), "delta": delta, "coarse_freq": coarse_freq,
              "est_done": False, "chip_sums": None, "known_sum": None,
              "modcod": 0, "freq": 0, "phase": 0, "mer": 0, "search_freq": None, "correction": 0}
    map_words = list(scores)

    if lock and est_enable:
        estimate_result = estimate(rails_i, rails_q, best_offset, coarse_freq, search)
        result.update({key: estimate_result[key] for key in
                       ("chip_sums", "known_sum", "modcod", "freq", "phase", "mer", "search_freq",
                        "correction")})
        result["est_done"] = True
        for chip, value in enumerate(estimate_result["chip_sums"]):
            map_words[chip] = pack_pair(value)
        for index in range(64):
            map_words[128 + index] = pack_pair(estimate_result["stage_a"][index])
            map_words[192 + index] = pack_pair(estimate_result["stage_b"][index])

    result["map_words"] = map_words
    return result


def report_beats(result, tag, stamp):
    """The six 32-bit beats of the report record."""
    stamp &= (1 << 48) - 1
    beat0 = ((tag & 0x7F) << 25) | (int(result["lock"]) << 24) | ((result["modcod"] & 0x7F) << 17)
    beat0 |= ((result["best_offset"] & 63) << 11) | ((result["best_hyp"] & 7) << 8)
    beat0 |= int(result["est_done"]) << 7
    beat1 = stamp & 0xFFFFFFFF
    beat2 = ((result["mer"] & 0xFFFF) << 16) | (stamp >> 32)
    beat3 = ((result["freq"] & 0xFFFF) << 16) | (result["phase"] & 0xFFFF)
    beat4 = result["best_score"] & 0xFFFFFFFF
    beat5 = result["second_score"] & 0xFFFFFFFF
    return [beat0, beat1, beat2, beat3, beat4, beat5]
