#!/usr/bin/env python3
# Writes tests/cases/top_*.hex and top_*.txt for tb/dacnis_acq_tb.sv:
#   python3 model/make_top_cases.py
"""Windows and command lists for the dacnis_acq testbench."""

import os
import sys

import numpy as np

import header
import lane_model
import top_model as tm
import top_program as tp
from top_model import Latency

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 model/make_top_cases.py"
RANDOM_PROFILES = 6
SWEEP_LOW = 57600
SWEEP_HIGH = 60000

# window catalogue
NOISE = [0, 1, 2, 3, 4, 5]
STRONG = 6
MINUS3 = 7
MINUS6 = 8
BORDER = 9
CLEAN = 10
BIG = 11
ZERO_DB = 12
PLUS6 = 13
HYP1 = 14
TWO_HEADERS = 15


def clean_window(t0, amplitude, modcod, seed):
    """Noise-free header at zero frequency and phase, data outside it.

    At an amplitude of 127 the sweep and the fine search land exactly on
    zero frequency, so every pilot is the same and the MER is the 32,767
    ceiling, which the statistics clamp to 2,047.
    """
    symbols = header.header_symbols(modcod)
    rng = np.random.default_rng(seed)
    window = []
    for position in range(header.WINDOW_LENGTH):
        k = position - t0
        if 0 <= k < header.HEADER_LENGTH:
            value = symbols[k]
        else:
            bit = 1 - 2 * int(rng.integers(0, 2))
            value = (bit, 0) if k % 2 == 0 else (0, bit)
        window.append((amplitude * value[0], amplitude * value[1]))
    return window


def two_header_window(t0, parts, seed):
    """Two headers at the same position, each as (amplitude, frequency in
    2^-16 cycles per symbol, phase in cycles, MODCOD), on the same data.

    With the stronger header 80 above the weaker one, the coarse search
    settles on the weaker header's frequency and the fine search ends on
    the stronger one.
    """
    rng = np.random.default_rng(seed)
    relative = np.arange(header.WINDOW_LENGTH) - t0
    data = 1 - 2 * rng.integers(0, 2, header.WINDOW_LENGTH)
    samples = np.zeros(header.WINDOW_LENGTH, dtype=complex)
    for amplitude, frequency, phase, modcod in parts:
        symbols = data * (1j ** (relative % 2)) + 0j
        for k, (sym_i, sym_q) in enumerate(header.header_symbols(modcod)):
            symbols[t0 + k] = complex(sym_i, sym_q)
        samples += amplitude * symbols * np.exp(2j * np.pi * (frequency / 65536.0 * relative + phase))
    return header.quantise(samples)


def catalogue():
    windows = [header.noise_window(seed) for seed in (1, 2, 3, 4, 6, 7)]
    windows.append(header.make_window(10, 0.01, 0.1, 3.0, 0x35, 11))
    windows.append(header.make_window(17, 0.0049, 0.3, -3.0, 0x2B, 12))
    windows.append(header.make_window(40, -0.0097, 0.55, -6.0, 0x12, 13))
    windows.append(header.make_window(17, 0.004, 0.3, -11.0, 0x2B, 102))
    windows.append(clean_window(9, 127, 0x46, 1))
    windows.append(header.make_window(30, -0.02, 0.7, 6.0, 0x7F, 9, rms=90.0))
    windows.append(header.make_window(63, 0.0, 0.9, 0.0, 0x01, 14))
    windows.append(header.make_window(0, 0.015, 0.2, 6.0, 0x64, 15))
    windows.append(header.make_window(25, -5900 / 65536.0, 0.2, 6.0, 0x2E, 31))
    windows.append(two_header_window(40, [(60.0, 9040, 0.1, 0x7F), (57.6, 8960, 0.1, 0x46)], 3))
    return windows


def lane_result(windows, window, threshold=tm.LANE_THRESHOLD_RESET, est_enable=True):
    return lane_model.process_window(windows[window], threshold, est_enable)


def boundary(windows, window):
    """The highest threshold at which the window still locks."""
    result = lane_result(windows, window)
    return result["best_score"] * 8192 // result["map_sum"]


def context_all(program, tags, threshold=0):
    for tag in tags:
        program.context(tag, 1, threshold)


# registers: reset values, access types, indirect SRAM access, lane window

