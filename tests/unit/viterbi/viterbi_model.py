#!/usr/bin/env python3
# Viterbi decoder reference vectors

import argparse
import random
import sys

GENERATORS = (0o133, 0o171, 0o165)
PAYLOAD_BITS = 216
CRC_BITS = 16
TAIL_BITS = 8
STEPS = PAYLOAD_BITS + CRC_BITS + TAIL_BITS
START_OFFSET = 256
WORDS_PER_FRAME = 3 * STEPS // 4


def parity(value):
    return bin(value).count("1") & 1


def crc16(bits):
    register = 0xFFFF
    for bit in bits:
        feedback = ((register >> 15) & 1) ^ bit
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= 0x1021
    return register


def encode(bits):
    # The generator's bit 6 multiplies the current input bit, bit 0 the input
    # six steps earlier. The state holds the last six inputs, newest in bit 5.
    state = 0
    code = []
    for bit in bits:
        register = (bit << 6) | state
        for generator in GENERATORS:
            code.append(parity(generator & register))
        state = register >> 1
    return code


def branch_cost(code_bit, soft):
    return 7 - soft if code_bit else soft + 8


def viterbi(soft_bits, modulo):
    # Metrics are costs; ties go to the even predecessor.
    metrics = [0] + [START_OFFSET] * 63
    decisions = []
    for step in range(STEPS):
        soft = soft_bits[3 * step:3 * step + 3]
        new_metrics = [0] * 64
        step_decisions = [0] * 64
        for state in range(64):
            bit = state >> 5
            candidates = []
            for low in (0, 1):
                predecessor = ((state & 31) << 1) | low
                register = (bit << 6) | predecessor
                cost = sum(branch_cost(parity(g & register), s) for g, s in zip(GENERATORS, soft))
                candidates.append(metrics[predecessor] + cost)
            if modulo:
                odd_wins = ((candidates[1] - candidates[0]) % 1024) >= 512
                candidates = [c % 1024 for c in candidates]
            else:
                odd_wins = candidates[1] < candidates[0]
            # Keep the even predecessor in the first six steps, so every path starts in state 0
            if step < 6:
                odd_wins = False
            step_decisions[state] = int(odd_wins)
            new_metrics[state] = candidates[int(odd_wins)]
        metrics = new_metrics
        decisions.append(step_decisions)
    state = 0
    decoded = [0] * STEPS
    for step in reversed(range(STEPS)):
        decoded[step] = state >> 5
        state = ((state << 1) & 63) | decisions[step][state]
    return decoded, decisions


def soft_bits_for(code, rng, amplitude, sigma, flip_rate, lost_bursts):
    # Code bit 24m + k travels in burst k, and a lost burst reads as -1 or 0.
    soft = []
    for index, bit in enumerate(code):
        sign = 1 if bit else -1
        if index % 24 in lost_bursts:
            value = -rng.getrandbits(1)
        elif rng.random() < flip_rate:
            value = -sign * amplitude
        else:
            value = round(sign * amplitude + rng.gauss(0.0, sigma))
        soft.append(max(-8, min(7, value)))
    return soft


def make_frame(rng, name, payload, crc_good, amplitude, sigma, flip_rate, must_decode, lost_bursts=(),
               tail=(0,) * TAIL_BITS):
    crc = crc16(payload)
    if not crc_good:
        crc ^= 1 << rng.randrange(16)
    crc_bits = [(crc >> (15 - i)) & 1 for i in range(16)]
    bits = payload + crc_bits + list(tail)
    soft = soft_bits_for(encode(bits), rng, amplitude, sigma, flip_rate, lost_bursts)

    decoded, decisions = viterbi(soft, modulo=True)
    decoded_exact, decisions_exact = viterbi(soft, modulo=False)
    if decisions != decisions_exact:
        sys.exit(f"{name}: modulo metrics disagree with exact metrics")

    decoded_payload = decoded[:PAYLOAD_BITS]
    decoded_crc = int("".join(map(str, decoded[PAYLOAD_BITS:PAYLOAD_BITS + CRC_BITS])), 2)
    crc_ok = int(crc16(decoded_payload) == decoded_crc)
    decodes = int(decoded[:PAYLOAD_BITS + CRC_BITS] == bits[:PAYLOAD_BITS + CRC_BITS])
    if must_decode and not decodes:
        sys.exit(f"{name}: reference decoder does not recover the payload")
    flipped = sum(1 for s, c in zip(soft, encode(bits)) if (s > 0) != bool(c))

    fields = [rng.getrandbits(17), rng.getrandbits(5), rng.getrandbits(5),
              rng.getrandbits(11), rng.getrandbits(17), rng.getrandbits(17)]
    words = []
    for w in range(WORDS_PER_FRAME):
        word = 0
        for n in range(4):
            word |= (soft[4 * w + n] & 0xF) << (4 * n)
        words.append(word)
    print(f"  {name:10s} crc_ok {crc_ok} decodes {decodes} hard errors {flipped}")
    return {
        "fields": fields,
        "crc_ok": crc_ok,
        "decodes": decodes,
        "expected": int("".join(map(str, decoded_payload)), 2),
        "input": int("".join(map(str, payload)), 2),
        "words": words,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    def random_payload():
        return [rng.getrandbits(1) for _ in range(PAYLOAD_BITS)]

    print("viterbi model: building frames")
    frames = [make_frame(rng, "clean", random_payload(), True, 7, 0.0, 0.0, True)]
    for n in range(8):
        frames.append(make_frame(rng, f"noisy{n}", random_payload(), True, 4, 2.0, 0.03, True))
    frames.append(make_frame(rng, "bad_crc", random_payload(), False, 4, 2.0, 0.03, True))
    frames.append(make_frame(rng, "zeros", [0] * PAYLOAD_BITS, True, 4, 1.5, 0.02, True))
    frames.append(make_frame(rng, "ones", [1] * PAYLOAD_BITS, True, 8, 0.0, 0.0, True))
    frames.append(make_frame(rng, "heavy0", random_payload(), True, 3, 5.0, 0.12, False))
    frames.append(make_frame(rng, "heavy1", random_payload(), True, 2, 6.0, 0.15, False))
    # Inputs 232 and 233 leave the trellis before step 240, so they must not enter the CRC
    frames.append(make_frame(rng, "tail", random_payload(), True, 4, 2.0, 0.02, True, tail=(1, 1, 0, 0, 0, 0, 0, 0)))
    frames.append(make_frame(rng, "erased", random_payload(), True, 0, 0.0, 0.0, False, range(24)))
    frames.append(make_frame(rng, "lost6", random_payload(), True, 5, 1.5, 0.02, True, (1, 5, 9, 13, 17, 21)))
    frames.append(make_frame(rng, "lost12", random_payload(), True, 5, 2.0, 0.0, False, range(0, 24, 2)))
    for n in range(4):
        frames.append(make_frame(rng, f"noisy{8 + n}", random_payload(), True, 4, 2.5, 0.04, True))

    with open(args.out, "w") as out:
        out.write(f"{len(frames)}\n")
        for frame in frames:
            soft = 0
            for w, word in enumerate(frame["words"]):
                soft |= word << (16 * w)
            fields = " ".join(f"{v:x}" for v in frame["fields"])
            out.write(f"{fields} {frame['crc_ok']:x} {frame['decodes']:x} "
                      f"{frame['expected']:054x} {frame['input']:054x} {soft:0720x}\n")
    print(f"viterbi model: wrote {len(frames)} frames to {args.out}")


if __name__ == "__main__":
    main()
