"""Reference model of the search engine: candidate scores, list and history."""

import numpy as np

COLUMNS = 2048
BANKS = 8
PATTERNS = 32
OFFSETS = 24
BURSTS = 24
PILOTS = 6

FREE = "free"
PENDING_NEW = "pending new"
PENDING_OLD = "pending old"
READY = "ready"


def signed5(value):
    """Two's complement value of a 5-bit field."""
    return np.where(value >= 16, value - 32, value)


def ring_bins(ring):
    """Complex bins of every column, bins 48 to 63 zero (read as zero)."""
    real = np.zeros((COLUMNS, 64), dtype=np.int64)
    imag = np.zeros((COLUMNS, 64), dtype=np.int64)
    for bank in range(BANKS):
        words = ring[bank]
        for position in range(6):
            real[:, 6 * bank + position] = signed5((words >> np.uint64(10 * position)) & np.uint64(31)).astype(np.int64)
            imag[:, 6 * bank + position] = signed5((words >> np.uint64(10 * position + 5)) & np.uint64(31)).astype(np.int64)
    return real, imag


def burst_entry(patterns, pattern, burst):
    """Distance and base bin of one burst of a pattern."""
    word = patterns[16 * pattern + burst // 2]
    entry = (word >> (16 * (burst % 2))) & 0xFFFF
    return entry & 0x7FF, entry >> 11


def search(real, imag, patterns, anchor, pilot_position, pilot_bits):
    """Score and frequency sums of all 768 candidates, in loop order."""
    offsets = np.arange(OFFSETS)
    results = []
    for pattern in range(PATTERNS):
        score = np.zeros(OFFSETS, dtype=np.int64)
        freq_i = np.zeros(OFFSETS, dtype=np.int64)
        freq_q = np.zeros(OFFSETS, dtype=np.int64)
        for burst in range(BURSTS):
            distance, base_bin = burst_entry(patterns, pattern, burst)
            columns = (anchor - distance + pilot_position + np.arange(PILOTS)) % COLUMNS
            bins = base_bin + offsets
            b_i = real[columns][:, bins]
            b_q = imag[columns][:, bins]
            sum_i = np.zeros(OFFSETS, dtype=np.int64)
            sum_q = np.zeros(OFFSETS, dtype=np.int64)
            for pilot in range(1, PILOTS):
                bi, bq = b_i[pilot], b_q[pilot]
                ai, aq = b_i[pilot - 1], b_q[pilot - 1]
                x = bi * ai + bq * aq
                y = bq * ai - bi * aq
                same = ((pilot_bits >> pilot) & 1) == ((pilot_bits >> (pilot - 1)) & 1)
                if same:
                    sum_i += y
                    sum_q -= x
                else:
                    sum_i -= y
                    sum_q += x
            larger = np.maximum(np.abs(sum_i), np.abs(sum_q))
            smaller = np.minimum(np.abs(sum_i), np.abs(sum_q))
            score += larger + (smaller >> 1)
            freq_i += sum_i
            freq_q += sum_q
        for offset in range(OFFSETS):
            results.append((pattern, offset, int(score[offset]), int(freq_i[offset]), int(freq_q[offset])))
    return results


def anchors_near(first, second):
    return (first - second) % COLUMNS in (0, 1, COLUMNS - 1)


class CandidateList:
    """List of 4 entries and history of 8 taken detections."""

    def __init__(self):
        self.entries = [None] * 4
        self.history = [None] * 8
        self.pointer = 0
        self.left = []
        self.withdrawals = 0
        self.watched = None
        self.anchor = 0
        self.dropped = 0
        self.events = {"inserted": 0, "suppressed by list": 0, "suppressed by history": 0,
                       "removed": 0, "replaced": 0, "dropped": 0, "history expired": 0,
                       "history far": 0, "ready removed": 0, "ready replaced": 0}

    def clear(self):
        self.entries = [None] * 4
        self.watched = None
        self.clear_history()

    def clear_history(self):
        self.history = [None] * 8
        self.pointer = 0

    def start(self, anchor, one_shot):
        if one_shot:
            self.clear_history()
        for entry in self.history:
            if entry is not None and entry["valid"] and not anchors_near(entry["anchor"], anchor):
                entry["valid"] = False
                self.events["history expired"] += 1
        self.anchor = anchor

    @staticmethod
    def neighbours(entry, pattern, offset, anchor):
        return (entry["pattern"] == pattern and anchors_near(entry["anchor"], anchor)
                and abs(entry["offset"] - offset) <= 1)

    def detect(self, pattern, offset, score, freq_i, freq_q):
        anchor = self.anchor
        for entry in self.entries:
            if entry is not None and self.neighbours(entry, pattern, offset, anchor) and entry["score"] >= score:
                self.events["suppressed by list"] += 1
                return
        for entry in self.history:
            if entry is None:
                continue
            if not entry["valid"] and self.neighbours(entry, pattern, offset, anchor) and entry["score"] >= score:
                self.events["history far"] += 1
            if entry["valid"] and self.neighbours(entry, pattern, offset, anchor) and entry["score"] >= score:
                self.events["suppressed by history"] += 1
                return
        for index, entry in enumerate(self.entries):
            if entry is not None and self.neighbours(entry, pattern, offset, anchor):
                self.leave(index, "ready removed")
                self.events["removed"] += 1
        new = {"state": PENDING_NEW, "score": score, "pattern": pattern, "offset": offset,
               "anchor": anchor, "freq_i": freq_i, "freq_q": freq_q}
        free = [index for index, entry in enumerate(self.entries) if entry is None]
        if free:
            self.entries[free[0]] = new
            self.events["inserted"] += 1
        else:
            lowest = min(range(4), key=lambda index: (self.entries[index]["score"], index))
            if self.entries[lowest]["score"] < score:
                self.leave(lowest, "ready replaced")
                self.entries[lowest] = new
                self.events["replaced"] += 1
            else:
                self.dropped += 1
                self.events["dropped"] += 1

    # Which ready entry is presented, and when, is free, so a withdrawal is certain only for a
    # presentation that the testbench has seen. If no entry is taken after it and every entry that
    # was ready then leaves the list untaken, the entry presented then was withdrawn. Nothing is
    # known of the presentations that follow, which may come late or fall on any entry, so each
    # seen presentation adds one to the bound, in its own count step.
    def watch_presented(self):
        self.watched = [entry for entry in self.entries if entry is not None and entry["state"] == READY]
        assert self.watched, "no ready entry to present"

    def leave(self, index, event):
        """Free an entry, noting a ready one as possibly withdrawn."""
        entry = self.entries[index]
        if entry["state"] == READY:
            self.left.append(entry)
            self.events[event] += 1
            if self.watched is not None:
                self.watched = [other for other in self.watched if other is not entry]
                if not self.watched:
                    self.withdrawals += 1
                    self.watched = None
        self.entries[index] = None

    def count_step(self):
        """Entries that may have been withdrawn since the last step, and the certain count."""
        left, withdrawals = self.left, self.withdrawals
        self.left = []
        self.withdrawals = 0
        self.watched = None
        return left, withdrawals

    def finish(self, release_all):
        for entry in self.entries:
            if entry is None:
                continue
            if release_all and entry["state"] in (PENDING_NEW, PENDING_OLD):
                entry["state"] = READY
            elif not release_all and entry["state"] == PENDING_OLD:
                entry["state"] = READY
            elif not release_all and entry["state"] == PENDING_NEW:
                entry["state"] = PENDING_OLD

    def release(self):
        self.finish(True)

    def ready(self):
        return [index for index, entry in enumerate(self.entries) if entry is not None and entry["state"] == READY]

    def only_ready(self):
        """The only ready entry, which is then the one presented."""
        ready = self.ready()
        assert len(ready) == 1, f"{len(ready)} ready entries, so the presented one is not known"
        return self.entries[ready[0]]

    def take_only(self):
        self.only_ready()
        return self.take(self.ready())[0]

    def take(self, indices):
        """Move entries to the history in one step of takes, in any order."""
        self.watched = None
        taken = [self.entries[index] for index in indices]

        # Keep every history entry whose survival depends on the take order expired
        group = []
        for entry in taken:
            old = self.history[self.pointer]
            if old is not None and len(old["group"]) > 1:
                assert not any(member["valid"] for member in old["group"]), \
                    "take order decides which history entries survive"
            record = {"valid": anchors_near(entry["anchor"], self.anchor), "score": entry["score"],
                      "pattern": entry["pattern"], "offset": entry["offset"], "anchor": entry["anchor"],
                      "group": group}
            group.append(record)
            self.history[self.pointer] = record
            self.pointer = (self.pointer + 1) % 8
        for index in indices:
            self.entries[index] = None
        return taken

    def take_ready(self):
        return self.take(self.ready())

    def count(self):
        return sum(entry is not None for entry in self.entries)
