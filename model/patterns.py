# Hopping patterns

import numpy as np

PATTERNS = 32
BURSTS = 24
SYMBOLS = 36
PILOTS = 6
SPAN_LIMIT = 1536


def pattern_words(entries):
    """Twelve 32-bit words of one pattern from 24 (distance, base_bin) entries."""
    words = []
    for w in range(BURSTS // 2):
        low = _entry(*entries[2 * w])
        high = _entry(*entries[2 * w + 1])
        words.append(low | (high << 16))
    return words


def _entry(distance, base_bin):
    return (distance & 0x7FF) | ((base_bin & 0x1F) << 11)


def pattern_table(memory):
    """Distance and base bin arrays (32, 24) as the search reads them from the 512 words."""
    distance = np.zeros((PATTERNS, BURSTS), dtype=np.int64)
    base_bin = np.zeros((PATTERNS, BURSTS), dtype=np.int64)
    for p in range(PATTERNS):
        for k in range(BURSTS):
            word = memory[16 * p + k // 2]
            field = (word >> (16 * (k % 2))) & 0xFFFF
            distance[p, k] = field & 0x7FF
            base_bin[p, k] = field >> 11
    return distance, base_bin


def random_pattern(rng, span=None):
    """24 bursts in time order, not overlapping, the last ending at the anchor."""
    if span is None:
        span = int(rng.integers(1100, SPAN_LIMIT + 1))
    slack = span - BURSTS * SYMBOLS
    cuts = np.sort(rng.integers(0, slack + 1, size=BURSTS - 1))
    gaps = np.diff(np.concatenate(([0], cuts)))
    distance = [0] * BURSTS
    distance[BURSTS - 1] = SYMBOLS - 1
    for k in range(BURSTS - 2, -1, -1):
        distance[k] = distance[k + 1] + SYMBOLS + int(gaps[k])
    base_bin = [int(rng.integers(0, 25))]
    while len(base_bin) < BURSTS:
        candidate = int(rng.integers(0, 25))
        if abs(candidate - base_bin[-1]) >= 3:
            base_bin.append(candidate)
    return list(zip(distance, base_bin))


def pattern_set(seed=1):
    """The 32 patterns used by the generated cases."""
    rng = np.random.default_rng(seed)
    return [random_pattern(rng) for _ in range(PATTERNS)]


def memory_image(patterns):
    """512-word pattern memory with words 16p+12 to 16p+15 left zero."""
    memory = [0] * 512
    for p, entries in enumerate(patterns):
        for w, word in enumerate(pattern_words(entries)):
            memory[16 * p + w] = word
    return memory
