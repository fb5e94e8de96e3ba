#!/usr/bin/env python3
# ------------------------------------------------------------------
# gen_cases.py : generator of the RSCP test cases
# ------------------------------------------------------------------

import argparse
import cmath
import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rscp_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")

# ------------------------------------------------------------------
# Subframe layout (chips from the subframe start)
# ------------------------------------------------------------------

MIDAMBLE_START = 352
PREFIX_CHIPS   = 16
DATA_END       = 848
SYNC_START     = 896
SYNC_END       = 960
HISTORY_CHIPS  = 128
SAMPLE_MAX     = 2047

# ------------------------------------------------------------------
# Estimator cycle figures per lane
# ------------------------------------------------------------------

CYCLES_COPY       = 256
CYCLES_LOAD       = 64
CYCLES_TRANSFORM  = 490
CYCLES_MULTIPLY   = 134
CYCLES_SELECT     = 70
CYCLES_UPDATE     = 134
CYCLES_WRITE_BACK = 64
LANES             = 2

# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

# The workload spans 18 dB, not 20, because the stronger cells' SYNC-DL
# cross-correlation mis-times 64-chip codes about 18 dB down. Every seed is
# one whose draws time each cell at its sent offset (sat: the in-phase cells).
WORKLOAD = {
    "seed": 1008,
    "noise": 3.0,
    "amplitude": 250.0,
    "power_db": [-7.7, 0.0, -15.4, -5.1, -18.0, -2.6, -10.3, -12.9],
    "offset": [3, 0, 6, 2, 5, 1, 4, 0],
    "in_phase": [],
    "single_tap": [],
    "tap_thresh": model.DEFAULT_TAP_THRESH,
}

CASES = {
    "workload": dict(WORKLOAD),
    # Cell 2 (DwPTS start 40) has one tap so that it ranks ahead of cell 5
    # (start 100), which has the same power.
    "spread": {
        "seed": 2202,
        "noise": 3.0,
        "amplitude": 250.0,
        "power_db": [-4.0, -5.0, 0.0, -6.0, -5.0, 0.0, -7.0, -8.0],
        "offset": [30, 12, 8, 2, 90, 68, 45, 20],
        "in_phase": [],
        "single_tap": [2],
        "tap_thresh": model.DEFAULT_TAP_THRESH,
    },
    "sat": {
        "seed": 3309,
        "noise": 3.0,
        "amplitude": 2700.0,
        "power_db": [-16.0, -18.0, -20.0, 0.0, -17.0, -19.0, -8.0, -21.0],
        "offset": [4, 1, 6, 3, 0, 2, 5, 1],
        "in_phase": [3, 6],
        "single_tap": [3],
        "tap_thresh": model.DEFAULT_TAP_THRESH,
    },
    "thresh": dict(WORKLOAD, tap_thresh=None),
    # Cell 3 peaks at offset 192, the last one that the correlators read out,
    # and two samples are moved so that the peak of cell 1 depends on bit 4
    # of a partial square in the energy unit.
    "edge": dict(WORKLOAD, offset=[3, 0, 6, 160, 5, 1, 4, 0], tune_cell=1),
    # Slice starts 16 + offset lie at least 15 chips apart, and cell 2's
    # clamps to 128, so every cell loads its own slice in any rank order.
    "worst": {
        "seed": 4404,
        "noise": 3.0,
        "amplitude": 250.0,
        "power_db": [0.0, -1.5, -3.0, -4.5, -6.0, -7.5, -9.0, -10.5],
        "offset": [48, 0, 130, 15, 96, 30, 80, 64],
        "in_phase": [],
        "single_tap": list(range(8)),
        "tap_thresh": model.DEFAULT_TAP_THRESH,
    },
}

# Weakest cells that the threshold of the thresh case must silence
THRESH_SILENT = 3


# ------------------------------------------------------------------
# Random draws
# ------------------------------------------------------------------

# Only random() is drawn from, because its sequence is the one that Python
# keeps fixed across versions for a given seed.
def gaussian(rng):
    radius = math.sqrt(-2.0 * math.log(1.0 - rng.random()))
    return radius * math.cos(2.0 * math.pi * rng.random())


