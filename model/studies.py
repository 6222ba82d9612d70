#!/usr/bin/env python3
# Detection and demodulation studies

import argparse
import math
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import packets as pk  # noqa: E402
from channelizer import BINS_PER_BANK, WINDOW, channelize, pack_column  # noqa: E402
from demodulator import demodulate  # noqa: E402
from malambo_model import Chip  # noqa: E402
from patterns import BURSTS, PILOTS, SYMBOLS, pattern_set, memory_image, pattern_table  # noqa: E402
from ring import COLUMNS, Ring  # noqa: E402
from search import OFFSETS, Detection, magnitude, score_all  # noqa: E402
from telegram import Telegram, amplitude, burst_symbols, spectrogram, synthesize, telegram_columns  # noqa: E402
from viterbi import check, decode  # noqa: E402

PILOT_POSITION = 15
PILOT_BITS = 0x30
NOISE_SIGMA = 128.0
FFT_SHIFT = 8
FREQ_SHIFT = 1
ANCHOR = 1700
PATTERNS = pattern_set(1)
MEMORY = memory_image(PATTERNS)


def config(freq_shift=FREQ_SHIFT):
    return {"pilot_position": PILOT_POSITION, "pilot_bits": PILOT_BITS, "freq_shift": freq_shift}


def telegram_ring(telegram, rng, noise_sigma=NOISE_SIGMA, fft_shift=FFT_SHIFT, noise=True):
    columns = telegram_columns(telegram)
    spec = spectrogram(columns, [telegram], PILOT_POSITION, PILOT_BITS, noise_sigma, fft_shift, rng, noise)
    ring = Ring()
    for column, bins in zip(columns, spec):
        for bank, word in enumerate(pack_column(bins)):
            ring.write_word(column, bank, word)
    return ring


def random_telegram(rng, es_n0_db, fraction=None, drift=0.0):
    pattern = int(rng.integers(0, 32))
    if fraction is None:
        fraction = float(rng.uniform(-0.5, 0.5))
    payload = bytes(rng.integers(0, 256, 27).tolist())
    return Telegram(payload, PATTERNS[pattern], ANCHOR, int(rng.integers(1, 23)), fraction, es_n0_db,
                    phase=float(rng.uniform(0, 2 * math.pi)), drift=drift), pattern


# R1: score against sub-bin offset
def coherent_score(ring, pattern, offset, anchor):
    distance, base_bin = pattern_table(MEMORY)
    total = 0
    for k in range(BURSTS):
        s = np.zeros(2, dtype=np.int64)
        for j in range(PILOTS):
            n = PILOT_POSITION + j
            bi, bq = ring.bin_value(anchor - distance[pattern, k] + n, base_bin[pattern, k] + offset)
            sign = 1 - 2 * ((PILOT_BITS >> j) & 1)
            # Multiply by the conjugate pilot (sign) i^-n
            value = complex(bi, bq) * sign * (1j ** (-(n % 4)))
            s += np.array([int(round(value.real)), int(round(value.imag))])
        total += int(magnitude(s))
    return total


def study_offset_trial(args):
    fraction, seed, es_n0_db, noise = args
    rng = np.random.default_rng(seed)
    telegram, pattern = random_telegram(rng, es_n0_db, fraction)
    ring = telegram_ring(telegram, rng, noise=noise)
    score, _ = score_all(ring, MEMORY, ANCHOR, PILOT_POSITION, PILOT_BITS)
    return int(score[pattern, telegram.offset]), coherent_score(ring, pattern, telegram.offset, ANCHOR)


def study_offsets(pool, trials):
    fractions = [k / 24 for k in range(13)]
    columns = []
    for noise in (False, True):
        jobs = [(f, 1000 + 97 * n + t, 8.0, noise) for n, f in enumerate(fractions) for t in range(trials)]
        results = pool.map(study_offset_trial, jobs)
        means = np.array([np.mean(results[n * trials:(n + 1) * trials], axis=0) for n in range(len(fractions))])
        columns.append(100 * means / means[0])
    return [(f, columns[0][n][0], columns[0][n][1], columns[1][n][0], columns[1][n][1])
            for n, f in enumerate(fractions)]


