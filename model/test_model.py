#!/usr/bin/env python3
# Reference model self-test

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import packets as pk  # noqa: E402
from channelizer import WINDOW, fft_columns  # noqa: E402
from demodulator import rotate, vector_angle  # noqa: E402
from malambo_model import read_hex, replay  # noqa: E402
from patterns import BURSTS, PILOTS, memory_image, pattern_set, pattern_table  # noqa: E402
from search import magnitude, score_all  # noqa: E402
from studies import clip_level_rule, clip_reports, clip_run, clip_scene  # noqa: E402
from viterbi import bytes_to_bits, check, crc16, decode, decode_exact, encode, frame_bits  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# Set MODEL_TEST_BREAK to a check's name to feed it a bad input and see it fail
BREAK = os.environ.get("MODEL_TEST_BREAK", "")


def test_crc():
    message = b"123456780" if BREAK == "crc" else b"123456789"
    value = crc16(bytes_to_bits(message))
    assert value == 0x29B1, f"CRC of {message.decode()} is {value:04x}"


def test_code_round_trip():
    rng = np.random.default_rng(7)
    for trial in range(20):
        payload = bytes(rng.integers(0, 256, 27).tolist())
        bits = frame_bits(payload)
        code = encode(bits)
        soft = np.where(np.array(code) == 1, 5, -6)
        # Flip a few soft bits, well inside the free distance
        for position in rng.choice(720, size=4, replace=False):
            soft[position] = -soft[position]
        if BREAK == "viterbi":
            soft[300:330] = -soft[300:330]
        decoded = decode(list(soft))
        assert decoded == bits, f"trial {trial} decodes wrongly"
        assert check(decoded) == (payload, True)


def test_decoder_against_unbounded_metrics():
    rng = np.random.default_rng(8)
    for _ in range(20):
        bits = frame_bits(bytes(rng.integers(0, 256, 27).tolist()))
        code = np.array(encode(bits))
        soft = np.clip(np.round(np.where(code == 1, 2.0, -3.0) + rng.normal(0, 4, 720)), -8, 7).astype(int)
        assert decode(list(soft)) == decode_exact(list(soft))


def test_cordic_angles():
    rng = np.random.default_rng(9)

    # Check vectoring per magnitude range, since the shifts truncate small vectors
    for low, high, limit in ((256, 1024, 128), (1024, 4096, 40), (4096, 65536, 8)):
        worst = 0
        for _ in range(1000):
            radius = rng.uniform(low, high)
            angle = rng.uniform(-math.pi, math.pi)
            x = int(radius * math.cos(angle))
            y = int(radius * math.sin(angle))
            reference = math.atan2(y, x) / (2 * math.pi) * 65536
            measured = vector_angle(x, y) + (64 if BREAK == "cordic" else 0)
            error = (measured - reference + 32768) % 65536 - 32768
            worst = max(worst, abs(error))
        assert worst < limit, f"vectoring error {worst:.1f} units at magnitude {low} to {high}"

    worst = 0
    for _ in range(2000):
        x, y = (int(v) for v in rng.integers(-240, 241, 2))
        turn = int(rng.integers(0, 65536))
        rx, ry = rotate(x, y, turn)
        ideal = complex(x, y) * 1.6468 * complex(math.cos(2 * math.pi * turn / 65536),
                                                 math.sin(2 * math.pi * turn / 65536))
        worst = max(worst, abs(complex(rx, ry) - ideal))
    assert worst < 12, f"rotation error {worst:.1f}"


def test_fft_against_numpy():
    rng = np.random.default_rng(10)
    samples_i = rng.integers(-2048, 2048, (50, 64))
    samples_q = rng.integers(-2048, 2048, (50, 64))
    xr, xi = fft_columns(samples_i, samples_q)
    window = np.array(WINDOW)
    windowed_i = (samples_i * window) >> 12
    if BREAK == "fft":
        windowed_i[:, 5] += 40
    reference = np.fft.fft(windowed_i + 1j * ((samples_q * window) >> 12), axis=1)
    error = max(np.abs(xr - reference.real).max(), np.abs(xi - reference.imag).max())
    assert error < 32, f"FFT error {error:.1f} LSB"


def test_packets():
    data = pk.config_packet({"rx_enable": 1, "threshold": 0x1ABCD, "pilot_position": 15, "pilot_bits": 0x30,
                             "search_lag": 1234, "fft_shift": 8, "freq_shift": 1})
    assert sum(data) & 0xFF == 0 and len(data) == 13
    assert pk.parse_config(data[2:12])["threshold"] == 0x1ABCD


