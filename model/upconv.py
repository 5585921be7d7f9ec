"""Bit-exact model of upconv: CIC interpolator, NCO, quadrant mixer and DAC register."""

import math

import numpy as np

CIC_ORDER = 4

# per order: largest shift s_max, integrator width 16 + s_max, mantissa for BB_PERIOD 1800 (units of 2^-8)
ORDER_TABLE = {
    4: (29, 188),
    5: (39, 214),
    6: (49, 244),
}
MANTISSA_SHIFT = 8
LOG2_RATIO = {32: 4, 64: 5, 128: 6, 256: 7, 512: 8, 1024: 9}
WINDOW_BITS = 18

PHASE_BITS = 32
TABLE_BITS = 6
FRACTION_BITS = 8
SLOPE_DROP = 6
PI_HALF = 201           # pi/2 in units of 2^-7
NCO_STAGES = 5
AMPLITUDE = 32764
OUTPUT_SHIFT = 17


def sine_table():
    size = 1 << TABLE_BITS
    return [int(math.floor(AMPLITUDE * math.sin((k + 0.5) * math.pi / (2 * size)) + 0.5)) for k in range(size)]


TABLE = np.array(sine_table(), dtype=np.int64)


def comb_stages(order):
    return (order - 1 + 1) // 2


def latency(order=CIC_ORDER):
    """Cycles from hb_valid to the first DAC register value that carries the sample."""
    return 4 + comb_stages(order) + order - 1


def width(order=CIC_ORDER):
    return 16 + ORDER_TABLE[order][0]


def gain_setting(bb_period, order=CIC_ORDER):
    """(use the mantissa, left shift of the last comb output) for one BB_PERIOD value."""
    top = ORDER_TABLE[order][0]
    if bb_period in LOG2_RATIO:
        return False, top - (order - 1) * LOG2_RATIO[bb_period]
    return True, 0


def residual_gain_db(order=CIC_ORDER):
    top, mantissa = ORDER_TABLE[order]
    gain = mantissa / 2.0 ** MANTISSA_SHIFT * 900.0 ** (order - 1) / 2.0 ** top
    return 20 * math.log10(gain * AMPLITUDE / 32768)


def nco_value(phase):
    """sin and cos for an array of 32-bit phases (first-order corrected quarter-wave table)."""
    phase = np.asarray(phase, dtype=np.int64)
    size = 1 << TABLE_BITS
    quadrant = (phase >> (PHASE_BITS - 2)) & 3
    index = (phase >> (PHASE_BITS - 2 - TABLE_BITS)) & (size - 1)
    fraction = (phase >> (PHASE_BITS - 2 - TABLE_BITS - FRACTION_BITS)) & ((1 << FRACTION_BITS) - 1)
    s = TABLE[index]
    c = TABLE[size - 1 - index]
    offset = 2 * fraction + 1 - (1 << FRACTION_BITS)
    shift = 7 + FRACTION_BITS + 1 + TABLE_BITS - SLOPE_DROP
    correction_s = (offset * (c >> SLOPE_DROP) * PI_HALF + (1 << (shift - 1))) >> shift
    correction_c = (offset * (s >> SLOPE_DROP) * PI_HALF + (1 << (shift - 1))) >> shift
    s1 = s + correction_s
    c1 = c - correction_c
    sin = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [s1, c1, -s1], -c1)
    cos = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [c1, -s1, -c1], s1)
    return sin, cos


def segment_sum(values, clear):
    """Exclusive running sum that restarts after every cycle with clear set.

    Element t is the sum of values[s..t-1], where s is one past the last clear
    before t (0 if none). Works for uint64 (wrapping) and object arrays.
    """
    cycles = len(values)
    total = np.zeros(cycles + 1, dtype=values.dtype)
    total[1:] = np.cumsum(values)
    start = np.zeros(cycles, dtype=np.int64)
    marks = np.flatnonzero(clear[:-1]) + 1
    start[marks] = marks
    np.maximum.accumulate(start, out=start)
    return total[:cycles] - total[start]


