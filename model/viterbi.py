# Convolutional code, Viterbi decoder and CRC

import numpy as np

GENERATORS = (0o133, 0o171, 0o165)
STATES = 64
PAYLOAD_BITS = 216
CRC_BITS = 16
TAIL_BITS = 8
STEPS = PAYLOAD_BITS + CRC_BITS + TAIL_BITS
CODE_BITS = 3 * STEPS


def parity(value):
    return bin(value).count("1") & 1


def crc16(bits):
    """CRC-16 with polynomial 0x1021, initial 0xFFFF, no reflection, no final inversion."""
    crc = 0xFFFF
    for bit in bits:
        feedback = ((crc >> 15) & 1) ^ bit
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def bytes_to_bits(data):
    return [(byte >> (7 - i)) & 1 for byte in data for i in range(8)]


def bits_to_bytes(bits):
    return bytes(sum(bits[8 * n + i] << (7 - i) for i in range(8)) for n in range(len(bits) // 8))


def frame_bits(payload, crc_error=0):
    """240 encoder input bits: payload, CRC (optionally corrupted by an XOR mask), tail."""
    bits = bytes_to_bits(payload)
    assert len(bits) == PAYLOAD_BITS
    crc = crc16(bits) ^ crc_error
    return bits + [(crc >> (15 - i)) & 1 for i in range(CRC_BITS)] + [0] * TAIL_BITS


# Code bits of every branch: index (input bit << 6) | state, state = last six inputs, newest in bit 5
BRANCH_BITS = np.array([[parity(reg & g) for g in GENERATORS] for reg in range(128)], dtype=np.int64)


def encode(bits):
    state = 0
    out = []
    for bit in bits:
        reg = (bit << 6) | state
        out.extend(int(b) for b in BRANCH_BITS[reg])
        state = reg >> 1
    return out


def branch_costs(soft3):
    """Cost of each of the 128 branches for three soft bits: 7 - s for a 1, s + 8 for a 0."""
    s = np.asarray(soft3, dtype=np.int64)
    return np.where(BRANCH_BITS == 1, 7 - s[None, :], s[None, :] + 8).sum(axis=1)


NEXT = np.arange(STATES)
PRED0 = (NEXT << 1) & 63
PRED1 = PRED0 | 1
INPUT = NEXT >> 5


def decode(soft, forced_steps=6, tie_to_one=False):
    """ML path from state 0 to state 0 with 10-bit modulo metrics; returns 240 bits."""
    metric = np.zeros(STATES, dtype=np.int64)
    decisions = []
    for t in range(STEPS):
        cost = branch_costs(soft[3 * t:3 * t + 3])
        m0 = (metric[PRED0] + cost[(INPUT << 6) | PRED0]) & 1023
        m1 = (metric[PRED1] + cost[(INPUT << 6) | PRED1]) & 1023
        diff = (m1 - m0) & 1023
        if tie_to_one:
            take1 = (diff >= 512) | (diff == 0)
        else:
            take1 = (diff >= 512)
        if t < forced_steps:
            take1 = np.zeros(STATES, dtype=bool)
        metric = np.where(take1, m1, m0)
        decisions.append(take1)

    # Trace back from state 0
    state = 0
    bits = []
    for t in range(STEPS - 1, -1, -1):
        bits.append(int(state >> 5))
        state = ((state << 1) & 63) | int(decisions[t][state])
    return bits[::-1]


def decode_exact(soft):
    """Reference decoder with unbounded metrics and an infinite start penalty."""
    big = 1 << 40
    metric = np.full(STATES, big, dtype=np.int64)
    metric[0] = 0
    decisions = []
    for t in range(STEPS):
        cost = branch_costs(soft[3 * t:3 * t + 3])
        m0 = metric[PRED0] + cost[(INPUT << 6) | PRED0]
        m1 = metric[PRED1] + cost[(INPUT << 6) | PRED1]
        take1 = m1 < m0
        metric = np.where(take1, m1, m0)
        decisions.append(take1)
    state = 0
    bits = []
    for t in range(STEPS - 1, -1, -1):
        bits.append(int(state >> 5))
        state = ((state << 1) & 63) | int(decisions[t][state])
    return bits[::-1]


def check(bits):
    """Payload bytes and CRC result of 240 decoded bits."""
    payload = bits[:PAYLOAD_BITS]
    received = sum(b << (15 - i) for i, b in enumerate(bits[PAYLOAD_BITS:PAYLOAD_BITS + CRC_BITS]))
    return bits_to_bytes(payload), crc16(payload) == received
