#!/usr/bin/env python3
# Demodulator unit test vectors

import argparse
import math
import os
import random

# Angle table of the CORDIC, 65536 units to a turn
ANGLES = [round(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(14)]

RING_COLUMNS = 2048
BANKS = 8
HALF_WORDS = 180


def cordic_vector(x, y):
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(14):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
    return z % 65536


def cordic_rotate(x, y, r):
    r %= 65536
    q = ((r + 8192) % 65536) >> 14
    for _ in range(q):
        x, y = -y, x
    z = (r - 16384 * q) % 65536
    if z >= 32768:
        z -= 65536
    assert -8192 <= z <= 8191
    for i in range(14):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
    return x, y


def bin_symbol(ring, column, bin_index):
    if bin_index >= 48:
        return 0, 0
    word = ring[column % RING_COLUMNS][bin_index // 6]
    field = (word >> (10 * (bin_index % 6))) & 0x3FF
    i_part = field & 0x1F
    q_part = field >> 5
    return i_part - 32 * (i_part >> 4), q_part - 32 * (q_part >> 4)


def pair_sum(pilots, pilot_bits):
    sx = 0
    sy = 0
    for j in range(1, 6):
        bi, bq = pilots[j]
        ai, aq = pilots[j - 1]
        x = bi * ai + bq * aq
        y = bq * ai - bi * aq
        if ((pilot_bits >> j) & 1) == ((pilot_bits >> (j - 1)) & 1):
            x, y = y, -x
        else:
            x, y = -y, x
        sx += x
        sy += y
    return sx, sy


def pattern_entry(patterns, pattern, burst):
    word = patterns[16 * pattern + burst // 2]
    entry = (word >> (16 * (burst % 2))) & 0xFFFF
    return entry & 0x7FF, entry >> 11


def demodulate(ring, patterns, det):
    """Soft bits of one detection, indexed by code bit, as the specification gives them."""
    soft = [0] * 720
    position = det["pilot_position"]
    bits = det["pilot_bits"]
    shift = det["freq_shift"]
    for k in range(24):
        distance, base_bin = pattern_entry(patterns, det["pattern"], k)
        bin_index = base_bin + det["offset"]
        start = det["anchor"] - distance

        def symbol(n):
            return bin_symbol(ring, start + n, bin_index)

        pilots = [symbol(position + j) for j in range(6)]
        sx, sy = pair_sum(pilots, bits)
        assert -4096 <= sx < 4096 and -4096 <= sy < 4096
        wx = sx + (det["freq_i"] >> shift)
        wy = sy + (det["freq_q"] >> shift)
        w = cordic_vector(wx, wy)

        vx = 0
        vy = 0
        for j in range(6):
            n = position + j
            px, py = pilots[j]
            rx, ry = cordic_rotate(16 * px, 16 * py, -(n * w + 16384 * n))
            sign = 1 - 2 * ((bits >> j) & 1)
            vx += sign * rx
            vy += sign * ry
        phi = cordic_vector(vx, vy)

        m = 0
        for n in range(36):
            if position <= n < position + 6:
                continue
            di, dq = symbol(n)
            re, _ = cordic_rotate(16 * di, 16 * dq, -(phi + n * w + 16384 * n))
            soft[24 * m + k] = max(-8, min(7, (-re) >> 6))
            m += 1
    return soft


def half_words(soft):
    words = []
    for w in range(HALF_WORDS):
        value = 0
        for lane in range(4):
            value |= (soft[4 * w + lane] & 0xF) << (4 * lane)
        words.append(value)
    return words


def quantize(value):
    return max(-16, min(15, int(math.floor(value + 0.5))))


def put_symbol(ring, column, bin_index, si, sq):
    column %= RING_COLUMNS
    bank = bin_index // 6
    slot = bin_index % 6
    field = (si & 0x1F) | ((sq & 0x1F) << 5)
    mask = 0x3FF << (10 * slot)
    ring[column][bank] = (ring[column][bank] & ~mask) | (field << (10 * slot))


def make_pattern(rng, max_base_bin):
    entries = []
    distance = 35
    for _ in range(24):
        entries.append((distance, rng.randint(0, max_base_bin)))
        distance += 36 + rng.randint(0, 25)
    entries.reverse()
    words = []
    for w in range(12):
        low = entries[2 * w][0] | (entries[2 * w][1] << 11)
        high = entries[2 * w + 1][0] | (entries[2 * w + 1][1] << 11)
        words.append(low | (high << 16))
    return words


def place_telegram(rng, ring, patterns, det, amplitude, sigma, bin_fraction):
    code_bits = [rng.randint(0, 1) for _ in range(720)]
    position = det["pilot_position"]
    for k in range(24):
        distance, base_bin = pattern_entry(patterns, det["pattern"], k)
        bin_index = base_bin + det["offset"]
        if bin_index >= 48:
            continue
        start = det["anchor"] - distance
        theta = rng.uniform(0, 2 * math.pi)
        m = 0
        for n in range(36):
            if position <= n < position + 6:
                bit = (det["pilot_bits"] >> (n - position)) & 1
            else:
                bit = code_bits[24 * m + k]
                m += 1
            column = start + n
            angle = theta + 2 * math.pi * bin_fraction * column + math.pi / 2 * n
            level = amplitude * (1 - 2 * bit)
            si = quantize(level * math.cos(angle) + rng.gauss(0, sigma))
            sq = quantize(level * math.sin(angle) + rng.gauss(0, sigma))
            put_symbol(ring, column, bin_index, si, sq)
    return code_bits


def lane_frequency_sum(ring, patterns, det):
    fx = 0
    fy = 0
    for k in range(24):
        distance, base_bin = pattern_entry(patterns, det["pattern"], k)
        start = det["anchor"] - distance
        bin_index = base_bin + det["offset"]
        pilots = [bin_symbol(ring, start + det["pilot_position"] + j, bin_index) for j in range(6)]
        sx, sy = pair_sum(pilots, det["pilot_bits"])
        fx += sx
        fy += sy
    return fx, fy


def pack_detection(det):
    fields = [
        (det["score"], 17),
        (det["pattern"], 5),
        (det["offset"], 5),
        (det["anchor"], 11),
        (det["freq_i"] & 0x1FFFF, 17),
        (det["freq_q"] & 0x1FFFF, 17),
        (det["pilot_position"], 5),
        (det["pilot_bits"], 6),
        (det["freq_shift"], 3),
    ]
    value = 0
    total = 0
    for field, width in fields:
        value = (value << width) | (field & ((1 << width) - 1))
        total += width
    return value << (96 - total)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    # Fill the ring with background noise
    print("vectors: filling the ring with noise")
    ring = [[0] * BANKS for _ in range(RING_COLUMNS)]
    for column in range(RING_COLUMNS):
        for bin_index in range(48):
            put_symbol(ring, column, bin_index, quantize(rng.gauss(0, 1.5)), quantize(rng.gauss(0, 1.5)))
        ring[column][rng.randrange(BANKS)] |= rng.randrange(16) << 60

    # Write random hopping patterns, two of them reaching bins above 47
    patterns = [rng.getrandbits(32) for _ in range(512)]
    for p in range(32):
        words = make_pattern(rng, 31 if p in (5, 17) else 24)
        patterns[16 * p:16 * p + 12] = words

    # Place the telegrams and their detections
    cases = [
        dict(pattern=3, offset=7, anchor=1900, pilot_position=0, pilot_bits=0b101100, freq_shift=3,
             amplitude=9.0, sigma=1.5, fraction=0.13),
        dict(pattern=17, offset=20, anchor=700, pilot_position=30, pilot_bits=0b010011, freq_shift=0,
             amplitude=8.0, sigma=2.0, fraction=-0.31),
        dict(pattern=5, offset=23, anchor=1200, pilot_position=13, pilot_bits=0b111111, freq_shift=7,
             amplitude=10.0, sigma=1.0, fraction=0.47),
        dict(pattern=28, offset=0, anchor=1500, pilot_position=21, pilot_bits=0b000000, freq_shift=1,
             amplitude=6.0, sigma=2.5, fraction=-0.05),
        dict(pattern=11, offset=12, anchor=300, pilot_position=7, pilot_bits=0b100110, freq_shift=5,
             amplitude=12.0, sigma=0.8, fraction=0.24),
    ]
    detections = []
    for number, case in enumerate(cases):
        det = {key: case[key] for key in ("pattern", "offset", "anchor", "pilot_position", "pilot_bits", "freq_shift")}
        det["code_bits"] = place_telegram(rng, ring, patterns, det, case["amplitude"], case["sigma"], case["fraction"])
        detections.append(det)

    # Take the frequency sums and scores as a search lane would
    for number, det in enumerate(detections):
        det["freq_i"], det["freq_q"] = lane_frequency_sum(ring, patterns, det)
        det["score"] = rng.randrange(1 << 17)
    # Drive the widest W that a 17-bit frequency sum allows
    detections[3]["freq_i"] = -65536
    detections[3]["freq_q"] = 65535
    detections[3]["freq_shift"] = 0
    detections[2]["freq_i"] = 65535
    detections[2]["freq_q"] = -65536

    # Compute the expected soft bits
    expected = []
    for number, det in enumerate(detections):
        soft = demodulate(ring, patterns, det)
        errors = sum(1 for c in range(720) if (soft[c] > 0) != (det["code_bits"][c] == 1))
        print(f"vectors: telegram {number} pattern {det['pattern']} offset {det['offset']} "
              f"anchor {det['anchor']} pilot_position {det['pilot_position']} "
              f"freq ({det['freq_i']}, {det['freq_q']}) >> {det['freq_shift']}: "
              f"{errors} of 720 hard decisions differ from the sent bits")
        expected.extend(half_words(soft))

    # Write the files
    with open(os.path.join(args.out, "ring.hex"), "w") as handle:
        for column in range(RING_COLUMNS):
            for bank in range(BANKS):
                handle.write(f"{ring[column][bank]:016x}\n")
    with open(os.path.join(args.out, "pattern.hex"), "w") as handle:
        for word in patterns:
            handle.write(f"{word:08x}\n")
    with open(os.path.join(args.out, "detections.hex"), "w") as handle:
        for det in detections:
            handle.write(f"{pack_detection(det):024x}\n")
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        for word in expected:
            handle.write(f"{word:04x}\n")
    print(f"vectors: {len(detections)} telegrams written to {args.out}")


if __name__ == "__main__":
    main()
