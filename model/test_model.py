# ------------------------------------------------------------------
# test_model.py : sanity checks of the RSCP reference model
# ------------------------------------------------------------------

import cmath
import math
import os
import random
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases
import rscp_model as model

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                         "tests", "cases")
CASE_NAMES = ["workload", "spread", "sat", "thresh", "edge"]


def random_window(rng, count, limit=2047):
    return [(8 * rng.randint(-limit, limit), 8 * rng.randint(-limit, limit))
            for _ in range(count)]


def db(ratio):
    return 10.0 * math.log10(ratio)


# ------------------------------------------------------------------
# Transforms
# ------------------------------------------------------------------

def test_twiddles():
    table = model.twiddles()
    assert len(table) == 64
    assert table[0] == (1024, 0)
    assert table[16] == (724, -724)
    assert table[32] == (0, -1024)
    assert all(-1024 <= value <= 1024 for pair in table for value in pair)


def test_fft_matches_dft():
    rng = random.Random(11)
    worst = 0.0
    for _ in range(20):
        x = random_window(rng, model.POINTS)
        stored = model.fft(x)
        reference = np.fft.fft(np.array([re + 1j * im for re, im in x])) / model.POINTS
        for k in range(model.POINTS):
            re, im = stored[model.bitrev7(k)]
            worst = max(worst, abs(complex(re, im) - reference[k]))
    assert worst <= 6.0, "largest bin error %.2f LSB" % worst


def test_fft_ifft_round_trip():
    # Floor rounding in every stage leaves a fixed bias of up to about 8 LSB
    # (12-bit) on the first samples and 2 LSB elsewhere, so bias and random
    # error are held apart.
    rng = random.Random(12)
    errors = []
    for _ in range(100):
        x = random_window(rng, model.POINTS)
        y = model.ifft(model.fft(x))
        errors.append([complex(a_re - b_re, a_im - b_im)
                       for (a_re, a_im), (b_re, b_im) in zip(x, y)])
    errors = np.array(errors) / 8.0
    bias = errors.mean(axis=0)
    spread = errors - bias
    assert np.abs(bias.real).max() <= 9.0 and np.abs(bias.imag).max() <= 9.0
    assert np.abs(bias[8:120]).max() <= 2.0
    assert np.abs(spread.real).max() <= 5.0 and np.abs(spread.imag).max() <= 5.0
    assert np.sqrt(np.mean(np.abs(errors) ** 2)) <= 2.5


# ------------------------------------------------------------------
# Estimation
# ------------------------------------------------------------------

@pytest.mark.parametrize("amplitude, phase, delay", [
    (30, 0.3, 0), (100, 1.1, 0), (250, -2.0, 0), (180, 2.7, 5), (60, -0.7, 3)])
def test_single_tap_rscp(amplitude, phase, delay):
    rng = random.Random(13)
    _, midamble, spectra = gen_cases.draw_midamble(rng)
    gain = amplitude * cmath.exp(1j * phase)
    window = []
    for chip in range(model.WINDOW_CHIPS):
        value = gain * midamble[(chip - 16 - delay) % model.POINTS]
        window.append((int(math.floor(value.real + 0.5)), int(math.floor(value.imag + 0.5))))
    timings = [32] * model.NUM_CELLS
    pairs = [(spectra["inv"], spectra["spec"])] * model.NUM_CELLS
    partial, trace = model.estimate_stream(window, [0], timings, pairs, -16, 64)

    expected = (8.0 * amplitude) ** 2 * model.POINTS * (1 << 20) / spectra["scale"] ** 2 / 256
    kept = trace["cells"][0]["kept"]
    assert max(kept, key=lambda item: item[1])[0] == delay
    assert abs(db(partial[0] / expected)) <= 0.5, \
        "RSCP %d against %.0f" % (partial[0], expected)


def pair_rscp(case, cells, shift_limit):
    # RSCP per antenna of the last cell when only these cells are measured
    detail = case["detail"]
    regs = case["regs"]
    mid, _ = model.capture(case["samples"], regs["mid_offset"], regs["dw_offset"])
    pairs = [(regs["inv"][index], regs["spec"][index]) for index in range(model.NUM_CELLS)]
    partials = []
    loads = set()
    for stream in range(model.NUM_STREAMS):
        partial, trace = model.estimate_stream(mid[stream], cells, detail["timings"], pairs,
                                               regs["align"], regs["tap_thresh"],
                                               shift_limit=shift_limit)
        partials.append(partial[cells[-1]])
        loads.add(trace["slice_loads"])
    return (partials[0] + partials[1], partials[2] + partials[3]), loads