def uniform(rng, low, high):
    return low + (high - low) * rng.random()


def draw_index(rng, count):
    return min(int(rng.random() * count), count - 1)


def draw_sign(rng):
    return 1 if rng.random() < 0.5 else -1


def qpsk(rng):
    return complex(draw_sign(rng), draw_sign(rng)) / math.sqrt(2.0)


# ------------------------------------------------------------------
# Codes and midamble spectra
# ------------------------------------------------------------------

def correlation_peak(chips, others):
    # largest aperiodic cross-correlation with the other codes, and 0.8 of
    # the own largest side lobe
    worst = 0.0
    for other in others:
        worst = max(worst, float(np.abs(np.correlate(chips, other, mode="full")).max()))
    own = np.abs(np.correlate(chips, chips, mode="full"))
    own[model.CODE_CHIPS - 1] = 0
    return max(worst, 0.8 * float(own.max()))


def draw_codes(rng):
    # Random 64-chip codes, each flipped chip by chip towards low correlation
    # with the codes drawn before it.
    codes = []
    chip_sets = []
    for _ in range(model.NUM_CELLS):
        chips = np.array([draw_sign(rng) for _ in range(model.CODE_CHIPS)], dtype=float)
        cost = correlation_peak(chips, chip_sets)
        for _ in range(3000):
            index = draw_index(rng, model.CODE_CHIPS)
            chips[index] = -chips[index]
            trial = correlation_peak(chips, chip_sets)
            if trial <= cost:
                cost = trial
            else:
                chips[index] = -chips[index]
        chip_sets.append(chips)
        codes.append(sum(1 << n for n in range(model.CODE_CHIPS) if chips[n] < 0))
    return codes


def flatness_cost(signs):
    power = np.abs(np.fft.fft(signs)) ** 2 / model.POINTS
    return float(np.sum(np.log(power + 1e-12) ** 2))


def draw_midamble(rng):
    # Bit flips that flatten the spectrum keep MV and IV inside 12 bits.
    while True:
        signs = np.array([draw_sign(rng) for _ in range(model.POINTS)], dtype=float)
        cost = flatness_cost(signs)
        for _ in range(6000):
            index = draw_index(rng, model.POINTS)
            signs[index] = -signs[index]
            trial = flatness_cost(signs)
            if trial <= cost:
                cost = trial
            else:
                signs[index] = -signs[index]
        midamble = [signs[n] * (1j ** n) for n in range(model.POINTS)]
        spectra = midamble_spectra(midamble)
        if spectra is not None:
            return [int(value) for value in signs], midamble, spectra


def midamble_spectra(midamble):
    normalized = np.fft.fft(np.array(midamble)) / math.sqrt(model.POINTS)
    magnitude = np.abs(normalized)
    scale_low = (1 << 20) / (SAMPLE_MAX * magnitude.min())
    scale_high = SAMPLE_MAX / magnitude.max()
    if scale_low > scale_high:
        return None
    scale = math.sqrt(scale_low * scale_high)
    spectrum = []
    inverse = []
    for value in normalized:
        forward = value * scale
        backward = (1 << 20) / (scale * value)
        spectrum.append((model.round_half_away(forward.real), model.round_half_away(forward.imag)))
        inverse.append((model.round_half_away(backward.real), model.round_half_away(backward.imag)))
    for table in (spectrum, inverse):
        for re, im in table:
            if not (-2048 <= re <= 2047 and -2048 <= im <= 2047):
                return None
    return {"scale": scale, "spec": spectrum, "inv": inverse,
            "flatness": float(magnitude.max() / magnitude.min())}


# ------------------------------------------------------------------
# Channel and signal
# ------------------------------------------------------------------