def test_clip_arithmetic():
    rng = np.random.default_rng(11)
    ring_bins = rng.integers(-16, 16, (2048, 48, 2))
    memory = memory_image(pattern_set(1))
    distance, base_bin = pattern_table(memory)

    class Bins:
        def padded(self):
            out = np.zeros((2048, 80, 2), dtype=np.int64)
            out[:, :48] = ring_bins
            return out

    # Clip each component by the interface document's rule, then follow the lane arithmetic
    def reference(value, level):
        if level == 0 or (BREAK == "clip" and value == -16):
            return value
        return max(-level, min(level, value))

    anchor = 1234
    for level in (0, 1, 6, 15):
        score, freq = score_all(Bins(), memory, anchor, 15, 0x30, level)
        for p, f in zip(rng.integers(0, 32, 12), rng.integers(0, 24, 12)):
            total = 0
            freq_sum = np.zeros(2, dtype=np.int64)
            for k in range(BURSTS):
                bin_index = base_bin[p, k] + f
                pilots = []
                for j in range(PILOTS):
                    column = (anchor - distance[p, k] + 15 + j) % 2048
                    value = ring_bins[column, bin_index] if bin_index < 48 else (0, 0)
                    pilots.append([reference(int(v), level) for v in value])
                s = np.zeros(2, dtype=np.int64)
                for j in range(1, PILOTS):
                    (ai, aq), (bi, bq) = pilots[j - 1], pilots[j]
                    x = bi * ai + bq * aq
                    y = bq * ai - bi * aq
                    equal = ((0x30 >> j) & 1) == ((0x30 >> (j - 1)) & 1)
                    s += np.array([y, -x] if equal else [-y, x])
                total += int(magnitude(s))
                freq_sum += s
            assert score[p, f] == total, f"level {level}, pattern {p}, offset {f}: score {score[p, f]}, not {total}"
            assert tuple(freq[p, f]) == tuple(freq_sum), f"level {level}, pattern {p}, offset {f}: frequency sum"

    # Level in bits 3:0 of byte 9, bits 7:4 ignored
    payload = bytearray(pk.config_packet({"rx_enable": 0, "threshold": 0, "pilot_position": 0, "pilot_bits": 0,
                                          "search_lag": 0, "fft_shift": 8, "freq_shift": 1, "clip_level": 6})[2:12])
    assert payload[9] == 6
    payload[9] = 0xF6
    assert pk.parse_config(payload)["clip_level"] == 6


def test_clip_interferer():
    rule = clip_level_rule()
    assert rule["level"] == 4, f"the level rule gives {rule['level']}"

    # Level 10 is what counting only the agreeing pilot pairs gave for pilot_bits 0x06
    level = 10 if BREAK == "clip_level" else rule["level"]

    # Specification's scene: missed with the clip off, found alone at the derived level
    telegram, words = clip_scene()
    for options in (dict(lanes=4), dict(lanes=8, lane_order=-1)):
        chip = clip_run(words, 0, **options)
        found, others = clip_reports(chip, telegram)
        assert not found and others and not any(r["crc_ok"] for r in others), f"clip off {options}: {len(found)} found"
        chip = clip_run(words, level, **options)
        found, others = clip_reports(chip, telegram)
        assert len(found) == 1 and not others, \
            f"level {level} {options}: {len(found)} found, {len(others)} other reports"

    # Scene in which an interferer candidate clears the threshold at level 10
    telegram, words = clip_scene(1108, 0x06)
    chip = clip_run(words, level, pilot_bits=0x06)
    found, others = clip_reports(chip, telegram)
    assert len(found) == 1 and not others, \
        f"pilot_bits 0x06, seed 1108, level {level}: {len(found)} found, other reports " + \
        ", ".join(f"pattern {r['pattern']} offset {r['offset']} score {r['score']}" for r in others)
    print(f"  telegram found alone at level {level} for pilot_bits 0x30 and 0x06, and missed with the clip off",
          flush=True)


def test_cases():
    # Replay the model's own cases, the folders that hold an expect.hex
    folders = sorted(f for f in os.listdir(CASES) if os.path.isfile(os.path.join(CASES, f, "expect.hex")))
    assert folders, "no generated cases"
    for folder in folders:
        path = os.path.join(CASES, folder)
        expected = read_hex(os.path.join(path, "expect.hex"))
        if BREAK == "cases":
            expected[5] ^= 1
        chip = replay(path)
        produced = [byte for data in chip.output for byte in data]
        assert sorted(pk.split_packets(produced)) == sorted(pk.split_packets(expected)), f"{folder} differs"

        # Every report of a generated telegram decodes without errors
        bad_crc_expected = folder == "bad_crc"
        for detection, crc_ok, payload, _ in chip.decoded:
            if payload.startswith(folder.encode()):
                assert crc_ok != bad_crc_expected, f"{folder}: CRC flag {crc_ok}"
        names = [p.startswith(folder.encode()) for _, _, p, _ in chip.decoded]
        assert all(names) or folder in ("workload", "untaken"), f"{folder}: undecodable report"
        print(f"  {folder}: {len(chip.output)} packets match, {sum(names)} telegram(s) decoded", flush=True)


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        print(f"{name} ...", flush=True)
        try:
            function()
            print(f"{name} passed", flush=True)
        except AssertionError as error:
            failed += 1
            print(f"{name} FAILED: {error}", flush=True)
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
