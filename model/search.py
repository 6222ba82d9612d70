# Search engine

from dataclasses import dataclass

import numpy as np

from patterns import PATTERNS, PILOTS, pattern_table
from ring import COLUMNS

OFFSETS = 24
LIST_ENTRIES = 4
HISTORY_ENTRIES = 8


def pilot_turns(pilot_bits):
    """Per pair j = 1 to 5: True where pilot bits j and j-1 are equal."""
    return [((pilot_bits >> j) & 1) == ((pilot_bits >> (j - 1)) & 1) for j in range(1, PILOTS)]


def pair_sums(values, pilot_bits):
    """Burst pair sums S from pilot values (..., 6, 2), as (..., 2)."""
    total = np.zeros(values.shape[:-2] + (2,), dtype=np.int64)
    for j, equal in enumerate(pilot_turns(pilot_bits), start=1):
        bi = values[..., j, 0]
        bq = values[..., j, 1]
        ai = values[..., j - 1, 0]
        aq = values[..., j - 1, 1]
        x = bi * ai + bq * aq
        y = bq * ai - bi * aq
        if equal:
            total[..., 0] += y
            total[..., 1] -= x
        else:
            total[..., 0] -= y
            total[..., 1] += x
    return total


def magnitude(s):
    ax = np.abs(s[..., 0])
    ay = np.abs(s[..., 1])
    return np.maximum(ax, ay) + (np.minimum(ax, ay) >> 1)


def clip_bins(values, level):
    """Saturate I and Q to -level to level, as the lanes read them. Level 0 leaves every value, -16 too."""
    if level == 0:
        return values
    return np.clip(values, -level, level)


def score_all(ring, pattern_memory, anchor, pilot_position, pilot_bits, clip_level=0):
    """Scores (32, 24) and frequency sums (32, 24, 2) of every candidate at one anchor."""
    distance, base_bin = pattern_table(pattern_memory)
    columns = (anchor - distance[:, :, None] + pilot_position + np.arange(PILOTS)[None, None, :]) % COLUMNS
    bins = base_bin[:, :, None] + np.arange(OFFSETS)[None, None, :]
    padded = ring.padded()

    # Gather pilots as (pattern, burst, offset, pilot, 2)
    values = clip_bins(padded[columns[:, :, None, :], bins[:, :, :, None]], clip_level)
    sums = pair_sums(values, pilot_bits)
    assert np.all(np.abs(sums) < 4096)
    score = magnitude(sums).sum(axis=1)
    freq = sums.sum(axis=1)
    assert np.all(score < (1 << 17)) and np.all(np.abs(freq) < (1 << 16))
    return score, freq


@dataclass
class Detection:
    score: int
    pattern: int
    offset: int
    anchor: int
    freq_i: int
    freq_q: int
    found: int = 0
    ready: bool = False


def neighbours(a, b):
    if a.pattern != b.pattern:
        return False
    gap = (a.anchor - b.anchor) % COLUMNS
    return min(gap, COLUMNS - gap) <= 1 and abs(a.offset - b.offset) <= 1


class CandidateList:
    """Candidate list, detection history and the ready rule."""

    def __init__(self):
        self.entries = []
        self.history = []
        self.search_count = 0
        self.dropped_full = 0

    def clear_history(self):
        self.history = []

    def reset(self):
        self.entries = []
        self.history = []

    def offer(self, detection):
        detection.found = self.search_count
        for other in self.entries + self.history:
            if neighbours(detection, other) and other.score >= detection.score:
                return "neighbour"
        self.entries = [e for e in self.entries if not (neighbours(detection, e) and e.score < detection.score)]
        if len(self.entries) < LIST_ENTRIES:
            self.entries.append(detection)
            return "entered"
        lowest = min(self.entries, key=lambda e: e.score)
        if detection.score > lowest.score:
            self.entries[self.entries.index(lowest)] = detection
            return "replaced"
        self.dropped_full += 1
        return "full"

    def search_end(self, one_shot):
        """Entries found before this search become ready, or all of them after a one-shot."""
        for entry in self.entries:
            if one_shot or entry.found < self.search_count:
                entry.ready = True
        self.search_count += 1

    def rx_disabled(self):
        for entry in self.entries:
            entry.ready = True

    def take_ready(self):
        """The demodulator takes every ready entry into the history, in list order."""
        taken = [e for e in self.entries if e.ready]
        self.entries = [e for e in self.entries if not e.ready]
        for entry in taken:
            self.history.append(entry)
        self.history = self.history[-HISTORY_ENTRIES:]
        return taken


def run_search(ring, pattern_memory, anchor, config, candidate_list, one_shot, lanes=6, lane_order=1):
    """One search: every candidate in loop order, detections offered to the list one at a time. Ready
    entries stay in the list for the caller to take."""
    score, freq = score_all(ring, pattern_memory, anchor, config["pilot_position"], config["pilot_bits"],
                            config.get("clip_level", 0))
    log = []
    for p in range(PATTERNS):
        for g in range(OFFSETS // lanes):
            for l in range(lanes)[::lane_order]:
                f = g * lanes + l
                if score[p, f] > config["threshold"]:
                    detection = Detection(int(score[p, f]), p, f, anchor, int(freq[p, f, 0]), int(freq[p, f, 1]))
                    log.append((detection, candidate_list.offer(detection)))
    candidate_list.search_end(one_shot)
    return log, score, freq