def draw_channel(rng, in_phase, single_tap):
    count = 1 + draw_index(rng, 3)
    if single_tap:
        count = 1
    delays = [0]
    while len(delays) < count:
        delay = 1 + draw_index(rng, 7)
        if delay not in delays:
            delays.append(delay)
    taps = [(0, 1.0 + 0j)]
    for delay in delays[1:]:
        power = 10.0 ** (uniform(rng, -12.0, -3.0) / 10.0)
        taps.append((delay, math.sqrt(power) * cmath.exp(2j * math.pi * rng.random())))
    total = math.sqrt(sum(abs(gain) ** 2 for _, gain in taps))
    taps = [(delay, gain / total) for delay, gain in taps]
    if in_phase:
        phases = [math.pi / 4] * model.NUM_STREAMS
    else:
        phases = [2 * math.pi * rng.random() for _ in range(model.NUM_STREAMS)]
    return taps, phases


def transmitted(rng, code, midamble):
    chips = model.code_chips(code)
    signal = []
    for chip in range(-HISTORY_CHIPS, model.SUBFRAME_CHIPS):
        if chip < MIDAMBLE_START:
            signal.append(qpsk(rng))
        elif chip < MIDAMBLE_START + PREFIX_CHIPS:
            signal.append(midamble[chip - MIDAMBLE_START + model.POINTS - PREFIX_CHIPS])
        elif chip < MIDAMBLE_START + PREFIX_CHIPS + model.POINTS:
            signal.append(midamble[chip - MIDAMBLE_START - PREFIX_CHIPS])
        elif chip < DATA_END:
            signal.append(qpsk(rng))
        elif SYNC_START <= chip < SYNC_END:
            signal.append(complex(chips[chip - SYNC_START]))
        else:
            signal.append(0j)
    return signal


def received(cells, noise, rng):
    streams = [[0j] * model.SUBFRAME_CHIPS for _ in range(model.NUM_STREAMS)]
    for cell in cells:
        for stream in range(model.NUM_STREAMS):
            rotation = cell["amplitude"] * cmath.exp(1j * cell["phases"][stream])
            target = streams[stream]
            for delay, gain in cell["taps"]:
                factor = rotation * gain
                shift = HISTORY_CHIPS - cell["offset"] - delay
                for chip in range(model.SUBFRAME_CHIPS):
                    target[chip] += factor * cell["signal"][chip + shift]

    def quantize(value):
        return max(-SAMPLE_MAX - 1, min(SAMPLE_MAX, int(math.floor(value + 0.5))))

    samples = []
    clipped = 0
    for chip in range(model.SUBFRAME_CHIPS):
        values = []
        for stream in range(model.NUM_STREAMS):
            value = streams[stream][chip] + noise * complex(gaussian(rng), gaussian(rng))
            i_value = quantize(value.real)
            q_value = quantize(value.imag)
            clipped += (abs(value.real) > SAMPLE_MAX) + (abs(value.imag) > SAMPLE_MAX)
            values.append((i_value, q_value))
        samples.append(model.pack_chip(values))
    return samples, clipped


def chain_rscp(cell):
    # Expected sum of p[n] over the cell's taps, per antenna: the window gain
    # of 8, the transform gain sqrt(128) * 2^10 / S1 and the final >> 8.
    scale = cell["spectra"]["scale"]
    per_stream = sum((8.0 * cell["amplitude"] * abs(gain)) ** 2 for _, gain in cell["taps"])
    per_stream *= model.POINTS * (1 << 20) / scale ** 2 / 256.0
    return 2.0 * per_stream


# ------------------------------------------------------------------
# Peak tuning
# ------------------------------------------------------------------

# The energy unit squares each correlation magnitude as high * 512 + low,
# and bit 4 of low^2 reaches E = E_full >> 12 only through a borrow. For the
# Q correlations of streams 0 and 2 that bit counts when E_full mod 4096
# lies below the sum of those low^2 terms' bit 4.
TUNE_STREAMS = (0, 2)
TUNE_STEP    = 40


def low_square_bits(values):
    total = 0
    for stream in TUNE_STREAMS:
        low = abs(values[stream][1]) & 511
        total += (low * low) & 16
    return total


def full_energy(values):
    return sum(ci * ci + cq * cq for ci, cq in values)