def registers(windows):
    p = tp.Program("registers", windows)
    p.until(16)
    p.time_check()
    p.read(tm.ID)
    for address in (tm.CTRL, tm.STATUS, tm.INTERVAL, tm.LOG_DROPS, tm.TIME_HI, tm.MEM_ADDR,
                    tm.MEM_WDATA_LO, tm.MEM_WDATA_HI, tm.MEM_RDATA_LO, tm.MEM_RDATA_HI):
        p.read(address)
    for address in (0x01C, 0x038, 0x400, 0x7FC):
        p.read(address)
    for lane in range(4):
        for register in range(tm.LANE_DATAPATHS + 1):
            if register != tm.LANE_MAP_DATA:
                p.lane_read(lane, register)
        p.lane_read(lane, 0x0B)
        p.lane_read(lane, 0x7F)

    # read-write and read-only registers
    for value in (0x2, 0x5, 0x0, 0x7):
        p.write(tm.CTRL, value)
        p.read(tm.CTRL)
    for value in (0xA5C30F96, 0x5A3CF069):
        p.write(tm.INTERVAL, value)
        p.read(tm.INTERVAL)
    p.write(tm.LOG_DROPS, 0xFFFFFFFF)
    p.read(tm.LOG_DROPS)
    for value in (0x7FF, 0x2AA, 0x555):
        p.write(tm.MEM_ADDR, value)
        p.read(tm.MEM_ADDR, mask=0x7FF)
    p.write(tm.MEM_WDATA_LO, 0xDEADBEEF)
    p.write(tm.MEM_WDATA_HI, 0x01234567)
    p.read(tm.MEM_WDATA_LO)
    p.read(tm.MEM_WDATA_HI)
    for address in (tm.ID, tm.STATUS, tm.TIME_HI, tm.MEM_RDATA_LO, tm.MEM_RDATA_HI, 0x01C, 0x7FC):
        p.write(address, 0xFFFFFFFF)
        p.read(address)

    # byte offsets in paddr[1:0] are ignored
    p.read(tm.ID | 3)
    p.write(tm.CTRL | 1, 0x3)
    p.read(tm.CTRL | 2)
    p.write(tm.INTERVAL | 3, 0x00C0FFEE)
    p.read(tm.INTERVAL)
    p.write(tm.CTRL, 0x7)
    for lane in range(4):
        p.lane_write(lane, tm.LANE_CTRL, (5, 6, 4, 1)[lane])
        p.lane_write(lane, tm.LANE_LOCK_THRESHOLD, (0xBEEF, 0x4321, 0x0001, 0xFFFF)[lane])
        p.lane_write(lane, tm.LANE_MAP_ADDR, (0x155, 0x0AA, 0x1FF, 0x001)[lane])
        for register in (tm.LANE_STATUS, tm.LANE_DROPPED, tm.LANE_REFUSED, tm.LANE_WINDOWS, tm.LANE_LOCKS,
                         tm.LANE_SWEEP_CYCLES, tm.LANE_DATAPATHS, 0x0B):
            p.lane_write(lane, register, 0xFFFFFFFF)
    for lane in range(4):
        for register in range(tm.LANE_DATAPATHS + 1):
            if register != tm.LANE_MAP_DATA:
                p.lane_read(lane, register)
        p.lane_write(lane, tm.LANE_CTRL, tm.LANE_CTRL_RESET)
        p.lane_write(lane, tm.LANE_LOCK_THRESHOLD, tm.LANE_THRESHOLD_RESET)
    p.read(tm.lane_address(2, tm.LANE_DATAPATHS) | 3)

    # indirect SRAM access
    patterns = [(tm.SRAM_CTX, 0, 0xC0AB123456789ABC), (tm.SRAM_CTX, 1, 0x00FF000000000001),
                (tm.SRAM_CTX, 127, 0x8011FFFFFFFFFFFF), (tm.SRAM_CTX, 200, 0x4000000000000000),
                (tm.SRAM_CTX, 511, 0xFFFFFFFFFFFFFFFF),
                (tm.SRAM_STATS, 0, 0x0123456789ABCDEF), (tm.SRAM_STATS, 255, 0xFEDCBA9876543210),
                (tm.SRAM_STATS, 300, 0x5555AAAA5555AAAA),
                (tm.SRAM_LOG, 0, 0xAAAA5555AAAA5555), (tm.SRAM_LOG, 511, 0x8000000000000001)]
    for sram, word, data in patterns:
        p.mem_write(sram, word, data)
    for sram, word, data in reversed(patterns):
        p.mem_read(sram, word)
    p.mem_write(tm.SRAM_CTX, 0, 0x8000000000000000)
    p.mem_read(tm.SRAM_CTX, 0)
    p.read(tm.MEM_RDATA_LO)
    p.read(tm.MEM_RDATA_HI)
    p.read(tm.MEM_ADDR, mask=0x7FF)

    # commands that make no access
    p.write(tm.MEM_WDATA_LO, 0x13572468)
    p.write(tm.MEM_WDATA_HI, 0x9ABCDEF0)
    for command in (0, 3, 0x102):
        p.write(tm.MEM_CMD, command)
    p.write(tm.MEM_ADDR, 0x600)
    p.write(tm.MEM_CMD, 2)
    p.write(tm.MEM_CMD, 1)
    p.read(tm.MEM_RDATA_LO)
    p.read(tm.MEM_RDATA_HI)
    p.mem_read(tm.SRAM_CTX, 0)
    p.mem_read(tm.SRAM_LOG, 0)

    # one window in each lane, staggered so that the log order is fixed, with
    # thresholds one above the lock boundary and, in lane 3, on it
    context_all(p, range(10, 14))
    p.log_ready(tp.READY_LOW)
    p.lane_write(0, tm.LANE_MAP_ADDR, 5)
    for lane in range(3):
        p.lane_write(lane, tm.LANE_LOCK_THRESHOLD, boundary(windows, NOISE[lane]) + 1)
    p.lane_write(3, tm.LANE_LOCK_THRESHOLD, boundary(windows, NOISE[3]))
    p.lane_write(3, tm.LANE_CTRL, 1)
    base = 20000
    p.until(base - 100)
    for lane in range(4):
        p.window(lane, NOISE[lane], 10 + lane, base + 4000 * lane, expect=tp.EXPECT_MUST)
    p.until(base + 12500)
    for lane in range(4):
        p.lane_read(lane, tm.LANE_STATUS)
        p.lane_read(lane, tm.LANE_LOCK_THRESHOLD)
        p.lane_read(lane, tm.LANE_SWEEP_CYCLES)
    p.until(base + 15000)
    p.read(tm.STATUS)
    p.time_check()
    p.lane_read(0, tm.LANE_MAP_DATA, wait=True)
    p.lane_read(0, tm.LANE_MAP_ADDR)
    p.until(base + 76000)
    p.read(tm.STATUS, fill=True)
    p.log_ready(tp.READY_RANDOM, 2)
    for entry in sorted(range(12), key=lambda number: number % 3 == 0):
        p.mem_read(tm.SRAM_LOG, entry, due=entry % 3 == 0)
    p.log_ready(tp.READY_HIGH)
    p.records()
    p.read(tm.STATUS)
    for lane in range(4):
        p.lane_read(lane, tm.LANE_SWEEP_CYCLES, low=SWEEP_LOW, high=SWEEP_HIGH)
        best = lane_result(windows, NOISE[lane])
        address = best["best_hyp"] * 64 + best["best_offset"]
        p.lane_write(lane, tm.LANE_MAP_ADDR, address)
        p.lane_read(lane, tm.LANE_MAP_DATA)
        p.lane_read(lane, tm.LANE_MAP_DATA)
        p.lane_read(lane, tm.LANE_MAP_ADDR)
        for register in (tm.LANE_STATUS, tm.LANE_DROPPED, tm.LANE_REFUSED, tm.LANE_WINDOWS, tm.LANE_LOCKS):
            p.lane_read(lane, register)
    p.lane_write(1, tm.LANE_MAP_ADDR, 511)
    p.lane_read(1, tm.LANE_MAP_DATA)
    p.lane_read(1, tm.LANE_MAP_ADDR)
    p.lane_read(1, tm.LANE_MAP_DATA)
    p.time_check()
    p.read(tm.TIME_HI)
    for lane in range(4):
        p.map_dump(lane)

    # every address bit of the top SRAMs on its own
    words = [0] + [1 << bit for bit in range(9)]
    for sram in (tm.SRAM_CTX, tm.SRAM_STATS, tm.SRAM_LOG):
        for word in words:
            p.mem_write(sram, word, 0x8000000000000000 * (word & 1) + (0x0101010101010101 * (word % 255 + 1) ^ (sram << 40)))
        for word in words:
            p.mem_read(sram, word)
    p.end()
    return p


