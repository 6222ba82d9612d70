# Channelizer and bank word packing

import math

import numpy as np

COLUMN = 64
BINS = 48
BANKS = 8
BINS_PER_BANK = 6


def nearest(value):
    return int(math.floor(value + 0.5))


# Build the window and twiddle tables
WINDOW = [min(4095, nearest(4096 * math.sin(math.pi * n / 64) ** 2)) for n in range(64)]
TWIDDLE_RE = [nearest(1024 * math.cos(2 * math.pi * u / 64)) for u in range(32)]
TWIDDLE_IM = [nearest(-1024 * math.sin(2 * math.pi * u / 64)) for u in range(32)]
BITREV = [int(f"{n:06b}"[::-1], 2) for n in range(64)]


def fft_columns(samples_i, samples_q):
    """Integer FFT of whole columns; inputs are (columns, 64) arrays of 12-bit samples."""
    samples_i = np.asarray(samples_i, dtype=np.int64).reshape(-1, COLUMN)
    samples_q = np.asarray(samples_q, dtype=np.int64).reshape(-1, COLUMN)
    window = np.array(WINDOW, dtype=np.int64)

    # Window and store in bit-reversed order
    xr = np.empty_like(samples_i)
    xi = np.empty_like(samples_q)
    xr[:, BITREV] = (samples_i * window) >> 12
    xi[:, BITREV] = (samples_q * window) >> 12

    # Run the radix-2 stages in place
    for stage in range(6):
        span = 1 << stage
        for base in range(0, COLUMN, 2 * span):
            for j in range(span):
                u = j * 32 // span
                wr = TWIDDLE_RE[u]
                wi = TWIDDLE_IM[u]
                a = base + j
                b = a + span
                tr = (wr * xr[:, b] - wi * xi[:, b] + 512) >> 10
                ti = (wr * xi[:, b] + wi * xr[:, b] + 512) >> 10
                ar = xr[:, a].copy()
                ai = xi[:, a].copy()
                xr[:, a] = ar + tr
                xi[:, a] = ai + ti
                xr[:, b] = ar - tr
                xi[:, b] = ai - ti
    return xr, xi


def channelize(samples_i, samples_q, fft_shift):
    """Spectrogram columns as an int array (columns, 48, 2) of 5-bit I and Q."""
    xr, xi = fft_columns(samples_i, samples_q)
    index = [(m + 40) % 64 for m in range(BINS)]
    out = np.empty((xr.shape[0], BINS, 2), dtype=np.int64)
    out[:, :, 0] = np.clip(xr[:, index] >> fft_shift, -16, 15)
    out[:, :, 1] = np.clip(xi[:, index] >> fft_shift, -16, 15)
    return out


def pack_bank(column_bins, bank):
    """64-bit word of one bank from a (48, 2) column."""
    word = 0
    for i in range(BINS_PER_BANK):
        bin_i, bin_q = column_bins[bank * BINS_PER_BANK + i]
        word |= ((int(bin_i) & 31) | ((int(bin_q) & 31) << 5)) << (10 * i)
    return word


def pack_column(column_bins):
    return [pack_bank(column_bins, bank) for bank in range(BANKS)]


def unpack_bank(word):
    """Six (I, Q) pairs of a bank word, as signed values."""
    pairs = []
    for i in range(BINS_PER_BANK):
        field = (word >> (10 * i)) & 0x3FF
        bin_i = field & 31
        bin_q = field >> 5
        pairs.append((bin_i - 32 if bin_i > 15 else bin_i, bin_q - 32 if bin_q > 15 else bin_q))
    return pairs