def tune_peak(samples, regs, cell):
    # Moves the Q sample of stream 0 at the first chip of the cell's peak
    # window and the I sample of stream 1 at the second, smallest moves
    # first, until the peak energy meets the borrow condition.
    _, dw = model.capture(samples, regs["mid_offset"], regs["dw_offset"])
    correlations = model.correlate(dw, regs["codes"][cell])
    energies, _ = model.energy(correlations)
    _, timing = model.peak_and_timing(energies)
    chips = model.code_chips(regs["codes"][cell])
    moves = ((0, 0, 1), (1, 1, 0))
    for step in range(1, TUNE_STEP + 1):
        for first in range(-step, step + 1):
            for second in range(-step, step + 1):
                if max(abs(first), abs(second)) != step:
                    continue
                values = [list(stream[timing]) for stream in correlations]
                for (chip, stream, part), delta in zip(moves, (first, second)):
                    values[stream][part] += chips[chip] * delta
                if full_energy(values) % 4096 >= low_square_bits(values):
                    continue
                tuned = list(samples)
                for (chip, stream, part), delta in zip(moves, (first, second)):
                    index = regs["dw_offset"] + timing + chip
                    streams = [list(pair) for pair in model.unpack_chip(tuned[index])]
                    streams[stream][part] += delta
                    tuned[index] = model.pack_chip([tuple(pair) for pair in streams])
                return tuned, {"cell": cell, "timing": timing, "moves": (first, second)}
    return samples, None


# ------------------------------------------------------------------
# Case assembly
# ------------------------------------------------------------------

def build_case(name):
    settings = CASES[name]
    rng = random.Random(settings["seed"])

    codes = draw_codes(rng)
    cells = []
    for index, code in enumerate(codes):
        signs, midamble, spectra = draw_midamble(rng)
        taps, phases = draw_channel(rng, index in settings["in_phase"],
                                     index in settings["single_tap"])
        amplitude = settings["amplitude"] * 10.0 ** (settings["power_db"][index] / 20.0)
        cells.append({"index": index, "code": code, "signs": signs, "spectra": spectra,
                      "taps": taps, "phases": phases, "amplitude": amplitude,
                      "power_db": settings["power_db"][index],
                      "offset": settings["offset"][index]})
    for cell in cells:
        cell["signal"] = transmitted(rng, cell["code"], [cell["signs"][n] * (1j ** n)
                                                          for n in range(model.POINTS)])
        cell["truth"] = chain_rscp(cell)
    samples, clipped = received(cells, settings["noise"], rng)

    regs = model.default_regs()
    regs["codes"] = [cell["code"] for cell in cells]
    regs["inv"] = [cell["spectra"]["inv"] for cell in cells]
    regs["spec"] = [cell["spectra"]["spec"] for cell in cells]
    tuning = None
    if settings.get("tune_cell") is not None:
        samples, tuning = tune_peak(samples, regs, settings["tune_cell"])
    if settings["tap_thresh"] is None:
        regs["tap_thresh"] = silencing_threshold(samples, regs)
    else:
        regs["tap_thresh"] = settings["tap_thresh"]

    detail = model.run_set_detail(samples, regs)
    for cell in cells:
        del cell["signal"]
    case = {"name": name, "settings": settings, "cells": cells, "samples": samples,
            "clipped": clipped, "regs": regs, "detail": detail}
    if tuning is not None:
        case["tuning"] = tuning
    return case


def silencing_threshold(samples, regs):
    # Raise the threshold past every tap that the weak cells keep, because
    # dropping taps of the loud cells changes what the weak cells see.
    threshold = model.DEFAULT_TAP_THRESH
    while True:
        regs["tap_thresh"] = threshold
        detail = model.run_set_detail(samples, regs)
        weak = detail["rank_cell"][-THRESH_SILENT:]
        kept = [power for trace in detail["traces"] for entry in trace["cells"]
                if entry["cell"] in weak for _, power in entry["kept"]]
        if not kept:
            return threshold
        threshold = max(kept) + 1
        top = max(threshold.bit_length() - 2, 0)
        threshold = ((threshold + (1 << top) - 1) >> top) << top


