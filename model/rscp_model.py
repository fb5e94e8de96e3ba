# ------------------------------------------------------------------
# rscp_model.py : bit-exact reference model of the RSCP engine
# ------------------------------------------------------------------

import math

# ------------------------------------------------------------------
# Sizes and registers
# ------------------------------------------------------------------

NUM_CELLS    = 8
NUM_STREAMS  = 4
WINDOW_CHIPS = 256
SUBFRAME_CHIPS = 1120
CODE_CHIPS   = 64
NUM_OFFSETS  = 193
POINTS       = 128
SLICE_LIMIT  = 128
SHIFT_LIMIT  = 8
TAP_WINDOW   = 16
ENERGY_MAX   = (1 << 24) - 1

REG_CTRL       = 0x000
REG_STATUS     = 0x004
REG_INT_MASK   = 0x008
REG_MID_OFFSET = 0x00C
REG_DW_OFFSET  = 0x010
REG_ALIGN      = 0x014
REG_TAP_THRESH = 0x018
REG_ID         = 0x01C
REG_SET_CYCLES   = 0x020
REG_TOTAL_CYCLES = 0x024
REG_CODE_BASE  = 0x040
REG_SPECTRA_BASE = 0x4000
ID_VALUE       = 0x52534350
END_MARKER     = (0xFFFF, 0x00000000)

DEFAULT_MID_OFFSET = 352
DEFAULT_DW_OFFSET  = 864
DEFAULT_ALIGN      = -16
DEFAULT_TAP_THRESH = 64


def code_address(cell, high):
    return REG_CODE_BASE + 8 * cell + (4 if high else 0)


def spectra_address(cell, bin_index, spectrum):
    return REG_SPECTRA_BASE + 8 * (POINTS * cell + bin_index) + (4 if spectrum else 0)


# ------------------------------------------------------------------
# Fixed-point helpers
# ------------------------------------------------------------------