def test_spread_slice_change():
    case = gen_cases.build_case("spread")
    detail = case["detail"]
    first = detail["rank_cell"][0]
    offsets = [cell["offset"] for cell in case["cells"]]
    far = [cell for cell in range(model.NUM_CELLS) if offsets[cell] - offsets[first] == 60]
    assert len(far) == 1
    far = far[0]

    entry = [item for item in detail["traces"][0]["cells"] if item["cell"] == far][0]
    assert entry["changed"] and entry["slice"] == entry["start"]
    assert detail["timings"][far] - detail["timings"][first] == 60

    # the set as run, then the two cells alone in their own slices and in one
    truth = case["cells"][far]["truth"]
    in_set = [db(value / truth) for value in detail["rscp"][far]]
    rscp, loads = pair_rscp(case, [first, far], model.SHIFT_LIMIT)
    assert loads == {2}
    own = [db(value / truth) for value in rscp]
    rscp, loads = pair_rscp(case, [first, far], model.POINTS - model.TAP_WINDOW)
    assert loads == {1}
    common = [db(value / truth) for value in rscp]
    print("cell %d against truth: set %+.2f %+.2f dB, own slice %+.2f %+.2f dB, "
          "common slice %+.2f %+.2f dB" % (far, in_set[0], in_set[1], own[0], own[1],
                                          common[0], common[1]))
    # In the first cell's slice only 84 of the 128 chips carry this cell's
    # midamble periodically, so its main tap loses about 20*log10(84/128) dB.
    assert all(abs(value) <= 1.0 for value in in_set + own)
    assert all(value <= -2.0 for value in common)
    assert all(mine - shared >= 2.0 for mine, shared in zip(own, common))


# ------------------------------------------------------------------
# Energy, peak and order
# ------------------------------------------------------------------

def test_energy_saturation():
    # offset 0 sums to exactly 2^36, offset 1 to 2^36 - 2^18 + 1
    correlations = [[(131072, 0), (131072, 0)] for _ in range(model.NUM_STREAMS)]
    correlations[3][1] = (131071, 0)
    values, flags = model.energy(correlations)
    assert flags == [True, False]
    assert values == [model.ENERGY_MAX, (1 << 24) - 64]


def test_peak_takes_first_offset():
    assert model.peak_and_timing([3, 9, 1, 9, 9]) == (9, 1)
    assert model.peak_and_timing([7]) == (7, 0)


def test_order_ties():
    peaks = [5, 7, 7, 3, 7, 0, 0, 1]
    rank_cell, cell_rank = model.order(peaks)
    assert rank_cell == [1, 2, 4, 0, 3, 7, 5, 6]
    assert cell_rank == [3, 0, 1, 4, 2, 6, 7, 5]


# ------------------------------------------------------------------
# Residual update carry
# ------------------------------------------------------------------

def test_update_carry_forms():
    rng = random.Random(14)
    for _ in range(20000):
        residual = rng.randint(-32768, 32767)
        product = rng.randint(-(1 << 28), (1 << 28) - 1)
        if rng.random() < 0.2:
            product = (product >> 10 << 10) | rng.choice([0, 0x200, 0x1FF, 0x201])
        integer = product >> 10
        half = (product >> 9) & 1
        lower = 1 if product & 0x1FF else 0
        carry_nor = 0 if (half or lower) else 1
        assert model.update_component(residual, product) == \
            model.sat16(residual + ~integer + carry_nor)
        assert model.update_component(residual, product, round_nearest=True) == \
            model.sat16(((residual << 10) - product + 512) >> 10)


# ------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------

def read_lines(folder, name):
    with open(os.path.join(folder, name)) as handle:
        return handle.read().split()


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files(name):
    folder = os.path.join(CASES_DIR, name)
    writes = read_lines(folder, "writes.hex")
    samples = read_lines(folder, "samples.hex")
    expected = read_lines(folder, "expected.hex")

    assert len(writes) <= 2100 and writes[-1] == "FFFF00000000"
    assert all(len(line) == 12 for line in writes)
    assert len(samples) == model.SUBFRAME_CHIPS and all(len(line) == 24 for line in samples)
    assert len(expected) == 32 and all(len(line) == 8 for line in expected)
    with open(os.path.join(folder, "summary.txt")) as handle:
        assert "model/gen_cases.py" in handle.read()

    regs = model.regs_from_writes([(int(line[:4], 16), int(line[4:], 16)) for line in writes])
    words = model.run_set([int(line, 16) for line in samples], regs)
    assert ["%08X" % word for word in words] == expected
    assert all((int(line, 16) >> 27) & 0xF == 0 for line in expected)


@pytest.mark.parametrize("name", CASE_NAMES)
def test_cases_are_current(name, tmp_path):
    case = gen_cases.build_case(name)
    assert gen_cases.check_case(case) == []
    gen_cases.write_case(case, str(tmp_path))
    for file_name in ("writes.hex", "samples.hex", "expected.hex", "summary.txt"):
        with open(os.path.join(tmp_path, file_name)) as fresh:
            with open(os.path.join(CASES_DIR, name, file_name)) as stored:
                assert fresh.read() == stored.read(), file_name
