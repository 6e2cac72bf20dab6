# ---------------------------------------------------------------
# duc_tables.py
# Codec, NCO and halfband tables
# ---------------------------------------------------------------

import numpy as np

# Codec step table and index adjustment
STEP_ENTRIES = 64
INDEX_ADJUST = (-1, -1, -1, -1, 2, 4, 6, 8)


def step_table():
    return [int(round(16 * 2 ** (10 * i / 63))) for i in range(STEP_ENTRIES)]


# NCO quarter-wave table
QUARTER_ENTRIES = 256
SINE_AMPLITUDE = 32767


def quarter_sine():
    angles = 2 * np.pi * (np.arange(QUARTER_ENTRIES) + 0.5) / (4 * QUARTER_ENTRIES)
    return [int(round(SINE_AMPLITUDE * np.sin(a))) for a in angles]


# Halfband interpolators
HALFBAND_BETA = 5.0
COEFF_ONE = 1 << 15


def halfband_odd_taps(taps):
    """Distinct odd-phase coefficients, outermost first, in interpolator gain (sum of the 2K taps = 2^15)."""
    if taps % 4 != 3:
        raise ValueError("halfband length must be 4K-1")
    half = (taps - 1) // 2
    offsets = np.arange(-half, half + 1)
    window = np.kaiser(taps, HALFBAND_BETA)
    ideal = np.sinc(offsets / 2.0) * window
    odd = ideal[(offsets % 2) != 0]
    distinct = odd[: len(odd) // 2]
    scaled = [int(round(c * COEFF_ONE / (2 * distinct.sum()))) for c in distinct]
    scaled[-1] += COEFF_ONE // 2 - sum(scaled)
    return scaled


HALFBAND_LENGTHS = (11, 15, 19, 23)
HB2_TAPS = 11
HB3_TAPS = 19