# scheduler: every refusal reason, due times and their write-back

def scheduler(windows):
    p = tp.Program("scheduler", windows)
    half = 1 << 47
    border = lane_result(windows, BORDER)["modcod"]
    p.until(16)
    p.write(tm.INTERVAL, 80000)
    p.context(20, 1)
    p.context(21, 0)
    p.context(22, 1, due=half - 100000, due_valid=True)
    p.context(23, 1, due=half + 100000, due_valid=True)
    p.context(24, 1, due=1000, due_valid=True)
    p.context(25, 1, due=60000, due_valid=True)
    p.context(26, 1, threshold=boundary(windows, BORDER) + 1)
    p.context(27, 1)
    p.context(29, 1, due=1000000000, due_valid=False)
    p.context(30, 1)
    p.context(31, 1, due=9000, due_valid=True)
    p.context(32, 1, due=3000000, due_valid=True)
    p.mem_write(tm.SRAM_STATS, 27, 0)
    p.mem_write(tm.SRAM_STATS, 30, 0)
    p.mem_write(tm.SRAM_STATS, tm.HISTOGRAM_BASE + border, 0)
    for tag in (21, 22):
        p.mem_read(tm.SRAM_CTX, tag)
    p.log_ready(tp.READY_RANDOM, 70)

    # first round: grants, every refusal reason, the context's threshold
    p.until(5900)
    p.window(0, NOISE[0], 20, 6000, expect=tp.EXPECT_MUST)
    p.window(2, NOISE[5], 24, 6000, expect=tp.EXPECT_MUST)
    p.window(3, NOISE[0], 25, 6000, expect=tp.EXPECT_NEVER)
    p.window(1, NOISE[1], 20, 7000, expect=tp.EXPECT_NEVER)
    p.window(1, NOISE[2], 21, 8500, expect=tp.EXPECT_NEVER)
    p.window(1, NOISE[3], 22, 10000, expect=tp.EXPECT_NEVER)
    p.window(1, NOISE[4], 23, 11500, expect=tp.EXPECT_NEVER)
    p.window(3, BORDER, 26, 12000, gaps=1, expect=tp.EXPECT_NEVER)
    p.until(24000)
    p.read(tm.STATUS)
    for lane in range(4):
        p.lane_read(lane, tm.LANE_REFUSED)
        p.lane_read(lane, tm.LANE_STATUS)

    # the last two reports of the round find the log disabled
    p.until(68300)
    p.write(tm.CTRL, 0x5)
    p.read(tm.CTRL)
    p.until(76000)
    p.write(tm.CTRL, 0x6)
    p.read(tm.LOG_DROPS)
    p.read(tm.STATUS)
    for tag in (20, 23, 24, 26):
        p.mem_read(tm.SRAM_CTX, tag, due=True)

    # second round: scheduler off, then on again
    p.until(77900)
    p.window(0, NOISE[1], 29, 78000, expect=tp.EXPECT_NEVER)
    p.until(79500)
    p.write(tm.CTRL, 0x7)
    p.lane_write(1, tm.LANE_LOCK_THRESHOLD, boundary(windows, BORDER))
    p.window(1, NOISE[2], 20, 80000, expect=tp.EXPECT_NEVER)
    p.window(2, BORDER, 27, 80000, expect=tp.EXPECT_MUST)
    p.window(3, NOISE[3], 25, 81000, expect=tp.EXPECT_MUST)
    p.window(1, BORDER, 30, 82000, expect=tp.EXPECT_MUST)
    p.window(0, NOISE[4], 29, 83000, expect=tp.EXPECT_MUST)
    p.until(87000)
    p.lane_write(1, tm.LANE_LOCK_THRESHOLD, boundary(windows, BORDER) + 1)
    p.lane_read(1, tm.LANE_LOCK_THRESHOLD)
    p.until(100000)
    p.read(tm.STATUS)
    p.mem_read(tm.SRAM_CTX, 31)
    p.mem_read(tm.SRAM_CTX, 32)
    p.records(timeout=200000)
    for tag in (20, 25, 27, 29, 30):
        p.mem_read(tm.SRAM_CTX, tag, mask=tm.MASK64 & ~(1 << 62), due=True)
    for word in (27, 30, tm.HISTOGRAM_BASE + border):
        p.mem_read(tm.SRAM_STATS, word)
    for lane in range(4):
        for register in (tm.LANE_DROPPED, tm.LANE_REFUSED, tm.LANE_WINDOWS, tm.LANE_LOCKS, tm.LANE_STATUS):
            p.lane_read(lane, register)
    p.read(tm.STATUS)
    p.read(tm.LOG_DROPS)
    p.end()
    return p