# R2: soft-bit errors and decoding
def study_demod_trial(args):
    es_n0_db, seed, shifts, drift = args
    rng = np.random.default_rng(seed)
    telegram, pattern = random_telegram(rng, es_n0_db, drift=drift)
    ring = telegram_ring(telegram, rng)
    score, freq = score_all(ring, MEMORY, ANCHOR, PILOT_POSITION, PILOT_BITS)
    offset = int(np.argmax(score[pattern]))
    _, code = burst_symbols(telegram.payload, PILOT_POSITION, PILOT_BITS)
    out = {"score": int(score[pattern, offset])}
    for shift in shifts:
        if shift is None:
            detection = Detection(0, pattern, offset, ANCHOR, 0, 0)
            soft = demodulate(ring, MEMORY, detection, config(0))
        else:
            detection = Detection(0, pattern, offset, ANCHOR, int(freq[pattern, offset, 0]),
                                  int(freq[pattern, offset, 1]))
            soft = demodulate(ring, MEMORY, detection, config(shift))
        errors = sum((s >= 0) != c for s, c in zip(soft, code))
        payload, crc_ok = check(decode(soft))
        out[shift] = (errors, crc_ok and payload == telegram.payload)
    return out


def study_demod(pool, trials, levels, shifts, seed_base, drift=0.0):
    rows = []
    for level in levels:
        jobs = [(level, seed_base + int(level * 100) * 1000 + t, shifts, drift) for t in range(trials)]
        results = pool.map(study_demod_trial, jobs)
        row = {"es_n0_db": level, "drift": drift, "score_min": min(r["score"] for r in results),
               "score_mean": np.mean([r["score"] for r in results])}
        for shift in shifts:
            row[shift] = (sum(r[shift][0] for r in results) / (720 * trials),
                          sum(r[shift][1] for r in results) / trials)
        rows.append(row)
    return rows


# Scores at anchors next to the telegram's own
SIDE_SHIFTS = (-16, -8, -4, -3, -2, -1, 0, 1, 2, 3, 4, 8, 16)


def study_sidelobe_trial(args):
    seed, es_n0_db = args
    rng = np.random.default_rng(seed)
    telegram, pattern = random_telegram(rng, es_n0_db, fraction=float(rng.uniform(-0.25, 0.25)))
    ring = telegram_ring(telegram, rng)
    out = []
    for shift in SIDE_SHIFTS:
        score, _ = score_all(ring, MEMORY, ANCHOR + shift, PILOT_POSITION, PILOT_BITS)
        out.append(int(score[pattern].max()))
    return out


def study_sidelobes(pool, trials, es_n0_db):
    results = np.array(pool.map(study_sidelobe_trial, [(60000 + t, es_n0_db) for t in range(trials)]))
    return [(shift, results[:, n].mean(), results[:, n].max()) for n, shift in enumerate(SIDE_SHIFTS)]


# Symbol timing
def study_timing_trial(args):
    seed, es_n0_db, late = args
    rng = np.random.default_rng(seed)
    telegram, pattern = random_telegram(rng, es_n0_db, fraction=float(rng.uniform(-0.25, 0.25)))
    telegram.shift = late
    ring = telegram_ring(telegram, rng)
    best = None
    for anchor in (ANCHOR, ANCHOR + 1):
        score, freq = score_all(ring, MEMORY, anchor, PILOT_POSITION, PILOT_BITS)
        offset = int(np.argmax(score[pattern]))
        if best is None or score[pattern, offset] > best.score:
            best = Detection(int(score[pattern, offset]), pattern, offset, anchor, int(freq[pattern, offset, 0]),
                             int(freq[pattern, offset, 1]))
    payload, crc_ok = check(decode(demodulate(ring, MEMORY, best, config())))
    return crc_ok and payload == telegram.payload