def check_case(case):
    name = case["name"]
    detail = case["detail"]
    cells = case["cells"]
    first = detail["traces"][0]["cells"]
    changes = sum(1 for entry in first if entry["changed"]) - 1
    problems = []
    for cell in cells:
        if name == "sat" and cell["index"] not in case["settings"]["in_phase"]:
            continue
        expected_timing = 32 + cell["offset"]
        if detail["timings"][cell["index"]] != expected_timing:
            problems.append("cell %d timed at %d, sent at %d"
                            % (cell["index"], detail["timings"][cell["index"]], expected_timing))
    if name in ("workload", "thresh") and changes != 0:
        problems.append("%d slice changes" % changes)
    if name == "spread" and changes == 0:
        problems.append("no slice change")
    if name == "worst" and changes != model.NUM_CELLS - 1:
        problems.append("%d slice changes, every cell must load its own" % changes)
    if name == "sat" and not any(any(flags) for flags in detail["saturated"]):
        problems.append("energy never saturates")
    if case["settings"].get("tune_cell") is not None:
        tuning = case.get("tuning")
        if tuning is None:
            problems.append("no sample step meets the borrow condition")
        else:
            dw = model.capture(case["samples"], case["regs"]["mid_offset"],
                               case["regs"]["dw_offset"])[1]
            cell = tuning["cell"]
            correlations = model.correlate(dw, case["regs"]["codes"][cell])
            values = [stream[detail["timings"][cell]] for stream in correlations]
            if full_energy(values) % 4096 >= low_square_bits(values):
                problems.append("cell %d peak misses the borrow condition" % cell)
    if name == "thresh":
        silent = [cell for cell in range(model.NUM_CELLS) if detail["rscp"][cell] == (0, 0)]
        if len(silent) != THRESH_SILENT:
            problems.append("%d cells without a tap" % len(silent))
    return problems


# ------------------------------------------------------------------
# Estimator cycles
# ------------------------------------------------------------------

def stream_cycles(trace):
    cells = len(trace["cells"])
    per_cell = (CYCLES_MULTIPLY + CYCLES_TRANSFORM + CYCLES_SELECT
                + CYCLES_TRANSFORM + CYCLES_UPDATE)
    return (CYCLES_COPY
            + trace["slice_loads"] * (CYCLES_LOAD + CYCLES_TRANSFORM)
            + trace["write_backs"] * (CYCLES_TRANSFORM + CYCLES_WRITE_BACK)
            + cells * per_cell)


def stream_passes(trace):
    return 1 + 2 * trace["slice_loads"] + 2 * trace["write_backs"] + 5 * len(trace["cells"])


def lane_cycles(traces):
    lanes = [0] * LANES
    for stream, trace in enumerate(traces):
        lanes[stream % LANES] += stream_cycles(trace)
    return max(lanes)


# ------------------------------------------------------------------
# Output files
# ------------------------------------------------------------------