# statistics: first update, saturation, clamp, wrap, enables

def statistics(windows):
    p = tp.Program("statistics", windows)
    p.until(16)
    p.write(tm.INTERVAL, 1000)
    context_all(p, range(40, 45))
    p.mem_write(tm.SRAM_STATS, 40, tm.stats_word(0, 0, 100, -100))
    p.mem_write(tm.SRAM_STATS, 41, tm.stats_word(65534, 0x7FFFF0, 5, 6))
    p.mem_write(tm.SRAM_STATS, 42, tm.stats_word(10, -500, -30, 40))
    p.mem_write(tm.SRAM_STATS, 43, tm.stats_word(65535, 0x123456, -7, 9))
    p.mem_write(tm.SRAM_STATS, 44, tm.stats_word(3, 300, 90, 110))
    first = [(0, STRONG, 40), (1, CLEAN, 42), (2, MINUS3, 41), (3, BIG, 44)]
    second = [(0, MINUS6, 40), (1, ZERO_DB, 41), (2, PLUS6, 42)]
    modcods = {0}
    for lane, window, tag in first + second + [(3, STRONG, 44)]:
        modcods.add(lane_result(windows, window)["modcod"])
    starts = [tm.MASK64, 0x00000001FFFFFFFF, 0x000000007FFFFFFF]
    for index, modcod in enumerate(sorted(modcods)):
        value = starts[index] if index < len(starts) else 0x0123456789ABCDEF + index * 0x1111
        p.mem_write(tm.SRAM_STATS, tm.HISTOGRAM_BASE + modcod, value)
    p.log_ready(tp.READY_HIGH)

    # first round: lane 3 locks with est disabled, so its report updates nothing
    p.lane_write(3, tm.LANE_CTRL, 1)
    p.until(5900)
    for lane, window, tag in first:
        p.window(lane, window, tag, 6000, expect=tp.EXPECT_MUST)
    p.until(69000)
    p.lane_write(3, tm.LANE_CTRL, 3)
    p.until(69900)
    p.window(3, STRONG, 44, 70000, expect=tp.EXPECT_MUST)

    # lane 3 reports alone while statistics are off
    p.until(92000)
    p.write(tm.CTRL, 0x3)
    for tag in range(40, 45):
        p.mem_read(tm.SRAM_STATS, tag)
    for modcod in sorted(modcods):
        p.mem_read(tm.SRAM_STATS, tm.HISTOGRAM_BASE + modcod)
    p.until(95900)
    for lane, window, tag in second:
        p.window(lane, window, tag, 96000, expect=tp.EXPECT_MUST)
    p.until(155300)
    p.write(tm.CTRL, 0x7)
    p.records(timeout=100000)
    for tag in range(40, 45):
        p.mem_read(tm.SRAM_STATS, tag)
    for modcod in sorted(modcods):
        p.mem_read(tm.SRAM_STATS, tm.HISTOGRAM_BASE + modcod)
    for lane in range(4):
        p.lane_read(lane, tm.LANE_WINDOWS)
        p.lane_read(lane, tm.LANE_LOCKS)
        p.map_dump(lane)
    p.end()
    return p


# lanes through the top: disabled capture, map hold, est off, drops, restart

RESULTS_START = 162000
# a pass writes DATAPATHS words of the score map, and the segment count of
# the reference sequencer turns every 128 * 13 cycles
IDLE_SWEEP_CHECK = 512 // tm.DATAPATHS * 128 * 13 + 2000


