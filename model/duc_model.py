# ---------------------------------------------------------------
# duc_model.py
# Bit-exact reference model of the antenna signal path
# ---------------------------------------------------------------

from collections import namedtuple

import duc_tables as tables

STEP_TABLE = tables.step_table()
QUARTER_SINE = tables.quarter_sine()
HALFBAND = {taps: tables.halfband_odd_taps(taps) for taps in tables.HALFBAND_LENGTHS}

SAMPLES_PER_BLOCK = 64
NCO_STEPS_PER_PERIOD = 256
DAC_SAMPLES_PER_PERIOD = 512
PHASE_MODULUS = 1 << 32

CarrierRun = namedtuple("CarrierRun", "carrier start stop blocks freq phase gain k0")


def sat16(value):
    return max(-32768, min(32767, value))


# ---------------------------------------------------------------
# Decoder
# ---------------------------------------------------------------
def decode_frame(codes):
    predictor = 0
    index = 0
    samples = []
    for code in codes:
        magnitude = code & 7
        delta = ((2 * magnitude + 1) * STEP_TABLE[index]) >> 3
        if code & 8:
            predictor = sat16(predictor - delta)
        else:
            predictor = sat16(predictor + delta)
        index = min(63, max(0, index + tables.INDEX_ADJUST[magnitude]))
        samples.append(predictor)
    return samples


# ---------------------------------------------------------------
# Halfband interpolator
# ---------------------------------------------------------------
def halfband(samples, taps):
    half = (taps + 1) // 4
    distinct = HALFBAND[taps]
    odd_taps = distinct + distinct[::-1]
    out = []
    for m in range(len(samples)):
        out.append(samples[m - half] if m >= half else (0, 0))
        acc_i = 0
        acc_q = 0
        for j, coeff in enumerate(odd_taps):
            if m - j >= 0:
                acc_i += coeff * samples[m - j][0]
                acc_q += coeff * samples[m - j][1]
        out.append((sat16((acc_i + (1 << 14)) >> 15), sat16((acc_q + (1 << 14)) >> 15)))
    return out


# ---------------------------------------------------------------
# NCO, mixer and gain
# ---------------------------------------------------------------
def _quarter_lookup(index):
    quadrant = (index >> 8) & 3
    address = index & 255
    value = QUARTER_SINE[address] if quadrant in (0, 2) else QUARTER_SINE[255 - address]
    return value if quadrant < 2 else -value


def nco_sincos(theta):
    index = (theta >> 22) & 1023
    return _quarter_lookup(index), _quarter_lookup((index + 256) & 1023)


def carrier_stream(blocks, freq, phase, gain, k0, hb1_taps):
    chain_input = []
    for block in blocks:
        chain_input.extend(block if block is not None else [(0, 0)] * SAMPLES_PER_BLOCK)
    hb2_out = halfband(halfband(chain_input, hb1_taps), tables.HB2_TAPS)
    out = []
    for j, (i_in, q_in) in enumerate(hb2_out):
        theta = (phase + freq * (NCO_STEPS_PER_PERIOD * k0 + j)) % PHASE_MODULUS
        sine, cosine = nco_sincos(theta)
        i_mix = sat16((i_in * cosine - q_in * sine + (1 << 14)) >> 15)
        q_mix = sat16((i_in * sine + q_in * cosine + (1 << 14)) >> 15)
        out.append((sat16((i_mix * gain + (1 << 13)) >> 14), sat16((q_mix * gain + (1 << 13)) >> 14)))
    return out


# ---------------------------------------------------------------
# Combiner, HB3 and DAC stream
# ---------------------------------------------------------------
def antenna_stream(runs, hb1_taps):
    periods = max(run.stop for run in runs)
    length = NCO_STEPS_PER_PERIOD * periods
    carriers = [[(0, 0)] * length for _ in range(2)]
    for run in runs:
        stream = carrier_stream(run.blocks, run.freq, run.phase, run.gain, run.k0, hb1_taps)
        first = NCO_STEPS_PER_PERIOD * run.start
        last = NCO_STEPS_PER_PERIOD * run.stop
        stream = stream[: last - first]
        carriers[run.carrier][first:last] = stream
    combined = [
        (sat16(a[0] + b[0]), sat16(a[1] + b[1])) for a, b in zip(carriers[0], carriers[1])
    ]
    hb3_out = halfband(combined, tables.HB3_TAPS)
    out = []
    for n, (i_out, q_out) in enumerate(hb3_out):
        valid = any(DAC_SAMPLES_PER_PERIOD * run.start <= n < DAC_SAMPLES_PER_PERIOD * run.stop for run in runs)
        data = ((q_out & 0xFFFF) << 16) | (i_out & 0xFFFF) if valid else 0
        out.append((valid, data))
    return out


# ---------------------------------------------------------------
# Output format
# ---------------------------------------------------------------
OFFSET_BINARY = 1
SWAP_IQ = 2


def format_zero(output_format):
    return 0x80008000 if output_format & OFFSET_BINARY else 0


def format_word(word, output_format):
    """A valid DAC word {Q, I} in the held format; I moves to bits 31:16 when swapped."""
    if output_format & SWAP_IQ:
        word = ((word & 0xFFFF) << 16) | (word >> 16)
    return word ^ format_zero(output_format)