def sat16(value):
    return max(-32768, min(32767, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_half_away(value):
    magnitude = int(math.floor(abs(value) + 0.5))
    return magnitude if value >= 0 else -magnitude


def bitrev7(index):
    result = 0
    for bit in range(7):
        result = (result << 1) | ((index >> bit) & 1)
    return result


# ------------------------------------------------------------------
# Twiddles and transforms
# ------------------------------------------------------------------

# The table is built once from doubles; no entry lies near a rounding tie.
_TWIDDLES = [(round_half_away(math.cos(2 * math.pi * e / POINTS) * 1024),
              round_half_away(-math.sin(2 * math.pi * e / POINTS) * 1024))
             for e in range(POINTS // 2)]


def twiddles():
    # 64 pairs (WR[e], WI[e])
    return list(_TWIDDLES)


def fft(x):
    # natural order in, bit-reversed storage order out, 1/2 per stage
    x = [(int(re), int(im)) for re, im in x]
    for stage in range(7):
        span = 64 >> stage
        for i in range(POINTS):
            if i & span:
                continue
            wr, wi = _TWIDDLES[(i & (span - 1)) << stage]
            a_re, a_im = x[i]
            b_re, b_im = x[i + span]
            x[i] = ((a_re + b_re) >> 1, (a_im + b_im) >> 1)
            d_re = a_re - b_re
            d_im = a_im - b_im
            x[i + span] = (sat16((d_re * wr - d_im * wi) >> 11),
                           sat16((d_re * wi + d_im * wr) >> 11))
    return x


def ifft(x):
    # bit-reversed storage order in, natural order out, no scaling
    x = [(int(re), int(im)) for re, im in x]
    for stage in range(7):
        span = 1 << stage
        for i in range(POINTS):
            if i & span:
                continue
            wr, wi = _TWIDDLES[(i & (span - 1)) << (6 - stage)]
            a_re, a_im = x[i]
            b_re, b_im = x[i + span]
            t_re = (b_re * wr + b_im * wi) >> 10
            t_im = (b_im * wr - b_re * wi) >> 10
            x[i] = (sat16(a_re + t_re), sat16(a_im + t_im))
            x[i + span] = (sat16(a_re - t_re), sat16(a_im - t_im))
    return x


# ------------------------------------------------------------------
# Sample capture
# ------------------------------------------------------------------

def unpack_chip(word):
    # smp_data word -> four streams of (I, Q), s = 2*antenna + phase
    streams = []
    for stream in range(NUM_STREAMS):
        field = word >> (24 * stream)
        streams.append((to_signed(field, 12), to_signed(field >> 12, 12)))
    return streams


def pack_chip(streams):
    word = 0
    for stream, (i_value, q_value) in enumerate(streams):
        field = (i_value & 0xFFF) | ((q_value & 0xFFF) << 12)
        word |= field << (24 * stream)
    return word


def capture(samples, mid_offset, dw_offset):
    # samples[chip] for chips 0.. of one subframe -> (mid, dw), each [stream][chip]
    def window(first):
        if first + WINDOW_CHIPS > len(samples):
            raise ValueError("window at chip %d runs past the samples" % first)
        chips = [unpack_chip(samples[first + n]) for n in range(WINDOW_CHIPS)]
        return [[chip[stream] for chip in chips] for stream in range(NUM_STREAMS)]
    return window(mid_offset), window(dw_offset)


# ------------------------------------------------------------------
# Correlation, energy, peak and order
# ------------------------------------------------------------------

def code_chips(code):
    return [1 - 2 * ((code >> n) & 1) for n in range(CODE_CHIPS)]


def correlate(dw_window_stream_list, code):
    # -> [stream][offset] = (CI, CQ), offsets 0..192
    chips = code_chips(code)
    result = []
    for stream in dw_window_stream_list:
        i_values = [value[0] for value in stream]
        q_values = [value[1] for value in stream]
        per_offset = []
        for offset in range(NUM_OFFSETS):
            ci = 0
            cq = 0
            for n, chip in enumerate(chips):
                ci += chip * i_values[offset + n]
                cq += chip * q_values[offset + n]
            per_offset.append((ci, cq))
        result.append(per_offset)
    return result


def energy(correlations):
    # -> (E per offset, corr_sat per offset)
    values = []
    flags = []
    for offset in range(len(correlations[0])):
        full = 0
        for stream in correlations:
            ci, cq = stream[offset]
            full += ci * ci + cq * cq
        shifted = full >> 12
        flags.append(shifted > ENERGY_MAX)
        values.append(min(shifted, ENERGY_MAX))
    return values, flags


def peak_and_timing(energies):
    # first offset wins a tie
    peak = max(energies)
    return peak, energies.index(peak)


def order(peaks):
    # -> (rank_cell, cell_rank); equal peaks go to the lower cell first
    rank_cell = sorted(range(len(peaks)), key=lambda cell: (-peaks[cell], cell))
    cell_rank = [0] * len(peaks)
    for rank, cell in enumerate(rank_cell):
        cell_rank[cell] = rank
    return rank_cell, cell_rank


# ------------------------------------------------------------------
# Estimation
# ------------------------------------------------------------------

def slice_start(timing, align):
    return min(max(timing + align, 0), SLICE_LIMIT)


def spectrum_multiply(residual, inverse):
    # residual in storage order, inverse in bin order
    product = []
    for index, (r_re, r_im) in enumerate(residual):
        v_re, v_im = inverse[bitrev7(index)]
        product.append((sat16((r_re * v_re - r_im * v_im) >> 10),
                        sat16((r_re * v_im + r_im * v_re) >> 10)))
    return product


def update_component(residual, product, round_nearest=False):
    # A0 truncates (floor of R*2^10 - p). A1 takes the carry from NAND(b, L).
    if not round_nearest:
        return sat16(((residual << 10) - product) >> 10)
    integer = product >> 10
    half = (product >> 9) & 1
    lower = 1 if product & 0x1FF else 0
    carry = 0 if (half and lower) else 1
    return sat16(residual + ~integer + carry)


def residual_update(residual, regenerated, spectrum, round_nearest=False):
    updated = []
    for index, (r_re, r_im) in enumerate(residual):
        h_re, h_im = regenerated[index]
        m_re, m_im = spectrum[bitrev7(index)]
        p_re = h_re * m_re - h_im * m_im
        p_im = h_re * m_im + h_im * m_re
        updated.append((update_component(r_re, p_re, round_nearest),
                        update_component(r_im, p_im, round_nearest)))
    return updated


def estimate_stream(window, cells_in_rank_order, timings, spectra, align,
                    tap_thresh, shift_limit=SHIFT_LIMIT, round_nearest=False):
    # window: 256 chips (I, Q) of the stream, raw 12-bit values
    # timings[cell]: T_c; spectra[cell] = (IV, MV), 128 (re, im) in bin order
    # returns (partial RSCP per cell 0..7, trace)
    work = [(re * 8, im * 8) for re, im in window]
    partial = [0] * NUM_CELLS
    trace = {"cells": [], "slice_loads": 0, "write_backs": 0}
    current = None
    residual = None

    for cell in cells_in_rank_order:
        start = slice_start(timings[cell], align)
        changed = current is None or not 0 <= start - current <= shift_limit

        # slice change
        if changed:
            if current is not None:
                time_values = ifft(residual)
                for n in range(POINTS):
                    work[current + n] = time_values[n]
                trace["write_backs"] += 1
            residual = fft(work[start:start + POINTS])
            current = start
            trace["slice_loads"] += 1
        shift = start - current

        # channel estimate
        inverse, spectrum = spectra[cell]
        taps = ifft(spectrum_multiply(residual, inverse))

        # tap selection
        kept_taps = [(0, 0)] * POINTS
        kept = []
        for n in range(shift, shift + TAP_WINDOW):
            tap_re, tap_im = taps[n & (POINTS - 1)]
            power = (tap_re * tap_re + tap_im * tap_im) >> 8
            if power >= tap_thresh:
                kept_taps[n & (POINTS - 1)] = (tap_re, tap_im)
                kept.append((n, power))
                partial[cell] += power

        # residual update
        regenerated = fft(kept_taps)
        residual = residual_update(residual, regenerated, spectrum, round_nearest)

        trace["cells"].append({"cell": cell, "start": start, "slice": current,
                               "shift": shift, "changed": changed,
                               "kept": kept, "partial": partial[cell]})
    return partial, trace


# ------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------

def default_regs():
    zero_spectrum = [[(0, 0)] * POINTS for _ in range(NUM_CELLS)]
    return {"mid_offset": DEFAULT_MID_OFFSET, "dw_offset": DEFAULT_DW_OFFSET,
            "align": DEFAULT_ALIGN, "tap_thresh": DEFAULT_TAP_THRESH,
            "codes": [0] * NUM_CELLS,
            "inv": [list(cell) for cell in zero_spectrum],
            "spec": [list(cell) for cell in zero_spectrum]}


def regs_from_writes(writes):
    # (addr, data) pairs as in writes.hex; stops at the end marker
    regs = default_regs()
    for address, data in writes:
        if (address, data) == END_MARKER:
            break
        if address == REG_MID_OFFSET:
            regs["mid_offset"] = data & 0x1FFF
        elif address == REG_DW_OFFSET:
            regs["dw_offset"] = data & 0x1FFF
        elif address == REG_ALIGN:
            regs["align"] = to_signed(data, 9)
        elif address == REG_TAP_THRESH:
            regs["tap_thresh"] = data & 0xFFFFFF
        elif REG_CODE_BASE <= address < REG_CODE_BASE + 8 * NUM_CELLS:
            cell = (address - REG_CODE_BASE) >> 3
            if address & 4:
                regs["codes"][cell] = (regs["codes"][cell] & 0xFFFFFFFF) | (data << 32)
            else:
                regs["codes"][cell] = (regs["codes"][cell] & ~0xFFFFFFFF) | data
        elif REG_SPECTRA_BASE <= address < REG_SPECTRA_BASE + 8 * POINTS * NUM_CELLS:
            entry = (address - REG_SPECTRA_BASE) >> 3
            value = (to_signed(data, 12), to_signed(data >> 12, 12))
            table = regs["spec"] if address & 4 else regs["inv"]
            table[entry // POINTS][entry % POINTS] = value
    return regs


def writes_from_regs(regs):
    writes = [(REG_MID_OFFSET, regs["mid_offset"]),
              (REG_DW_OFFSET, regs["dw_offset"]),
              (REG_ALIGN, regs["align"] & 0x1FF),
              (REG_TAP_THRESH, regs["tap_thresh"])]
    for cell in range(NUM_CELLS):
        writes.append((code_address(cell, False), regs["codes"][cell] & 0xFFFFFFFF))
        writes.append((code_address(cell, True), regs["codes"][cell] >> 32))
    for cell in range(NUM_CELLS):
        for bin_index in range(POINTS):
            for spectrum, table in ((False, regs["inv"]), (True, regs["spec"])):
                re, im = table[cell][bin_index]
                writes.append((spectra_address(cell, bin_index, spectrum),
                               (re & 0xFFF) | ((im & 0xFFF) << 12)))
    writes.append(END_MARKER)
    return writes


# ------------------------------------------------------------------
# Whole set
# ------------------------------------------------------------------

def result_words(timings, peaks, cell_rank, rscp, set_id=0):
    words = []
    for cell in range(NUM_CELLS):
        words.append((1 << 31) | ((set_id & 0xF) << 27) | (cell << 24)
                     | (timings[cell] << 16) | (cell_rank[cell] << 13))
        words.append(peaks[cell] & 0xFFFFFF)
        words.append(rscp[cell][0] & 0xFFFFFFF)
        words.append(rscp[cell][1] & 0xFFFFFFF)
    return words


def run_set_detail(samples, regs, round_nearest=False):
    mid, dw = capture(samples, regs["mid_offset"], regs["dw_offset"])

    # step 1: timing and order
    peaks = []
    timings = []
    saturated = []
    for cell in range(NUM_CELLS):
        values, flags = energy(correlate(dw, regs["codes"][cell]))
        peak, timing = peak_and_timing(values)
        peaks.append(peak)
        timings.append(timing)
        saturated.append(flags)
    rank_cell, cell_rank = order(peaks)

    # step 2: estimation per stream
    spectra = [(regs["inv"][cell], regs["spec"][cell]) for cell in range(NUM_CELLS)]
    partials = []
    traces = []
    for stream in range(NUM_STREAMS):
        partial, trace = estimate_stream(mid[stream], rank_cell, timings, spectra,
                                         regs["align"], regs["tap_thresh"],
                                         round_nearest=round_nearest)
        partials.append(partial)
        traces.append(trace)
    rscp = [(partials[0][cell] + partials[1][cell], partials[2][cell] + partials[3][cell])
            for cell in range(NUM_CELLS)]

    return {"timings": timings, "peaks": peaks, "saturated": saturated,
            "rank_cell": rank_cell, "cell_rank": cell_rank,
            "partials": partials, "traces": traces, "rscp": rscp,
            "words": result_words(timings, peaks, cell_rank, rscp)}


def run_set(samples, regs, round_nearest=False):
    # -> the 32 result words with SET_ID 0
    return run_set_detail(samples, regs, round_nearest)["words"]