def lanes(windows):
    p = tp.Program("lanes", windows)
    p.until(16)
    context_all(p, range(50, 61))
    p.context(62, 0)
    strong = lane_result(windows, STRONG)["modcod"]
    for word in (54, 55, tm.HISTOGRAM_BASE, tm.HISTOGRAM_BASE + strong):
        p.mem_write(tm.SRAM_STATS, word, 0)
    p.log_ready(tp.READY_RANDOM, 60)
    p.lane_write(0, tm.LANE_CTRL, 2)
    p.lane_write(2, tm.LANE_CTRL, 1)
    p.until(5900)
    p.window(0, NOISE[0], 50, 6000, expect=tp.EXPECT_NEVER)
    p.window(1, NOISE[2], 52, 6000, expect=tp.EXPECT_MUST)
    p.window(2, STRONG, 54, 6000, expect=tp.EXPECT_MUST)
    p.cut(3, NOISE[1], 59, 6000, 500)
    p.window(3, NOISE[2], 60, 6600, expect=tp.EXPECT_MUST)
    p.window(1, NOISE[3], 53, 7500, gaps=1, expect=tp.EXPECT_MUST)
    p.window(3, NOISE[5], 57, 8000, expect=tp.EXPECT_MUST)
    p.window(3, NOISE[0], 58, 9500, expect=tp.EXPECT_NEVER)

    # capture enable: a capture in progress ends, a start cuts it
    p.until(8000)
    p.lane_read(0, tm.LANE_DROPPED)
    p.lane_read(0, tm.LANE_STATUS)
    p.lane_write(0, tm.LANE_CTRL, 3)
    p.window(0, NOISE[1], 50, 9000, gaps=1, expect=tp.EXPECT_MUST)
    p.until(9500)
    p.lane_write(0, tm.LANE_CTRL, 2)
    p.lane_read(0, tm.LANE_STATUS)
    p.until(10500)
    p.lane_write(0, tm.LANE_CTRL, 3)
    p.cut(0, NOISE[4], 51, 11000, 300)
    p.until(11400)
    p.lane_write(0, tm.LANE_CTRL, 2)
    p.window(0, NOISE[5], 51, 11700, expect=tp.EXPECT_NEVER)
    p.until(13000)
    p.lane_read(0, tm.LANE_DROPPED)
    p.lane_read(0, tm.LANE_STATUS)

    # map hold stops requests but not capture
    p.until(14000)
    p.lane_write(1, tm.LANE_CTRL, 7)
    p.lane_read(1, tm.LANE_CTRL)
    p.lane_read(3, tm.LANE_STATUS)
    p.lane_read(3, tm.LANE_DROPPED)
    best = lane_result(windows, NOISE[2])
    p.lane_write(1, tm.LANE_MAP_ADDR, best["best_hyp"] * 64 + best["best_offset"])
    p.until(68900)
    p.window(1, NOISE[4], 62, 69000, expect=tp.EXPECT_NEVER)
    p.until(70500)
    p.lane_read(1, tm.LANE_STATUS)
    p.lane_read(1, tm.LANE_WINDOWS)
    p.lane_read(1, tm.LANE_MAP_DATA)
    p.lane_read(1, tm.LANE_MAP_DATA)
    p.lane_read(2, tm.LANE_LOCKS)
    p.lane_write(2, tm.LANE_CTRL, 3)
    p.until(72000)
    p.lane_write(1, tm.LANE_CTRL, 3)
    p.lane_read(3, tm.LANE_DROPPED)
    p.window(2, STRONG, 55, 73000, expect=tp.EXPECT_MUST)
    p.records(timeout=200000)
    for lane in range(4):
        for register in (tm.LANE_DROPPED, tm.LANE_REFUSED, tm.LANE_WINDOWS, tm.LANE_LOCKS, tm.LANE_STATUS):
            p.lane_read(lane, register)
    for word in (54, 55, tm.HISTOGRAM_BASE, tm.HISTOGRAM_BASE + strong):
        p.mem_read(tm.SRAM_STATS, word)

    # Results that few windows reach: in lane 1 a threshold equal to the
    # quotient with a remainder, in lane 2 an estimate from a best at
    # hypothesis 1, and in lane 3 a fine-search best compared last.
    # Statistics are off, so the new carriers need no statistics words.
    p.write(tm.CTRL, 0x3)
    context_all(p, range(63, 68))
    p.lane_write(0, tm.LANE_CTRL, 3)
    p.lane_write(1, tm.LANE_LOCK_THRESHOLD, boundary(windows, CLEAN))
    p.until(RESULTS_START - 100)
    p.window(0, NOISE[3], 67, RESULTS_START, expect=tp.EXPECT_MUST)
    p.window(1, CLEAN, 63, RESULTS_START, expect=tp.EXPECT_MUST)
    p.window(2, HYP1, 64, RESULTS_START, expect=tp.EXPECT_MUST)
    p.window(3, TWO_HEADERS, 65, RESULTS_START, expect=tp.EXPECT_MUST)

    # a sweep straight after an estimate rewrites the whole score map
    p.window(2, NOISE[0], 66, RESULTS_START + 1200, expect=tp.EXPECT_MUST)
    p.records(timeout=200000)
    p.map_dump(2, 0, 8)

    # SWEEP_CYCLES holds while a lane is idle. A correlator whose write
    # sequence ran on after its last pass would reach word 511 again after
    # 64 turns of the segment count, about 106,500 cycles, and load it anew.
    for lane in range(4):
        p.keep(tm.lane_address(lane, tm.LANE_SWEEP_CYCLES), lane)
    p.wait(IDLE_SWEEP_CHECK)
    for lane in range(4):
        p.same(tm.lane_address(lane, tm.LANE_SWEEP_CYCLES), lane)
    p.end()
    return p


# core reset alone in mid-traffic (design review R5 and R9)

def core_reset(windows):
    p = tp.Program("core_reset", windows)
    p.until(16)
    context_all(p, range(70, 78))
    for lane in range(3):
        p.lane_write(lane, tm.LANE_LOCK_THRESHOLD, boundary(windows, NOISE[lane]))
        p.lane_write(lane, tm.LANE_CTRL, 1)
    p.lane_write(3, tm.LANE_LOCK_THRESHOLD, boundary(windows, NOISE[3]) + 1)
    p.write(tm.CTRL, 0x3)
    p.log_ready(tp.READY_HIGH)
    p.until(1900)
    for lane in range(4):
        p.window(lane, NOISE[lane], 70 + lane, 2000 + 4000 * lane)
    p.until(30000)
    p.log_ready(tp.READY_BEATS, 4)
    p.until(40000)
    p.window(0, NOISE[4], 72, 41000, expect=tp.EXPECT_NEVER)
    p.window(1, NOISE[5], 73, 41000, expect=tp.EXPECT_NEVER)
    p.window(2, NOISE[0], 76, 42000, expect=tp.EXPECT_NEVER)
    p.window(3, NOISE[1], 77, 42000, expect=tp.EXPECT_NEVER)
    p.until(76500)
    p.read(tm.STATUS, mask=0xF0000)
    p.window(0, NOISE[2], 74, 80000, expect=tp.EXPECT_NEVER)
    p.until(80200)
    p.core_reset(crossing=tm.lane_address(2, tm.LANE_MAP_DATA), lead=8)
    p.wait(40)
    p.read(tm.ID, error=True)
    p.write(tm.MEM_ADDR, 74, error=True)
    p.write(tm.MEM_WDATA_HI, 0, error=True)
    p.write(tm.MEM_CMD, 2, error=True)
    p.read(tm.STATUS, error=True)
    p.write(tm.INTERVAL, 0x777, error=True)
    p.window(1, NOISE[3], 72, 0, expect=tp.EXPECT_MUST)
    p.wait(300)
    p.core_release()
    p.early_write(tm.INTERVAL, 0xC35A0F01, tm.INTERVAL_RESET)
    p.read(tm.STATUS)
    p.read(tm.CTRL)
    p.read(tm.LOG_DROPS)
    p.read(tm.INTERVAL)
    p.read(tm.MEM_ADDR)
    for lane in range(4):
        p.lane_read(lane, tm.LANE_CTRL)
        p.lane_read(lane, tm.LANE_LOCK_THRESHOLD)
        p.lane_read(lane, tm.LANE_REFUSED)
        p.lane_read(lane, tm.LANE_WINDOWS)
        p.lane_read(lane, tm.LANE_SWEEP_CYCLES)
    for tag in range(70, 78):
        p.mem_read(tm.SRAM_CTX, tag, due=tag < 74)
    p.log_ready(tp.READY_HIGH)
    p.until(2900)
    p.window(0, NOISE[4], 70, 3000, expect=tp.EXPECT_MUST)
    p.window(2, NOISE[5], 76, 3000, gaps=1, expect=tp.EXPECT_MUST)
    p.window(3, NOISE[0], 77, 3100, expect=tp.EXPECT_MUST)
    p.records(timeout=100000)
    p.torn(1)
    p.mem_read(tm.SRAM_CTX, 72, due=True)
    for lane in range(4):
        p.lane_read(lane, tm.LANE_WINDOWS)
    p.read(tm.STATUS)
    p.end()
    return p


