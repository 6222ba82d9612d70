#!/usr/bin/env python3
# Channelizer fixed-point model and vector writer

import argparse
import math
import os
import sys

import numpy as np

COLUMN = 64
BINS = 48
WORK_BITS = 20


def nearest(value):
    fraction = value - math.floor(value)
    assert abs(fraction - 0.5) > 1e-6, "tie in a table value"
    return int(math.floor(value + 0.5))


WINDOW = [min(4095, nearest(4096 * math.sin(math.pi * n / 64) ** 2)) for n in range(COLUMN)]
TWIDDLE_REAL = [nearest(1024 * math.cos(2 * math.pi * u / 64)) for u in range(32)]
TWIDDLE_IMAG = [nearest(-1024 * math.sin(2 * math.pi * u / 64)) for u in range(32)]


def bit_reverse(n):
    return int(f"{n:06b}"[::-1], 2)


def check_range(value):
    limit = 1 << (WORK_BITS - 1)
    assert -limit <= value < limit, f"work value {value} exceeds {WORK_BITS} bits"


def transform(samples, ties=None):
    """Window, bit-reversed store and radix-2 stages of one column of (I, Q) pairs.

    ties, if given, counts the products that round an exact half (real, imaginary).
    """
    real = [0] * COLUMN
    imag = [0] * COLUMN
    for n, (sample_i, sample_q) in enumerate(samples):
        real[bit_reverse(n)] = (sample_i * WINDOW[n]) >> 12
        imag[bit_reverse(n)] = (sample_q * WINDOW[n]) >> 12

    for stage in range(6):
        span = 1 << stage
        for base in range(0, COLUMN, 2 * span):
            for j in range(span):
                a = base + j
                b = a + span
                u = j * 32 // span
                sum_real = TWIDDLE_REAL[u] * real[b] - TWIDDLE_IMAG[u] * imag[b]
                sum_imag = TWIDDLE_REAL[u] * imag[b] + TWIDDLE_IMAG[u] * real[b]
                if ties is not None:
                    ties[0] += sum_real % 1024 == 512
                    ties[1] += sum_imag % 1024 == 512
                turn_real = (sum_real + 512) >> 10
                turn_imag = (sum_imag + 512) >> 10
                real[a], real[b] = real[a] + turn_real, real[a] - turn_real
                imag[a], imag[b] = imag[a] + turn_imag, imag[a] - turn_imag
                for value in (real[a], real[b], imag[a], imag[b]):
                    check_range(value)
    return real, imag


def saturate(value, shift):
    return max(-16, min(15, value >> shift))


def column_words(samples, shift):
    """Eight 64-bit bank words of one column."""
    real, imag = transform(samples)
    words = []
    for bank in range(8):
        word = 0
        for i in range(6):
            index = (6 * bank + i + 40) % COLUMN
            field = (saturate(real[index], shift) & 31) | ((saturate(imag[index], shift) & 31) << 5)
            word |= field << (10 * i)
        words.append(word)
    return words


# Control flags of a stimulus line, applied before its sample
RESTART = 1
RESET = 2
SET_SHIFT = 4
DISABLED = 8


def run_model(lines, shift):
    """Columns that the channelizer writes for a list of (i, q, flags, shift) lines."""
    columns = []
    pending = []
    column_shift = shift
    just_complete = False
    for sample_i, sample_q, flags, new_shift in lines:
        if flags & SET_SHIFT:
            shift = new_shift
        # A stop one sample after a full column comes while its transform runs
        if flags & (RESTART | RESET | DISABLED):
            if just_complete:
                columns.pop()
            pending = []
        just_complete = False
        if flags & DISABLED:
            continue
        if not pending:
            column_shift = shift
        pending.append((sample_i, sample_q))
        if len(pending) == COLUMN:
            columns.append((column_words(pending, column_shift), pending))
            pending = []
            just_complete = True
    return columns


def tone(n, frequency, amplitude, phase=0.0):
    angle = 2 * math.pi * frequency * n / COLUMN + phase
    return amplitude * math.cos(angle), amplitude * math.sin(angle)


def quantize(value):
    return max(-2048, min(2047, int(round(value))))


def make_column(rng, kind):
    """64 samples of one test column."""
    # Draw random columns until one rounds exact halves in both parts
    if kind == "rounding_ties":
        while True:
            samples = make_column(rng, "random")
            ties = [0, 0]
            transform(samples, ties)
            if min(ties) >= 2:
                return samples
    samples = []
    for n in range(COLUMN):
        if kind == "bin_tone":
            value_i, value_q = tone(n, 5, 1500)
        elif kind == "between_bins":
            value_i, value_q = tone(n, -10.5, 1800, 0.3)
        elif kind == "two_tones_noise":
            first = tone(n, 17, 900, 1.0)
            second = tone(n, -23.25, 600, 2.0)
            value_i = first[0] + second[0] + rng.normal(0, 40)
            value_q = first[1] + second[1] + rng.normal(0, 40)
        elif kind == "full_scale_noise":
            value_i = rng.integers(-2048, 2048)
            value_q = rng.integers(-2048, 2048)
        elif kind == "negative_full_scale":
            value_i, value_q = -2048, -2048
        elif kind == "positive_full_scale":
            value_i, value_q = 2047, 2047
        elif kind == "edge_tone":
            value_i, value_q = tone(n, 24, 2047, 0.7)
        elif kind == "weak_noise":
            value_i = rng.normal(0, 3)
            value_q = rng.normal(0, 3)
        else:
            frequency = rng.uniform(-32, 32)
            value_i, value_q = tone(n, frequency, rng.uniform(200, 2000), rng.uniform(0, 6.3))
            value_i += rng.normal(0, 60)
            value_q += rng.normal(0, 60)
        samples.append((quantize(value_i), quantize(value_q)))
    return samples


