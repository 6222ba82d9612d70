# Demodulator

import math

import numpy as np

from patterns import BURSTS, PILOTS, SYMBOLS, pattern_table
from search import pair_sums

TURN = 65536
QUARTER = 16384
STEPS = 14
ANGLES = [int(math.floor(TURN * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5)) for i in range(STEPS)]


def vector_angle(x, y):
    """CORDIC vectoring: angle of (x, y) in units of 1/65536 turn."""
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
    return z % TURN


def rotate(x, y, angle):
    """CORDIC rotation of (x, y) by angle units, gain not removed."""
    angle %= TURN
    quarters = ((angle + 8192) % TURN) >> 14
    for _ in range(quarters):
        x, y = -y, x
    z = ((angle - QUARTER * quarters + 8192) % TURN) - 8192
    for i in range(STEPS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
    return x, y


def data_positions(pilot_position):
    return [n for n in range(SYMBOLS) if not pilot_position <= n < pilot_position + PILOTS]


def demodulate_burst(symbols, pilot_position, pilot_bits, freq_i, freq_q, freq_shift, trace=None):
    """Soft bits of the 30 data symbols of one burst from its 36 (I, Q) symbol values."""
    pilots = np.array(symbols[pilot_position:pilot_position + PILOTS], dtype=np.int64)
    s = pair_sums(pilots, pilot_bits)
    wx = int(s[0]) + (freq_i >> freq_shift)
    wy = int(s[1]) + (freq_q >> freq_shift)
    step = vector_angle(wx, wy)

    # Remove frequency and MSK turn from the pilots
    vx = 0
    vy = 0
    for j in range(PILOTS):
        n = pilot_position + j
        bi, bq = symbols[n]
        rx, ry = rotate(16 * bi, 16 * bq, -(n * step + QUARTER * n))
        sign = 1 - 2 * ((pilot_bits >> j) & 1)
        vx += sign * rx
        vy += sign * ry
    phase = vector_angle(vx, vy)

    # Turn each data symbol back and take the real part
    soft = []
    for n in data_positions(pilot_position):
        bi, bq = symbols[n]
        rx, _ = rotate(16 * bi, 16 * bq, -(phase + n * step + QUARTER * n))
        soft.append(max(-8, min(7, (-rx) >> 6)))
    if trace is not None:
        trace.append({"pair_sum": (int(s[0]), int(s[1])), "w": (wx, wy), "step": step,
                      "v": (vx, vy), "phase": phase})
    return soft


def demodulate(ring, pattern_memory, detection, config, trace=None):
    """720 soft bits in code bit order for one detection."""
    distance, base_bin = pattern_table(pattern_memory)
    soft = [0] * (BURSTS * 30)
    for k in range(BURSTS):
        start = detection.anchor - int(distance[detection.pattern, k])
        bin_index = int(base_bin[detection.pattern, k]) + detection.offset
        symbols = [ring.bin_value(start + n, bin_index) for n in range(SYMBOLS)]
        burst = demodulate_burst(symbols, config["pilot_position"], config["pilot_bits"],
                                 detection.freq_i, detection.freq_q, config["freq_shift"], trace)
        for m, value in enumerate(burst):
            soft[24 * m + k] = value
    return soft