# APB reset alone in mid-access, four lanes reporting at once

def apb_reset(windows):
    p = tp.Program("apb_reset", windows)
    p.until(16)
    context_all(p, range(80, 88))
    p.write(tm.INTERVAL, 0x12345)
    p.lane_write(2, tm.LANE_LOCK_THRESHOLD, 0x33)
    p.lane_write(0, tm.LANE_MAP_ADDR, 7)
    strong = lane_result(windows, STRONG)["modcod"]
    for word in (84, 85, 86, 87, tm.HISTOGRAM_BASE + strong):
        p.mem_write(tm.SRAM_STATS, word, 0)
    p.log_ready(tp.READY_RANDOM, 80)
    p.until(2900)
    for lane in range(4):
        p.window(lane, STRONG, 84 + lane, 3000, expect=tp.EXPECT_MUST)
    p.until(10000)
    p.apb_reset(10, abandon=tm.lane_address(0, tm.LANE_MAP_DATA), after=20)
    p.read(tm.CTRL, wait=True)
    p.lane_read(0, tm.LANE_MAP_ADDR)
    p.read(tm.INTERVAL)
    p.lane_read(2, tm.LANE_LOCK_THRESHOLD)
    p.records(timeout=100000)
    p.rotation(0)
    p.apb_reset(5)
    p.read(tm.ID)
    p.lane_write(1, tm.LANE_MAP_ADDR, 9)
    p.lane_read(1, tm.LANE_MAP_ADDR)
    for lane in range(4):
        p.lane_read(lane, tm.LANE_WINDOWS)
    for word in (84, 85, 86, 87, tm.HISTOGRAM_BASE + strong):
        p.mem_read(tm.SRAM_STATS, word)

    # a core reset with windows in every state
    context_all(p, range(88, 91))
    p.lane_write(1, tm.LANE_CTRL, 1)
    p.lane_write(3, tm.LANE_LOCK_THRESHOLD, 0x50)
    p.write(tm.CTRL, 5)
    p.until(91900)
    p.window(0, NOISE[1], 88, 92000, expect=tp.EXPECT_NEVER)
    p.window(2, NOISE[2], 89, 92500, expect=tp.EXPECT_NEVER)
    p.window(1, NOISE[4], 84, 93000, expect=tp.EXPECT_NEVER)
    p.window(3, NOISE[3], 90, 95000, expect=tp.EXPECT_NEVER)
    p.until(95500)
    p.read(tm.STATUS, mask=0xF0000)
    p.core_reset()
    p.wait(30)
    p.read(tm.CTRL, error=True)
    p.wait(100)
    p.core_release()
    p.early_read(tm.ID)
    p.read(tm.CTRL)
    p.read(tm.STATUS)
    p.lane_read(1, tm.LANE_CTRL)
    p.lane_read(3, tm.LANE_LOCK_THRESHOLD)
    p.lane_read(0, tm.LANE_STATUS)
    p.lane_read(3, tm.LANE_STATUS)
    for tag in (84, 85):
        p.mem_read(tm.SRAM_CTX, tag, due=True)
    p.log_ready(tp.READY_HIGH)
    p.until(1900)
    starts = {}
    for lane, window, tag, start in ORDER_PLAN:
        starts[lane] = p.window(lane, window, tag, start, expect=tp.EXPECT_MUST).fields["start"]
    p.records(timeout=100000)
    p.mem_read(tm.SRAM_CTX, 85, mask=tm.MASK64 & ~(1 << 62), due=True)
    report_order(p, starts)
    p.end()
    return p


# The report arbiter serves lane 0 first after a core reset. The last round
# of apb_reset calibrates the reports of every lane and ends with a record
# from lane 0, whose window alone is estimated. After the next core reset
# lane 3 starts late by the difference between the two lanes' calibrated
# reports, so that both offer their first records in the same cycle. The
# log is drained at once, so that each report is logged a fixed time after
# it is offered.
ORDER_PLAN = [(0, STRONG, 85, 2000), (3, NOISE[0], 88, 2100), (1, NOISE[1], 86, 2200), (2, NOISE[2], 87, 2300)]


def report_order(p, starts):
    p.calibrate()
    p.wait(200)
    p.core_reset()
    p.wait(12)
    p.core_release()
    p.until(1900)
    for lane, window, tag, start in ORDER_PLAN:
        if lane == 0:
            p.window(lane, window, tag, start, expect=tp.EXPECT_MUST)
        elif lane == 3:
            p.aligned(lane, window, tag, starts[lane], 0, expect=tp.EXPECT_MUST)
    p.records(timeout=100000)
    p.order([0, 3])


