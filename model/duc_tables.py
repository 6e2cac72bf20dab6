# ---------------------------------------------------------------
# duc_tables.py
# Codec, NCO and halfband tables
# ---------------------------------------------------------------

import math

# Codec step table and index adjustment
STEP_ENTRIES = 64
INDEX_ADJUST = (-1, -1, -1, -1, 2, 4, 6, 8)


def step_table():
    return [int(round(16 * 2 ** (10 * i / 63))) for i in range(STEP_ENTRIES)]


# NCO quarter-wave table
QUARTER_ENTRIES = 256
SINE_AMPLITUDE = 32767


def quarter_sine():
    angles = [2 * math.pi * (a + 0.5) / (4 * QUARTER_ENTRIES) for a in range(QUARTER_ENTRIES)]
    return [int(round(SINE_AMPLITUDE * math.sin(angle))) for angle in angles]


# Halfband interpolators
HALFBAND_BETA = 5.0
COEFF_ONE = 1 << 15


def bessel_i0(value):
    total = 1.0
    term = 1.0
    for k in range(1, 40):
        term *= (value / (2 * k)) ** 2
        total += term
    return total


def kaiser(length, beta):
    middle = (length - 1) / 2
    return [bessel_i0(beta * math.sqrt(1 - ((n - middle) / middle) ** 2)) / bessel_i0(beta) for n in range(length)]


def sinc(value):
    return 1.0 if value == 0 else math.sin(math.pi * value) / (math.pi * value)


def halfband_odd_taps(taps):
    """Distinct odd-phase coefficients, outermost first, in interpolator gain (sum of the 2K taps = 2^15)."""
    if taps % 4 != 3:
        raise ValueError("halfband length must be 4K-1")
    half = (taps - 1) // 2
    window = kaiser(taps, HALFBAND_BETA)
    odd = [sinc(offset / 2.0) * window[offset + half] for offset in range(-half, half + 1) if offset % 2]
    distinct = odd[: len(odd) // 2]
    scaled = [int(round(c * COEFF_ONE / (2 * sum(distinct)))) for c in distinct]
    scaled[-1] += COEFF_ONE // 2 - sum(scaled)
    return scaled


HALFBAND_LENGTHS = (11, 15, 19, 23)
HB2_TAPS = 11
HB3_TAPS = 19