def study_timing(pool, trials):
    rows = []
    for late in (0, 8, 16, 24, 32):
        row = [late]
        for es_n0_db in (8.0, 12.0):
            jobs = [(70000 + 100 * late + t, es_n0_db, late) for t in range(trials)]
            row.append(sum(pool.map(study_timing_trial, jobs)) / trials)
        rows.append(row)
    return rows


# Threshold: noise-only scores over many anchors
def noise_ring(seed, noise_sigma=NOISE_SIGMA, fft_shift=FFT_SHIFT):
    rng = np.random.default_rng(seed)
    samples_i, samples_q = synthesize(range(COLUMNS), [], PILOT_POSITION, PILOT_BITS, noise_sigma, rng)
    spec = channelize(samples_i, samples_q, fft_shift)
    ring = Ring()
    ring.bins[:, :, :] = spec
    return ring


def study_noise_trial(args):
    seed, anchors = args
    ring = noise_ring(seed)
    maxima = []
    values = []
    for anchor in anchors:
        score, _ = score_all(ring, MEMORY, anchor, PILOT_POSITION, PILOT_BITS)
        maxima.append(int(score.max()))
        values.append(score.ravel())
    return maxima, np.concatenate(values)


def study_noise(pool, rings, anchors_per_ring):
    jobs = [(5000 + r, list(range(0, COLUMNS, COLUMNS // anchors_per_ring))) for r in range(rings)]
    results = pool.map(study_noise_trial, jobs)
    maxima = np.concatenate([r[0] for r in results])
    values = np.concatenate([r[1] for r in results])
    return {"anchors": len(maxima), "candidates": len(values), "mean": float(values.mean()),
            "std": float(values.std()), "p999": float(np.percentile(values, 99.9)),
            "max": int(values.max()), "anchor_max_mean": float(maxima.mean())}


# Input level against fft_shift
def study_level_trial(args):
    noise_sigma, seed, es_n0_db = args
    rng = np.random.default_rng(seed)
    telegram, pattern = random_telegram(rng, es_n0_db)
    ring = telegram_ring(telegram, rng, noise_sigma=noise_sigma)
    score, freq = score_all(ring, MEMORY, ANCHOR, PILOT_POSITION, PILOT_BITS)
    offset = int(np.argmax(score[pattern]))
    detection = Detection(0, pattern, offset, ANCHOR, int(freq[pattern, offset, 0]), int(freq[pattern, offset, 1]))
    soft = demodulate(ring, MEMORY, detection, config())
    _, code = burst_symbols(telegram.payload, PILOT_POSITION, PILOT_BITS)
    payload, crc_ok = check(decode(soft))
    return sum((s >= 0) != c for s, c in zip(soft, code)), crc_ok and payload == telegram.payload


def study_levels(pool, trials, es_n0_db):
    rows = []
    for noise_sigma in (32, 64, 128, 256, 512):
        jobs = [(noise_sigma, 9000 + noise_sigma * 100 + t, es_n0_db) for t in range(trials)]
        results = pool.map(study_level_trial, jobs)
        bin_sigma = noise_sigma * math.sqrt(sum(w * w for w in WINDOW)) / 4096 / (1 << FFT_SHIFT)
        rows.append((noise_sigma, bin_sigma, sum(r[0] for r in results) / (720 * trials),
                     sum(r[1] for r in results) / trials))
    return rows


# Per-bin clip against a narrowband interferer
THRESHOLD = 2000
CLIP_ANCHOR = 1500
CLIP_PATTERN = 3
CLIP_OFFSET = 3
CLIP_FRACTION = 0.1
CLIP_ES_N0 = 8.0
CLIP_PHASE = 0.7
CLIP_SEED = 1101
CLIP_PILOT_BITS = (0x30, 0x06)
CLIP_PAYLOAD = b"clip telegram".ljust(27, b".")
INTERFERER_BIN = 44
INTERFERER_LEVEL = 1500.0
INTERFERER_BANK = INTERFERER_BIN // BINS_PER_BANK


def clip_settings(level, threshold=THRESHOLD, pilot_bits=PILOT_BITS):
    return {"rx_enable": 0, "threshold": threshold, "pilot_position": PILOT_POSITION, "pilot_bits": pilot_bits,
            "search_lag": 0, "fft_shift": FFT_SHIFT, "freq_shift": FREQ_SHIFT, "clip_level": level}


def clip_phase(seed):
    """Telegram phase of the scene of a seed."""
    return CLIP_PHASE + 0.5 * (seed - CLIP_SEED)


def clip_scene(seed=CLIP_SEED, pilot_bits=PILOT_BITS):
    """Telegram and interferer as bank writes: the telegram's bank at its burst columns, and the
    interferer's bank at every pilot column whose bins reach it."""
    telegram = Telegram(CLIP_PAYLOAD, PATTERNS[CLIP_PATTERN], CLIP_ANCHOR, CLIP_OFFSET, CLIP_FRACTION, CLIP_ES_N0,
                        phase=clip_phase(seed))
    banks = {}
    for k in range(BURSTS):
        bank = telegram.burst_bin(k) // BINS_PER_BANK
        assert bank != INTERFERER_BANK, "telegram burst under the interferer"
        start = telegram.burst_start(k)
        for column in range(start, start + SYMBOLS):
            banks.setdefault(column, set()).add(bank)
    for entries in PATTERNS:
        for distance, base_bin in entries:
            if base_bin + OFFSETS - 1 >= INTERFERER_BANK * BINS_PER_BANK:
                for j in range(PILOTS):
                    banks.setdefault(CLIP_ANCHOR - distance + PILOT_POSITION + j, set()).add(INTERFERER_BANK)
    columns = sorted(banks)
    assert columns[-1] - columns[0] < COLUMNS, "scene wraps onto itself"

    # Synthesize the whole scene once, so that the tone runs on across columns
    rng = np.random.default_rng(seed)
    samples_i, samples_q = synthesize(columns, [telegram], PILOT_POSITION, pilot_bits, NOISE_SIGMA, rng,
                                      tone=(INTERFERER_BIN, INTERFERER_LEVEL))
    spec = channelize(samples_i, samples_q, FFT_SHIFT)
    words = []
    for column, bins in zip(columns, spec):
        packed = pack_column(bins)
        for bank in sorted(banks[column]):
            words.append((column % COLUMNS, bank, packed[bank]))
    return telegram, words


def clip_run(words, level, threshold=THRESHOLD, pilot_bits=PILOT_BITS, **options):
    """Configure, write patterns, clear, preload and run one one-shot search through the model chip."""
    chip = Chip(**options)
    host = [pk.config_packet(clip_settings(level, threshold, pilot_bits))]
    host += [pk.pattern_write(address, word) for address, word in enumerate(MEMORY) if address % 16 < 12]
    host.append(pk.ring_clear())
    host += [pk.bank_write(column, bank, word) for column, bank, word in words]
    host.append(pk.one_shot(CLIP_ANCHOR % COLUMNS))
    chip.host(b"".join(host))
    chip.settle()
    return chip


def clip_reports(chip, telegram):
    """Reports of the telegram with a good CRC and its payload, and all other reports."""
    reports = [pk.parse_report(data) for data in chip.output if data[0] == pk.REPORT]
    found = [r for r in reports if r["crc_ok"] and r["payload"] == telegram.payload and r["pattern"] == CLIP_PATTERN
             and r["offset"] == CLIP_OFFSET and r["anchor"] == CLIP_ANCHOR % COLUMNS]
    others = [r for r in reports if r not in found]
    return found, others


def clip_level_rule(threshold=THRESHOLD):
    """Level from the rule of the specification, with the figures that it uses."""
    bin_amplitude = amplitude(CLIP_ES_N0, NOISE_SIGMA) * sum(WINDOW) / 4096 / (1 << FFT_SHIFT)

    # Interferer bins: where the tone alone drives I or Q beyond the telegram's bin amplitude
    tone_i, tone_q = synthesize(range(4), [], 0, 0, 0.0, np.random.default_rng(0),
                                tone=(INTERFERER_BIN, INTERFERER_LEVEL), noise=False)
    tone = np.abs(channelize(tone_i, tone_q, FFT_SHIFT)).max(axis=(0, 2))
    bins = [b for b in range(len(tone)) if tone[b] > bin_amplitude]
    _, base_bin = pattern_table(MEMORY)
    hits = max(int(np.isin(base_bin[p] + f, bins).sum()) for p in range(len(PATTERNS)) for f in range(OFFSETS))

    # Every pilot pair counts, whatever the pilot bits, since the pairs of a clipped tone disagree
    pairs = PILOTS - 1
    level = int(math.floor(math.sqrt(threshold / (2.24 * pairs * hits))))
    return {"bin_amplitude": bin_amplitude, "bins": bins, "hits": hits, "pairs": pairs, "level": level,
            "telegram_floor": 120 * min(level, bin_amplitude) ** 2}


def study_clip_trial(args):
    seed, levels, pilot_bits = args
    telegram, words = clip_scene(seed, pilot_bits)
    out = []
    for level in levels:
        chip = clip_run(words, level, pilot_bits=pilot_bits)
        found, others = clip_reports(chip, telegram)
        out.append((chip.searches[-1]["best"], len(chip.searches[-1]["log"]), len(found), len(others)))
    return out


def study_clip(pool, scenes, pilot_bits):
    levels = list(range(16))
    results = pool.map(study_clip_trial, [(CLIP_SEED + n, levels, pilot_bits) for n in range(scenes)])
    rows = []
    for i, level in enumerate(levels):
        best, detections, found, others = (np.array([r[i][k] for r in results]) for k in range(4))
        rows.append((level, int(best.min()), int(best.max()), float(detections.mean()), int((found > 0).sum()),
                     int(((found > 0) & (others == 0)).sum()), float(others.mean())))
    return rows


def table(headers, rows):
    widths = [max(len(h), *(len(r[i]) for r in rows)) for i, h in enumerate(headers)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(r, widths)) for r in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Score, soft-bit error and threshold studies.")
    parser.add_argument("--trials", type=int, default=100, help="telegrams per point")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", default="r1,r2,shift,noise,side,timing,level,clip")
    args = parser.parse_args()
    only = args.only.split(",")

    with multiprocessing.Pool(args.jobs) as pool:
        if "r1" in only:
            print("R1: mean score against sub-bin offset, in % of the score at d = 0", flush=True)
            rows = study_offsets(pool, max(4, args.trials // 10))
            print(table(["d (bin)", "differential, no noise", "coherent, no noise", "differential, 8 dB",
                         "coherent, 8 dB"],
                        [(f"{f:.3f}", f"{a:.0f}", f"{b:.0f}", f"{c:.0f}", f"{d:.0f}") for f, a, b, c, d in rows]),
                  flush=True)

        if "shift" in only:
            print("freq_shift against raw soft-bit error rate", flush=True)
            shifts = [None, 0, 1, 2, 3, 4, 5]
            rows = []
            for drift in (0.0, 0.02):
                rows += study_demod(pool, args.trials, [4.0, 6.0], shifts, 20000, drift)
            headers = ["Es/N0 (dB)", "drift (bin)"] + ["own" if s is None else f"shift {s}" for s in shifts]
            print(table(headers, [[f"{r['es_n0_db']:.0f}", f"{r['drift']:.2f}"]
                                  + [f"{r[s][0]:.3f} / {r[s][1]:.2f}" for s in shifts] for r in rows]), flush=True)

        if "r2" in only:
            print(f"R2: raw soft-bit error rate and CRC pass rate, freq_shift {FREQ_SHIFT}", flush=True)
            rows = study_demod(pool, args.trials, [0.0, 2.0, 4.0, 6.0, 8.0, 10.0, 12.0], [None, FREQ_SHIFT], 40000)
            print(table(["Es/N0 (dB)", "own pairs", "combined", "CRC pass own", "CRC pass combined",
                         "lowest score", "mean score"],
                        [(f"{r['es_n0_db']:.0f}", f"{r[None][0]:.3f}", f"{r[FREQ_SHIFT][0]:.3f}",
                          f"{r[None][1]:.2f}", f"{r[FREQ_SHIFT][1]:.2f}", f"{r['score_min']}",
                          f"{r['score_mean']:.0f}") for r in rows]), flush=True)

        if "noise" in only:
            print("Noise-only scores", flush=True)
            result = study_noise(pool, 8, 32)
            print(table(["anchors", "candidates", "mean", "std", "99.9 %", "largest", "mean of anchor maxima"],
                        [(str(result["anchors"]), str(result["candidates"]), f"{result['mean']:.0f}",
                          f"{result['std']:.0f}", f"{result['p999']:.0f}", str(result["max"]),
                          f"{result['anchor_max_mean']:.0f}")]), flush=True)

        if "side" in only:
            print("Best score of the telegram's pattern at anchors next to its own, 8 dB Es/N0", flush=True)
            rows = study_sidelobes(pool, max(10, args.trials // 2), 8.0)
            print(table(["anchor shift", "mean score", "largest score"],
                        [(f"{s:+d}", f"{m:.0f}", str(x)) for s, m, x in rows]), flush=True)

        if "timing" in only:
            print("CRC pass rate against symbol timing", flush=True)
            rows = study_timing(pool, max(10, args.trials // 2))
            print(table(["late by (samples)", "8 dB", "12 dB"],
                        [(str(late), f"{a:.2f}", f"{b:.2f}") for late, a, b in rows]), flush=True)

        if "level" in only:
            print(f"Input noise level at fft_shift {FFT_SHIFT}, 6 dB Es/N0", flush=True)
            rows = study_levels(pool, max(10, args.trials // 2), 6.0)
            print(table(["noise sigma (LSB)", "bin noise sigma (LSB)", "soft-bit errors", "CRC pass"],
                        [(str(s), f"{b:.2f}", f"{e:.3f}", f"{c:.2f}") for s, b, e, c in rows]), flush=True)

        if "clip" in only:
            rule = clip_level_rule()
            print(f"Per-bin clip: telegram bin amplitude {rule['bin_amplitude']:.1f} LSB, interferer bins "
                  f"{rule['bins'][0]} to {rule['bins'][-1]}, at most {rule['hits']} bursts of one candidate on them, "
                  f"{rule['pairs']} pilot pairs, level {rule['level']}, clipped telegram score at least about "
                  f"{rule['telegram_floor']:.0f}", flush=True)
            scenes = max(4, args.trials // 10)
            for pilot_bits in CLIP_PILOT_BITS:
                print(f"pilot_bits 0x{pilot_bits:02X}", flush=True)
                rows = study_clip(pool, scenes, pilot_bits)
                print(table(["clip_level", "best score, lowest", "highest", "mean detections",
                             f"telegram found of {scenes}", "found alone", "mean other reports"],
                            [(str(lv), str(lo), str(hi), f"{d:.0f}", str(f), str(a), f"{o:.1f}")
                             for lv, lo, hi, d, f, a, o in rows]), flush=True)


if __name__ == "__main__":
    main()