# races on the shared SRAMs: core resets aimed at the writes of a report,
# software clears aimed at a statistics update

RACE_WINDOWS = [STRONG, MINUS6, CLEAN, PLUS6]
RACE_FIRST_TAG = 16
RACE_START = 2000
RACE_STAGGER = 400
RACE_READ_BACK = 4600
RESET_LANE = 3
TWIN_WORD = 127
# Reset aims as (cycles from the logged report, pin falling just before the
# edge). With the present RTL, -8, -5 and -3 put the synchronized reset edge
# on the context write-back, the carrier word's write and the bin's write,
# -9 just before the write-back and -6 between the reads and the writes of
# the update. The messages of each round show which words were written.
RESET_AIMS = [(-9, False), (-8, True), (-8, False), (-6, True), (-5, False), (-5, True), (-3, True), (-3, False)]
# Clear aims in lanes 0 to 2, one tuple a round. With the present RTL they
# spread the software request from six cycles before the update takes the
# record to ten after, so most clears arrive while the update is in flight.
CLEAR_AIMS = [(-22, -21, -16), (-18, -18, -17), (-15, -15, -12), (-13, -13, -12),
              (-11, -11, -10), (-9, -9, -10), (-20, -19, -7), (-14, -14, -8)]


def race_tag(round_number, lane):
    return RACE_FIRST_TAG + 4 * round_number + lane


def race_patterns(rounds):
    """Words written before the first round: the carriers of every round
    enabled with the lane's own threshold, everything else a pattern."""
    rng = np.random.default_rng(77)
    used = {race_tag(number, lane) for number in range(rounds) for lane in range(4)}
    assert TWIN_WORD not in used
    contexts = []
    for tag in range(tm.CONTEXTS):
        due = int(rng.integers(0, 1 << 48))
        if tag in used:
            contexts.append(tm.context_word(1, 0, due))
        else:
            contexts.append(tm.context_word(tag % 3 == 0, int(rng.integers(0, 256)), due, tag % 2 == 1))
    stats = []
    for word in range(256):
        if word in used:
            stats.append(tm.stats_word(3 + word % 5, -400 + 29 * word, -60 + word % 17, 70 - word % 13))
        else:
            stats.append(int(rng.integers(0, 1 << 32)) << 32 | int(rng.integers(0, 1 << 32)))
    return contexts, stats


def bin_start(round_number, lane):
    """Bin values that carry across bit 32 when counted."""
    return (round_number << 40) | (lane << 36) | 0xFFFFFFFF


def race_window(p, lane, window, tag, expect, result):
    command = p.window(lane, window, tag, RACE_START + RACE_STAGGER * lane)
    record = tm.log_record(lane, tag, result, 0)
    command.expected = {"a": expect << 20, "c": record[1], "d": record[2]}
    return command.fields["start"]


def sram_races(windows):
    """Expected values come straight from the model's word functions. A word
    that a reset or a clear leaves at one of two values is read once, then
    written to its second value so that later rounds find it known."""
    p = tp.Program("sram_races", windows, simulate=False)
    rounds = len(RESET_AIMS) + 1
    results = [lane_result(windows, window) for window in RACE_WINDOWS]
    bins = [tm.HISTOGRAM_BASE + result["modcod"] for result in results]
    assert len(set(bins)) == 4 and all(result["lock"] for result in results)
    contexts, stats = race_patterns(rounds)
    known = {}
    doubt = {}

    p.until(16)
    p.log_ready(tp.READY_HIGH)
    for tag in range(tm.CONTEXTS):
        p.mem_write(tm.SRAM_CTX, tag, contexts[tag])
        known[(tm.SRAM_CTX, tag)] = contexts[tag] & ~(1 << 62)
    for word in range(256):
        p.mem_write(tm.SRAM_STATS, word, stats[word])
        known[(tm.SRAM_STATS, word)] = stats[word]
    p.core_reset()
    p.wait(20)
    p.core_release()

    def read(sram, word):
        key = (sram, word)
        if key in doubt:
            first, second, kind = doubt.pop(key)
            p.either(sram, word, first, second, kind)
            p.mem_write(sram, word, second)
            known[key] = second & ~(1 << 62) if sram == tm.SRAM_CTX else second
        else:
            p.either(sram, word, known[key], known[key])

    for number in range(rounds + 1):
        # u_stats words in doubt, then the bins of this round
        p.until(16)
        first_reads = [key for key in doubt if key[0] == tm.SRAM_STATS]
        first_reads.sort(key=lambda key: (doubt[key][2] != tp.EITHER_CARRIER, key[1]))
        for key in first_reads:
            read(*key)
        if number < rounds:
            for lane in range(4):
                if (tm.SRAM_STATS, bins[lane]) not in first_reads:
                    read(tm.SRAM_STATS, bins[lane])
                    first_reads.append((tm.SRAM_STATS, bins[lane]))
                value = bin_start(number, lane)
                p.mem_write(tm.SRAM_STATS, bins[lane], value)
                known[(tm.SRAM_STATS, bins[lane])] = value

        # windows, and the rest of the words once every lane is granted
        starts = []
        if number < rounds:
            p.until(RACE_START - 100)
            for lane in range(4):
                expect = tp.EXPECT_MAY if number > 0 and lane == RESET_LANE else tp.EXPECT_MUST
                starts.append(race_window(p, lane, RACE_WINDOWS[lane], race_tag(number, lane), expect,
                                          results[lane]))
            p.until(RACE_READ_BACK)
        for tag in range(tm.CONTEXTS):
            read(tm.SRAM_CTX, tag)
        for word in range(256):
            if (tm.SRAM_STATS, word) not in first_reads:
                read(tm.SRAM_STATS, word)
        if number == rounds:
            break

        # what the reports leave behind
        aimed = number > 0
        for lane in range(4):
            tag = race_tag(number, lane)
            stamp = starts[lane] + tp.STAMP_OFFSET
            context_key = (tm.SRAM_CTX, tag)
            carrier_key = (tm.SRAM_STATS, tag)
            bin_key = (tm.SRAM_STATS, bins[lane])
            context_new = tm.write_back(known[context_key], stamp, tm.INTERVAL_RESET)
            carrier_new = tm.stats_update(known[carrier_key], results[lane]["mer"])
            bin_new = tm.histogram_update(known[bin_key])
            if aimed and lane == RESET_LANE:
                doubt[context_key] = (known[context_key], context_new, tp.EITHER_CONTEXT)
                doubt[carrier_key] = (known[carrier_key], carrier_new, tp.EITHER_CARRIER)
                doubt[bin_key] = (known[bin_key], bin_new, tp.EITHER_BIN)
                continue
            known[context_key] = context_new
            known[carrier_key] = carrier_new
            known[bin_key] = bin_new
            if not aimed:
                continue
            offset = CLEAR_AIMS[number - 1][lane]
            target = carrier_key if lane == 0 or lane == 2 and number % 2 == 0 else bin_key
            if target == carrier_key:
                cleared = tm.stats_update(0, results[lane]["mer"])
            else:
                cleared = tm.histogram_update(0)
            p.aimed_clear(lane, offset, *target, TWIN_WORD, known[(tm.SRAM_STATS, TWIN_WORD)])
            doubt[target] = (0, cleared, tp.EITHER_CLEARED)

        p.records()
        if aimed:
            offset, before_edge = RESET_AIMS[number - 1]
            p.aimed_reset(RESET_LANE, offset, before_edge)
        else:
            p.calibrate()
            p.wait(200)
            p.core_reset()
        p.wait(12)
        p.core_release()
    p.end()
    p.watchdog = rounds * 100000 + 200000
    return p


