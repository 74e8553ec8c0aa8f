"""VL-SNR header format and test windows for Dacnis-ACQ."""

import numpy as np

HEADER_LENGTH = 900
KNOWN_LENGTH = 68
CHIPS = 64
CHIP_LENGTH = 13
WINDOW_LENGTH = 1024
MAX_START = 63
SCRAMBLER_SEED = 0x4A95


def scrambling():
    """Scrambling sequence p(k) as +1/-1, k = 0 to 899."""
    state = SCRAMBLER_SEED
    values = []
    for _ in range(HEADER_LENGTH):
        bit = state & 1
        values.append(1 - 2 * bit)
        feedback = (state ^ (state >> 1)) & 1
        state = (feedback << 14) | (state >> 1)
    return values


SCRAMBLING = scrambling()


def parity(value):
    return bin(value).count("1") & 1


def chips(modcod):
    """Codeword chips w(c) for a 7-bit MODCOD {index, polarity}."""
    index = (modcod >> 1) & 63
    polarity = modcod & 1
    return [1 - 2 * (polarity ^ parity(index & c)) for c in range(CHIPS)]


def chip_of(k):
    """Chip that covers header symbol k, or None for the known part."""
    if k < KNOWN_LENGTH:
        return None
    return (k - KNOWN_LENGTH) // CHIP_LENGTH


def reference(k):
    """Descrambled reference r(k) = p(k) * j^(k mod 2) as an (I, Q) pair."""
    sign = SCRAMBLING[k]
    if k % 2 == 0:
        return (sign, 0)
    return (0, sign)


def header_symbols(modcod):
    """Header symbols s(k) = c(k) * r(k) as (I, Q) pairs."""
    codeword = chips(modcod)
    symbols = []
    for k in range(HEADER_LENGTH):
        chip = chip_of(k)
        value = 1 if chip is None else codeword[chip]
        ref_i, ref_q = reference(k)
        symbols.append((value * ref_i, value * ref_q))
    return symbols


def quantise(samples):
    """Round to 8-bit I and Q with saturation."""
    rails_i = np.clip(np.floor(samples.real + 0.5), -128, 127).astype(int)
    rails_q = np.clip(np.floor(samples.imag + 0.5), -128, 127).astype(int)
    return [(int(i), int(q)) for i, q in zip(rails_i, rails_q)]


def noise(rng, variance):
    scale = np.sqrt(variance / 2.0)
    return scale * (rng.standard_normal(WINDOW_LENGTH) + 1j * rng.standard_normal(WINDOW_LENGTH))


def make_window(t0, freq_cps, phase_cycles, esn0_db, modcod, seed, rms=32.0):
    """One 1,024-symbol window with the header at position t0.

    The carrier runs at freq_cps cycles per symbol with phase_cycles at the
    first header symbol. rms is the RMS magnitude of signal plus noise before
    quantisation, so Es = rms^2 * snr / (1 + snr). Symbols outside the header
    are random pi/2-BPSK data at the same power.
    """
    if not 0 <= t0 <= MAX_START:
        raise ValueError("t0 out of range")
    rng = np.random.default_rng(seed)
    snr = 10.0 ** (esn0_db / 10.0)
    signal_power = rms * rms * snr / (1.0 + snr)
    noise_power = rms * rms / (1.0 + snr)

    positions = np.arange(WINDOW_LENGTH)
    relative = positions - t0
    data = 1 - 2 * rng.integers(0, 2, WINDOW_LENGTH)
    symbols = data * (1j ** (relative % 2))
    for k, (sym_i, sym_q) in enumerate(header_symbols(modcod)):
        symbols[t0 + k] = complex(sym_i, sym_q)

    carrier = np.exp(2j * np.pi * (freq_cps * relative + phase_cycles))
    samples = np.sqrt(signal_power) * symbols * carrier
    samples = samples + noise(rng, noise_power)
    return quantise(samples)


def noise_window(seed, rms=32.0):
    """A window of complex Gaussian noise alone."""
    rng = np.random.default_rng(seed)
    return quantise(noise(rng, rms * rms))


def pack(symbol):
    """16-bit stream word: I in bits 15:8, Q in bits 7:0."""
    sym_i, sym_q = symbol
    return ((sym_i & 0xFF) << 8) | (sym_q & 0xFF)


def unpack(word):
    sym_i = (word >> 8) & 0xFF
    sym_q = word & 0xFF
    return (sym_i - 256 if sym_i > 127 else sym_i, sym_q - 256 if sym_q > 127 else sym_q)