def summary_text(case):
    detail = case["detail"]
    regs = case["regs"]
    cells = case["cells"]
    lines = []
    lines.append("RSCP test case %s" % case["name"])
    lines.append("Generated by model/gen_cases.py (seed %d) together with writes.hex,"
                 % case["settings"]["seed"])
    lines.append("samples.hex and expected.hex of this folder. Do not edit by hand.")
    lines.append("")
    lines.append("Registers: MID_OFFSET %d, DW_OFFSET %d, ALIGN %d, TAP_THRESH %d"
                 % (regs["mid_offset"], regs["dw_offset"], regs["align"], regs["tap_thresh"]))
    if "tuning" in case:
        tuning = case["tuning"]
        lines.append("Peak tuning: Q of stream 0 and I of stream 1 moved by %+d and %+d at DwPTS"
                     % tuning["moves"])
        lines.append("chips %d and %d, so that the peak of cell %d has E_full mod 4096 below the"
                     % (tuning["timing"], tuning["timing"] + 1, tuning["cell"]))
        lines.append("bit 4 terms of its low squares")
    lines.append("Samples clipped at 12 bits: %d of %d components"
                 % (case["clipped"], model.SUBFRAME_CHIPS * 8))
    lines.append("")

    lines.append("Cells (offset in chips, a cell sent at offset d peaks at 32 + d, power in dB")
    lines.append("to the case amplitude %.0f LSB, flatness = max/min of |M'|, S1 = spectrum"
                 % case["settings"]["amplitude"])
    lines.append("scale, sat = energy saturated at the peak)")
    lines.append("")
    lines.append("cell  offset  power  taps  flatness     S1  timing      peak  sat  rank")
    for cell in cells:
        index = cell["index"]
        peak_saturated = detail["saturated"][index][detail["timings"][index]]
        lines.append("%4d  %6d  %5.1f  %4d  %8.2f  %5.0f  %6d  %8d  %3s  %4d"
                     % (index, cell["offset"], cell["power_db"], len(cell["taps"]),
                        cell["spectra"]["flatness"], cell["spectra"]["scale"],
                        detail["timings"][index], detail["peaks"][index],
                        "yes" if peak_saturated else "no", detail["cell_rank"][index]))
    lines.append("")

    lines.append("Estimation in rank order (start = clamp(T + ALIGN, 0, 128), slice = start of")
    lines.append("the slice in use, D = start - slice, kept = kept taps on s0 s1 s2 s3, truth =")
    lines.append("RSCP per antenna expected from the cell's own taps)")
    lines.append("")
    lines.append("rank  cell  start  slice   D  changed  kept         rscp_ant0  rscp_ant1"
                 "      truth")
    for rank, entry in enumerate(detail["traces"][0]["cells"]):
        index = entry["cell"]
        kept = " ".join("%2d" % len(trace["cells"][rank]["kept"]) for trace in detail["traces"])
        rscp = detail["rscp"][index]
        truth = cells[index]["truth"]
        lines.append("%4d  %4d  %5d  %5d  %2d  %7s  %s  %9d  %9d  %9.0f"
                     % (rank, index, entry["start"], entry["slice"], entry["shift"],
                        "yes" if entry["changed"] else "no", kept, rscp[0], rscp[1], truth))
    lines.append("")

    trace = detail["traces"][0]
    lines.append("Estimator per stream: %d slice loads, %d write-backs, %d passes, %d cycles"
                 % (trace["slice_loads"], trace["write_backs"], stream_passes(trace),
                    stream_cycles(trace)))
    lines.append("Estimator at LANES=%d (two streams per lane): %d passes, %d cycles per lane"
                 % (LANES, 2 * stream_passes(trace), lane_cycles(detail["traces"])))
    lines.append("Cycle figures: copy %d, slice load %d, transform %d, multiply %d, tap select %d,"
                 % (CYCLES_COPY, CYCLES_LOAD, CYCLES_TRANSFORM, CYCLES_MULTIPLY, CYCLES_SELECT))
    lines.append("update %d, write-back %d. The 32 result words are not counted."
                 % (CYCLES_UPDATE, CYCLES_WRITE_BACK))
    return "\n".join(lines) + "\n"


def write_case(case, folder):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "writes.hex"), "w") as handle:
        for address, data in model.writes_from_regs(case["regs"]):
            handle.write("%04X%08X\n" % (address, data))
    with open(os.path.join(folder, "samples.hex"), "w") as handle:
        for word in case["samples"]:
            handle.write("%024X\n" % word)
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        for word in case["detail"]["words"]:
            handle.write("%08X\n" % word)
    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        handle.write(summary_text(case))


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the RSCP test cases.")
    parser.add_argument("--out", default=CASES_DIR, help="folder that receives one folder per case")
    parser.add_argument("cases", nargs="*", default=list(CASES), help="case names")
    arguments = parser.parse_args()

    failed = False
    for name in arguments.cases:
        case = build_case(name)
        for problem in check_case(case):
            print("%s: %s" % (name, problem), file=sys.stderr)
            failed = True
        write_case(case, os.path.join(arguments.out, name))
        print("%s: written" % name)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