# sustained workload: the log fills with log_tready low, then drains

WORKLOAD_PERIOD = 1031
WORKLOAD_START = 3000
WORKLOAD_LENGTH = 2900000
# Only the first two windows of each lane carry a header. The log then fills
# in about 2.6 million cycles, and every estimated window would add 20,000.
WORKLOAD_FIRST = [STRONG, PLUS6]


def workload(windows):
    p = tp.Program("workload", windows, simulate=False)
    p.until(16)
    p.write(tm.INTERVAL, 0)
    for tag in range(100, 116):
        p.context(tag, 1)
    slots = WORKLOAD_FIRST + NOISE
    for slot, window in enumerate(slots):
        result = lane_result(windows, window)
        record = tm.log_record(0, 0, result, 0)
        p.add(tp.OP_DEFINE, "slot %d is window %d" % (slot, window), a=slot, b=window, c=record[1], d=record[2])
    p.log_ready(tp.READY_BEATS, 2)
    p.until(WORKLOAD_START - 200)
    first = len(WORKLOAD_FIRST)
    count = WORKLOAD_LENGTH // WORKLOAD_PERIOD - first
    for lane in range(4):
        start = WORKLOAD_START + 7 * lane
        tags = (lane << 16) | ((100 + 4 * lane) << 8) | 4
        p.add(tp.OP_STREAM, "lane %d: windows with a header" % lane, a=tags,
              b=start, c=(WORKLOAD_PERIOD << 32) | first, d=first)
        p.add(tp.OP_STREAM, "lane %d: noise" % lane, a=tags,
              b=start + first * WORKLOAD_PERIOD, c=(WORKLOAD_PERIOD << 32) | count, d=(first << 8) | len(NOISE))
    p.until(100000)
    p.measure(False)
    p.poll(tm.LOG_DROPS, 0, not_equal=True, timeout=WORKLOAD_LENGTH)
    p.log_full()
    p.log_ready(tp.READY_RANDOM, 80)
    p.measure(True)
    p.add(tp.OP_HALT, "streams stop after their present window")
    p.write(tm.CTRL, 0x6)
    for entry in range(0, 512, 37):
        p.mem_read(tm.SRAM_LOG, entry, mask=0)
    for lane in range(4):
        p.poll(tm.lane_address(lane, tm.LANE_STATUS), 0, timeout=200000)
    p.wait(2000)
    p.balance()
    p.write(tm.LOG_DROPS, 1)
    p.read(tm.LOG_DROPS)
    p.end()
    p.watchdog = WORKLOAD_START + WORKLOAD_LENGTH + 300000
    return p


def profiles():
    return [Latency("min"), Latency("max")] + [Latency("random", seed) for seed in range(RANDOM_PROFILES)]


def write_cases(programs, windows):
    os.makedirs(CASES, exist_ok=True)
    with open(os.path.join(CASES, "top_windows.hex"), "w") as handle:
        handle.write("// Generated by %s\n" % COMMAND)
        for number, window in enumerate(windows):
            handle.write("// window %d\n" % number)
            for symbol in window:
                handle.write("%04x\n" % header.pack(symbol))
    for program in programs:
        with open(os.path.join(CASES, "top_%s.hex" % program.name), "w") as handle:
            handle.write("// Generated by %s\n" % COMMAND)
            for line in program.lines():
                handle.write(line + "\n")
        with open(os.path.join(CASES, "top_%s.txt" % program.name), "w") as handle:
            handle.write("Command list %s, generated by %s\n\n" % (program.name, COMMAND))
            handle.write("\n".join(program.listing()) + "\n")


def main():
    windows = catalogue()
    programs = [registers(windows), scheduler(windows), statistics(windows), lanes(windows),
                core_reset(windows), apb_reset(windows), workload(windows), sram_races(windows)]
    for program in programs:
        if program.simulate_it:
            tp.settle(program, profiles())
    write_cases(programs, windows)
    for program in programs:
        print("%-12s %5d commands" % (program.name, len(program.commands)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
