# Telegram generator

import math
from dataclasses import dataclass

import numpy as np

from channelizer import COLUMN, channelize
from patterns import BURSTS, PILOTS, SYMBOLS
from viterbi import encode, frame_bits


@dataclass
class Telegram:
    payload: bytes
    pattern: list           # 24 (distance, base_bin) entries
    anchor: int             # absolute column of the last symbol
    offset: int             # frequency offset 0 to 23
    fraction: float = 0.0   # sub-bin offset d, in bins
    es_n0_db: float = 8.0
    shift: int = 0          # timing offset in samples, 32 for half a symbol
    phase: float = 0.0
    crc_error: int = 0
    drift: float = 0.0      # frequency change across the telegram, in bins

    def burst_start(self, k):
        return self.anchor - self.pattern[k][0]

    def burst_bin(self, k):
        return self.pattern[k][1] + self.offset


def burst_symbols(payload, pilot_position, pilot_bits, crc_error=0):
    """Data bits of the 36 symbols of each burst, pilots included."""
    code = encode(frame_bits(payload, crc_error))
    bursts = []
    for k in range(BURSTS):
        bits = []
        m = 0
        for n in range(SYMBOLS):
            if pilot_position <= n < pilot_position + PILOTS:
                bits.append((pilot_bits >> (n - pilot_position)) & 1)
            else:
                bits.append(code[24 * m + k])
                m += 1
        bursts.append(bits)
    return bursts, code


def symbol_value(bit, n):
    return (1 - 2 * bit) * (1j ** (n % 4))


def amplitude(es_n0_db, noise_sigma):
    """Tone amplitude for Es/N0 = 64 A^2 / (2 sigma^2), sigma per noise component."""
    return math.sqrt(10 ** (es_n0_db / 10) * 2 * noise_sigma ** 2 / COLUMN)


def synthesize(columns, telegrams, pilot_position, pilot_bits, noise_sigma, rng, tone=None, noise=True):
    """12-bit I and Q samples (len(columns), 64) of the given absolute columns."""
    columns = np.asarray(columns, dtype=np.int64)
    sample = columns[:, None] * COLUMN + np.arange(COLUMN)[None, :]
    signal = np.zeros(sample.shape, dtype=np.complex128)
    for telegram in telegrams:
        bursts, _ = burst_symbols(telegram.payload, pilot_position, pilot_bits, telegram.crc_error)
        level = amplitude(telegram.es_n0_db, noise_sigma)
        first = telegram.burst_start(0) * COLUMN
        span = (telegram.anchor + 1) * COLUMN - first
        middle = first + span / 2
        rate = telegram.drift / span / COLUMN
        for k in range(BURSTS):
            start = telegram.burst_start(k) * COLUMN + telegram.shift
            index = (sample - start) // COLUMN
            inside = (index >= 0) & (index < SYMBOLS)
            if not inside.any():
                continue
            values = np.array([symbol_value(b, n) for n, b in enumerate(bursts[k])])
            frequency = (telegram.burst_bin(k) - 24 + telegram.fraction) / COLUMN
            sweep = rate * (sample - middle) ** 2 / 2
            carrier = np.exp(1j * (2 * math.pi * (frequency * sample + sweep) + telegram.phase))
            signal += np.where(inside, level * values[np.clip(index, 0, SYMBOLS - 1)] * carrier, 0)
    if tone is not None:
        tone_bin, tone_level = tone
        signal += tone_level * np.exp(2j * math.pi * (tone_bin - 24 + 0.3) / COLUMN * sample)
    noise = rng.normal(0.0, noise_sigma if noise else 0.0, size=sample.shape + (2,))
    samples_i = np.clip(np.floor(signal.real + noise[..., 0] + 0.5), -2048, 2047).astype(np.int64)
    samples_q = np.clip(np.floor(signal.imag + noise[..., 1] + 0.5), -2048, 2047).astype(np.int64)
    return samples_i, samples_q


def telegram_columns(telegram):
    """Absolute columns that hold a part of the telegram."""
    extra = 1 if telegram.shift else 0
    cols = set()
    for k in range(BURSTS):
        start = telegram.burst_start(k)
        cols.update(range(start, start + SYMBOLS + extra))
    return sorted(cols)


def spectrogram(columns, telegrams, pilot_position, pilot_bits, noise_sigma, fft_shift, rng, noise=True):
    samples_i, samples_q = synthesize(columns, telegrams, pilot_position, pilot_bits, noise_sigma, rng,
                                      noise=noise)
    return channelize(samples_i, samples_q, fft_shift)