def slow_stimulus(rng):
    """Realistic sample spacing with control changes between samples."""
    lines = []

    def add(kind, flags=0, shift=0, count=COLUMN):
        samples = make_column(rng, kind)[:count]
        for index, (sample_i, sample_q) in enumerate(samples):
            lines.append((sample_i, sample_q, flags if index == 0 else 0, shift))

    # Samples before the enable are ignored
    for _ in range(5):
        lines.append((int(rng.integers(-2048, 2048)), int(rng.integers(-2048, 2048)), DISABLED, 0))
    add("bin_tone")
    add("between_bins")
    add("two_tones_noise", SET_SHIFT, 6)
    add("full_scale_noise", SET_SHIFT, 0)
    add("negative_full_scale", SET_SHIFT, 15)
    add("positive_full_scale", SET_SHIFT, 11)
    add("edge_tone", SET_SHIFT, 8)
    # Drop a partial column with a disable, then with a receiver reset
    add("random", 0, 0, 20)
    add("weak_noise", RESTART | SET_SHIFT, 1)
    add("random", SET_SHIFT, 2, 37)
    add("random", RESET)
    # Drop a complete column while its transform runs
    add("random")
    add("bin_tone", RESTART)
    # Change the shift in the middle of a column; it applies from the next one
    add("random", 0, 0, 30)
    lines.append((100, -100, SET_SHIFT, 4))
    add("random", 0, 0, 33)
    add("two_tones_noise")
    add("rounding_ties", SET_SHIFT, 0)
    add("rounding_ties", SET_SHIFT, 3)
    # Disable for a while
    for _ in range(3):
        lines.append((int(rng.integers(-2048, 2048)), int(rng.integers(-2048, 2048)), DISABLED, 0))
    add("random")
    return lines


def fast_stimulus(rng):
    """Back-to-back columns at a shorter sample spacing, no control changes."""
    lines = []
    kinds = ["random", "full_scale_noise", "two_tones_noise", "between_bins", "random", "edge_tone"]
    for kind in kinds:
        for sample_i, sample_q in make_column(rng, kind):
            lines.append((sample_i, sample_q, 0, 0))
    return lines


def write_vectors(directory, name, lines, shift):
    columns = run_model(lines, shift)
    # The first word of each file is its count
    with open(os.path.join(directory, f"{name}_samples.hex"), "w") as out:
        out.write(f"{len(lines):x}\n")
        for sample_i, sample_q, flags, new_shift in lines:
            out.write(f"{sample_i & 0xFFF:03x} {sample_q & 0xFFF:03x} {flags:x} {new_shift:x}\n")
    # Full-precision transform output, word by buffer address
    with open(os.path.join(directory, f"{name}_spectra.hex"), "w") as out:
        out.write(f"{len(columns):x}\n")
        for _, samples in columns:
            real, imag = transform(samples)
            for value_real, value_imag in zip(real, imag):
                out.write(f"{((value_imag & 0xFFFFF) << 20) | (value_real & 0xFFFFF):010x}\n")
    with open(os.path.join(directory, f"{name}_columns.hex"), "w") as out:
        out.write(f"{len(columns):x}\n")
        for words, _ in columns:
            out.write("".join(f"{word:016x}" for word in reversed(words)) + "\n")
    print(f"model: {name}: {len(lines)} samples, {len(columns)} columns")


ROM_HEADER = "// {title}, generated by tests/unit/channelizer/fixed_point_model.py --roms\n"


def window_rom():
    text = ROM_HEADER.format(title="Window ROM")
    text += "\nmodule channelizer_window_rom (\n"
    text += "  input  logic [5:0]  index,\n"
    text += "  output logic [11:0] weight\n"
    text += ");\n\n"
    text += "  always_comb begin\n"
    text += "    case (index)\n"
    for n, value in enumerate(WINDOW):
        text += f"      6'd{n}: weight = 12'd{value};\n"
    text += "    endcase\n"
    text += "  end\n\nendmodule\n"
    return text


def signed_literal(width, value):
    return f"-{width}'sd{-value}" if value < 0 else f"{width}'sd{value}"


def twiddle_rom():
    text = ROM_HEADER.format(title="Twiddle ROM")
    text += "\nmodule fft_twiddle_rom (\n"
    text += "  input  logic [4:0]         index,\n"
    text += "  output logic signed [11:0] twiddle_real,\n"
    text += "  output logic signed [11:0] twiddle_imag\n"
    text += ");\n\n"
    text += "  always_comb begin\n"
    text += "    case (index)\n"
    for u in range(32):
        text += f"      5'd{u}: begin\n"
        text += f"        twiddle_real = {signed_literal(12, TWIDDLE_REAL[u])};\n"
        text += f"        twiddle_imag = {signed_literal(12, TWIDDLE_IMAG[u])};\n"
        text += "      end\n"
    text += "    endcase\n"
    text += "  end\n\nendmodule\n"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", help="folder for the vector files")
    parser.add_argument("--roms", help="folder to write the ROM sources into")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    if args.roms:
        for name, text in (("channelizer_window_rom.sv", window_rom()), ("fft_twiddle_rom.sv", twiddle_rom())):
            with open(os.path.join(args.roms, name), "w") as out:
                out.write(text)
            print(f"model: wrote {name}")

    if args.out:
        rng = np.random.default_rng(args.seed)
        write_vectors(args.out, "slow", slow_stimulus(rng), 8)
        write_vectors(args.out, "fast", fast_stimulus(rng), 8)
    return 0


if __name__ == "__main__":
    sys.exit(main())