def cic(valid, data, clear, bb_period, order=CIC_ORDER, reset=None):
    """One CIC channel. Returns the top WINDOW_BITS of the last integrator for every cycle."""
    cycles = len(valid)
    top, mantissa = ORDER_TABLE[order]
    bits = 16 + top
    combs = order - 1
    stages = comb_stages(order)
    clear_index = np.flatnonzero(clear)

    # decoded setting register, loaded every cycle, reset value for 1800
    register = np.concatenate([[1800], np.asarray(bb_period[:-1], dtype=np.int64)])
    if reset is not None:
        register[1:][np.asarray(reset[:-1], dtype=bool)] = 1800

    # comb pipeline, one sample at a time
    hold_changes = []
    state = [0] * combs
    samples = np.flatnonzero(valid)
    events = sorted([(int(t), 1) for t in samples] + [(int(t), 0) for t in clear_index])
    for t0, kind in events:
        if kind == 0:
            state = [0] * combs
            hold_changes.append((t0 + 1, 0))
            continue
        position = np.searchsorted(clear_index, t0)
        if position < len(clear_index) and clear_index[position] <= t0 + stages:
            continue
        use_mantissa, _ = gain_setting(int(register[t0]), order)
        x = int(data[t0])
        if use_mantissa:
            x = (x * mantissa + (1 << (MANTISSA_SHIFT - 1))) >> MANTISSA_SHIFT
        for k in range(combs):
            x, state[k] = x - state[k], x
        _, shift = gain_setting(int(register[min(t0 + stages, cycles - 1)]), order)
        hold_changes.append((t0 + stages + 1, (x << shift) % (1 << bits)))

    dtype = np.uint64 if bits <= 64 else object
    hold = np.zeros(cycles, dtype=dtype)
    marks = np.zeros(cycles, dtype=bool)
    for t, value in sorted(hold_changes, key=lambda item: item[0]):
        if t < cycles:
            hold[t] = value
            marks[t] = True
    index = np.where(marks, np.arange(cycles), 0)
    np.maximum.accumulate(index, out=index)
    hold = hold[index]

    stage = hold
    for _ in range(combs):
        stage = segment_sum(stage, clear)
        if dtype is object:
            stage = stage % (1 << bits)
    if dtype is object:
        window = np.array([int(v) >> (bits - WINDOW_BITS) for v in stage], dtype=np.int64)
    else:
        stage = stage & np.uint64((1 << bits) - 1)
        window = (stage >> np.uint64(bits - WINDOW_BITS)).astype(np.int64)
    window = np.where(window >= 1 << (WINDOW_BITS - 1), window - (1 << WINDOW_BITS), window)
    return window


def run(hb_valid, hb_re, hb_im, realign, tx_active, bb_period, nco_freq, order=CIC_ORDER, reset=None,
        offset_binary=None):
    """Cycle model. Inputs are per-cycle arrays; returns dac_data per cycle (signed).

    reset[t] set means rst_n low through the edge that ends cycle t: it acts as a
    clear and also returns the decoded BB_PERIOD setting to its reset value.
    offset_binary (CTRL bit 1, one value or per cycle) inverts bit 15 of the
    word that the DAC register loads, the zeros of a clear included; the word
    then reads as signed, so 0 becomes -32768. A reset still clears it to 0.
    """
    cycles = len(hb_valid)
    clear = np.asarray(realign, dtype=bool) | ~np.asarray(tx_active, dtype=bool)
    if reset is not None:
        clear = clear | np.asarray(reset, dtype=bool)
    valid = np.asarray(hb_valid, dtype=bool) & ~clear
    bb_period = np.asarray(bb_period, dtype=np.int64)

    v_i = cic(valid, hb_re, clear, bb_period, order, reset)
    v_q = cic(valid, hb_im, clear, bb_period, order, reset)

    phase = segment_sum(np.asarray(nco_freq, dtype=np.uint64), clear) & np.uint64(0xFFFFFFFF)
    sin = np.zeros(cycles, dtype=np.int64)
    cos = np.zeros(cycles, dtype=np.int64)
    s, c = nco_value(phase.astype(np.int64))
    sin[NCO_STAGES:] = s[:cycles - NCO_STAGES]
    cos[NCO_STAGES:] = c[:cycles - NCO_STAGES]

    total = np.zeros(cycles, dtype=np.int64)
    total[2:] = v_i[:-2] * cos[:-2] - v_q[:-2] * sin[:-2]
    value = np.clip((total + (1 << (OUTPUT_SHIFT - 1))) >> OUTPUT_SHIFT, -32768, 32767)

    # a sample arrives at the DAC register L-1 cycles after hb_valid unless a clear came between
    depth = latency(order) - 1
    arrive = np.zeros(cycles, dtype=bool)
    for t0 in np.flatnonzero(valid):
        t = t0 + depth
        if t < cycles and not clear[t0:t].any():
            arrive[t] = True
    # the output is held at zero from a clear (or reset) until the next arrival
    times = np.arange(cycles)
    last_clear = np.maximum.accumulate(np.where(clear, times, -1))
    last_arrive = np.maximum.accumulate(np.where(arrive, times, -2))
    load_zero = last_clear >= last_arrive
    dac = np.zeros(cycles, dtype=np.int64)
    dac[1:] = np.where(load_zero[:-1], 0, value[:-1])
    if offset_binary is not None:
        invert = np.broadcast_to(np.asarray(offset_binary, dtype=bool), (cycles,))
        dac[1:] = np.where(invert[:-1], dac[1:] ^ -32768, dac[1:])
        if reset is not None:
            dac[1:][np.asarray(reset[:-1], dtype=bool)] = 0
    return dac


def write_sine_rom(path):
    size = 1 << TABLE_BITS
    lines = [
        "// generated by model/upconv.py (python3 model/upconv.py rtl/upconv_sine.sv), do not edit",
        "module upconv_sine (",
        f"    input  logic [{TABLE_BITS - 1}:0] index,",
        "    output logic [14:0] value",
        ");",
        "",
        "    always_comb begin",
        "        case (index)",
    ]
    for k, v in enumerate(sine_table()):
        lines.append(f"            {TABLE_BITS}'d{k}: value = 15'd{v};")
    lines += [
        "        endcase",
        "    end",
        "",
        "endmodule",
        "",
    ]
    assert len(sine_table()) == size
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    import sys

    write_sine_rom(sys.argv[1])
