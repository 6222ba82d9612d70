#!/usr/bin/env python3
"""Write the ring image and the command script of the search engine unit test."""

import sys

import numpy as np

import search_model as model

COLUMNS = model.COLUMNS


class Script:
    """Commands for the testbench, with the reference model kept in step."""

    def __init__(self, ring, patterns):
        self.lines = []
        self.ring = ring
        self.patterns = patterns
        self.real, self.imag = model.ring_bins(ring)
        self.list = model.CandidateList()
        self.threshold = 0x1FFFF
        self.pilot_position = 0
        self.pilot_bits = 0
        self.lag = 0
        self.rx_enable = False
        self.running = None
        self.pending = None
        self.stopping = False
        self.skipped = 0
        self.dropped = 0
        self.searches = 0
        self.take_at_start = False
        self.take_at_detection = 0

    def emit(self, *fields):
        self.lines.append(" ".join(str(field) if isinstance(field, str) else format(field, "x") for field in fields))

    def note(self, text):
        self.lines.append("# " + text)

    def refresh(self):
        self.real, self.imag = model.ring_bins(self.ring)

    def configure(self, threshold, pilot_position, pilot_bits, lag):
        self.threshold = threshold
        self.pilot_position = pilot_position
        self.pilot_bits = pilot_bits
        self.lag = lag
        self.emit("C", threshold, pilot_position, pilot_bits, lag)

    def grant_mode(self, mode):
        self.emit("G", mode)

    def write_pattern(self, address, data):
        self.patterns[address] = data
        self.emit("P", address, data)

    def write_ring(self, bank, column, data):
        self.ring[bank][column] = np.uint64(data)
        self.emit("W", bank, column, data)

    def receiver(self, enable):
        # A running search goes on, and only starts its detections after the fall
        self.rx_enable = enable
        if not enable:
            self.pending = None
            self.list.release()
            if self.running is not None:
                self.run(self.running, False)
                self.running = None
                self.stopping = True
        self.emit("R", int(enable))

    def run(self, anchor, one_shot):
        self.list.start(anchor, one_shot)
        if self.take_at_start:
            self.list.take_only()
            self.take_at_start = False
        self.searches += 1
        for pattern, offset, score, freq_i, freq_q in model.search(
                self.real, self.imag, self.patterns, anchor, self.pilot_position, self.pilot_bits):
            if score > self.threshold:
                if self.take_at_detection == 1:
                    self.list.take_only()
                self.take_at_detection = max(self.take_at_detection - 1, 0)
                self.list.detect(pattern, offset, score, freq_i, freq_q)
        self.list.finish(one_shot or not self.rx_enable)

    def one_shot(self, anchor, stream=False):
        self.emit("Z", anchor, self.pilot_position)
        if stream:
            results = model.search(self.real, self.imag, self.patterns, anchor, self.pilot_position, self.pilot_bits)
            detections = [result for result in results if result[2] > self.threshold]
            self.emit("Y", len(detections))
            for pattern, offset, score, freq_i, freq_q in detections:
                self.emit("F", pattern, offset, score, freq_i & 0x1FFFF, freq_q & 0x1FFFF)
        self.emit("O", anchor)
        self.run(anchor, True)

    def column(self, col_ptr):
        anchor = (col_ptr - 1 - self.lag) % COLUMNS
        if self.running is None:
            self.emit("Z", anchor, self.pilot_position)
            self.running = anchor
        else:
            if self.pending is not None:
                self.skipped += 1
            self.pending = anchor
        self.emit("D", col_ptr)

    def entry_line(self, entry):
        self.emit("E", entry["score"], entry["pattern"], entry["offset"], entry["anchor"],
                  entry["freq_i"] & 0x1FFFF, entry["freq_q"] & 0x1FFFF)

    def column_with_take(self, col_ptr):
        """A column that starts a search in the cycle the only ready entry is taken."""
        assert self.running is None and self.pending is None
        entry = self.list.only_ready()
        self.emit("Z", (col_ptr - 1 - self.lag) % COLUMNS, self.pilot_position)
        self.emit("J", col_ptr)
        self.entry_line(entry)
        self.running = (col_ptr - 1 - self.lag) % COLUMNS
        self.take_at_start = True

    def one_shot_with_take(self, anchor, detection):
        """A one-shot search whose given detection, counted from 1, meets the take of the only ready entry."""
        entry = self.list.only_ready()
        self.emit("Z", anchor, self.pilot_position)
        self.emit("A", detection)
        self.entry_line(entry)
        self.emit("O", anchor)
        self.take_at_detection = detection
        self.run(anchor, True)
        assert self.take_at_detection == 0, "the search made too few detections"

    def finish_all(self):
        if self.running is not None:
            self.run(self.running, False)
            self.running = None
        if self.pending is not None:
            self.emit("Z", self.pending, self.pilot_position)
            self.run(self.pending, False)
            self.pending = None

    def wait_idle(self):
        self.finish_all()
        self.stopping = False
        self.emit("B")

    def search_at(self, anchor):
        """One triggered search at an anchor, run to its end."""
        self.column((anchor + 1 + self.lag) % COLUMNS)
        self.wait_idle()

    def take_ready(self):
        """Take every ready entry, so the list after the step does not depend on their order."""
        assert self.running is None and self.pending is None and not self.stopping
        taken = self.list.take_ready()
        self.emit("T", len(taken))
        for entry in taken:
            self.entry_line(entry)
        self.emit("V", 0)
        self.emit("L", self.list.count())

    def presented(self):
        """Wait for a presented entry while the unit is idle."""
        assert self.running is None and self.pending is None and not self.stopping
        self.list.watch_presented()
        self.emit("V", 1)

    def check_counts(self):
        left, withdrawals = self.list.count_step()
        self.emit("U", len(left), withdrawals)
        for entry in left:
            self.entry_line(entry)
        self.emit("K", self.list.dropped - self.dropped)
        self.dropped = self.list.dropped
        self.emit("S", self.skipped)
        self.skipped = 0

    def receiver_reset(self):
        self.running = None
        self.pending = None
        self.stopping = False
        self.list.clear()
        self.emit("X")

    def history_clear(self):
        self.list.clear_history()
        self.emit("H")

    def idle(self, cycles):
        self.emit("N", cycles)


def make_patterns(rng):
    """32 hopping patterns: last burst ends at the anchor, bursts 36 to 60 columns apart."""
    patterns = rng.integers(0, 1 << 32, size=512, dtype=np.int64).tolist()
    for pattern in range(32):
        distance = 35
        distances = [0] * 24
        for burst in range(23, -1, -1):
            distances[burst] = distance
            distance += int(rng.integers(36, 61))
        for word in range(12):
            entries = []
            for burst in (2 * word, 2 * word + 1):
                base_bin = int(rng.integers(0, 25))
                # Pattern 31 runs its first bursts above bin 47
                if pattern == 31 and burst < 6:
                    base_bin = int(rng.integers(25, 32))
                entries.append(distances[burst] | (base_bin << 11))
            patterns[16 * pattern + word] = entries[0] | (entries[1] << 16)
    return patterns


def make_ring(rng):
    """Small noise in every bin, and arbitrary bits 63 to 60."""
    ring = np.zeros((8, COLUMNS), dtype=np.uint64)
    for bank in range(8):
        for position in range(6):
            values_i = rng.integers(-2, 3, size=COLUMNS) & 31
            values_q = rng.integers(-2, 3, size=COLUMNS) & 31
            field = (values_i | (values_q << 5)).astype(np.uint64)
            ring[bank] |= field << np.uint64(10 * position)
        ring[bank] |= rng.integers(0, 16, size=COLUMNS).astype(np.uint64) << np.uint64(60)
    return ring


def place_telegram(script, rng, pattern, offset, anchor, amplitude, turn, noise=True, bursts=24):
    """Write one telegram: symbol n carries (1 - 2a) i^n, turned by `turn` cycles per column."""
    bits = rng.integers(0, 2, size=36)
    for pilot in range(6):
        bits[script.pilot_position + pilot] = (script.pilot_bits >> pilot) & 1
    for burst in range(24 - bursts, 24):
        distance, base_bin = model.burst_entry(script.patterns, pattern, burst)
        bin_index = base_bin + offset
        if bin_index >= 48:
            continue
        bank, position = divmod(bin_index, 6)
        for symbol in range(36):
            column = (anchor - distance + symbol) % COLUMNS
            phase = 1j ** symbol * np.exp(2j * np.pi * turn * (COLUMNS - distance + symbol))
            value = amplitude * (1 - 2 * int(bits[symbol])) * phase
            noise_i = int(rng.integers(-1, 2)) if noise else 0
            noise_q = int(rng.integers(-1, 2)) if noise else 0
            value_i = int(np.clip(np.rint(value.real) + noise_i, -16, 15)) & 31
            value_q = int(np.clip(np.rint(value.imag) + noise_q, -16, 15)) & 31
            word = int(script.ring[bank][column])
            word &= ~(0x3FF << (10 * position))
            word |= (value_i | (value_q << 5)) << (10 * position)
            script.write_ring(bank, column, word)
    script.refresh()


def scores_at(script, anchor):
    results = model.search(script.real, script.imag, script.patterns, anchor, script.pilot_position, script.pilot_bits)
    return {(pattern, offset): score for pattern, offset, score, _, _ in results}


def main():
    folder = sys.argv[1]
    rng = np.random.default_rng(20240611)
    patterns = make_patterns(rng)
    ring = make_ring(rng)
    script = Script(ring.copy(), [0] * 512)

    print("make_vectors: loading patterns")
    script.note("patterns through the host port")
    for address in range(512):
        script.write_pattern(address, patterns[address])
    script.refresh()

    # One-shot search of two telegrams, one of them cut above bin 47
    print("make_vectors: one-shot search with full grant")
    script.configure(0x1FFFF, 3, 0b100110, 0)
    place_telegram(script, rng, 5, 7, 1000, 9, 0.05)
    place_telegram(script, rng, 31, 22, 1000, 8, -0.11)
    place_telegram(script, rng, 12, 23, 1000, 7, 0.21)
    noise = scores_at(script, 1000)
    peak = noise[(5, 7)]
    ordered = sorted(noise.values(), reverse=True)
    threshold = ordered[6] + 1
    print(f"  telegram score {peak}, pattern 31 cut {noise[(31, 22)]}, threshold {threshold}")
    script.configure(threshold, 3, 0b100110, 0)
    script.grant_mode(0)
    script.note("one-shot search, full grant")
    script.one_shot(1000)
    script.emit("M", 1)
    script.take_ready()
    script.check_counts()

    # Same search with random grants and demodulator pattern reads
    print("make_vectors: one-shot search with random grant")
    script.grant_mode(1)
    script.note("one-shot search, random grant")
    script.one_shot(1000)
    script.take_ready()
    script.check_counts()

    # Every candidate but the lowest, which scores exactly the threshold
    print("make_vectors: one-shot search at the lowest score")
    lowest = min(scores_at(script, 1000).values())
    script.configure(lowest, 3, 0b100110, 0)
    script.note("one-shot search with the lowest score as threshold, every detection checked")
    script.one_shot(1000, stream=True)
    script.take_ready()
    script.check_counts()

    # Neighbours in offset: the weaker one is dropped or removed
    print("make_vectors: neighbours in offset")
    script.configure(0x1FFFF, 1, 0b011001, 0)
    place_telegram(script, rng, 20, 10, 1500, 9, 0.02)
    place_telegram(script, rng, 20, 11, 1500, 6, 0.02)
    place_telegram(script, rng, 21, 4, 1500, 6, -0.03)
    place_telegram(script, rng, 21, 5, 1500, 9, -0.03)
    noise = scores_at(script, 1500)
    quiet = max(score for key, score in noise.items() if key[0] not in (20, 21))
    print(f"  pattern 20: {noise[(20, 10)]} {noise[(20, 11)]}, pattern 21: {noise[(21, 4)]} {noise[(21, 5)]}, others {quiet}")
    script.configure(quiet + 1, 1, 0b011001, 0)
    script.note("one-shot search with neighbours in offset")
    script.one_shot(1500)
    script.take_ready()
    script.check_counts()

    # Two lowest entries with equal scores: the lower index is replaced
    print("make_vectors: equal scores")
    script.configure(0x1FFFF, 1, 0b011001, 0)
    place_telegram(script, rng, 22, 6, 1300, 9, 0.0)
    place_telegram(script, rng, 23, 6, 1300, 9, 0.0)
    place_telegram(script, rng, 24, 2, 1300, 6, 0.0, noise=False)
    place_telegram(script, rng, 24, 12, 1300, 6, 0.0, noise=False)
    place_telegram(script, rng, 24, 20, 1300, 8, 0.0)
    noise = scores_at(script, 1300)
    quiet = max(score for key, score in noise.items() if key[0] not in (22, 23, 24))
    print(f"  tied {noise[(24, 2)]} {noise[(24, 12)]}, higher {noise[(24, 20)]}, others {quiet}")
    assert noise[(24, 2)] == noise[(24, 12)] < noise[(24, 20)]
    script.configure(quiet + 1, 1, 0b011001, 0)
    script.note("one-shot search with a tie at the lowest score")
    script.one_shot(1300)
    script.take_ready()
    script.check_counts()

    # Low threshold near the noise: full list, replacement, drops
    print("make_vectors: one-shot search near the noise")
    noise = scores_at(script, 300)
    ordered = sorted(noise.values(), reverse=True)
    script.configure(ordered[40], 0, 0b000000, 0)
    script.note("one-shot search near the noise floor")
    script.one_shot(300)
    script.take_ready()
    script.check_counts()

    # Streaming searches around a telegram at column 700
    print("make_vectors: triggered searches")
    script.configure(0x1FFFF, 2, 0b110000, 5)
    place_telegram(script, rng, 9, 3, 700, 9, 0.0)
    around = {anchor: scores_at(script, anchor) for anchor in (699, 700, 701)}
    others = max(score for anchor in around for key, score in around[anchor].items() if key[0] != 9)
    threshold = max(others, around[699][(9, 3)] // 2) + 1
    print(f"  telegram {around[700][(9, 3)]}, at 699 {around[699][(9, 3)]}, at 701 {around[701][(9, 3)]}, "
          f"others {others}, threshold {threshold}")
    script.configure(threshold, 2, 0b110000, 5)
    script.receiver(True)
    script.note("searches at 698 to 701")
    for anchor in (698, 699, 700, 701):
        script.search_at(anchor)
        script.take_ready()
    script.note("search 701 again: the taken telegram at 700 suppresses its neighbour")
    script.search_at(701)
    script.take_ready()
    script.note("searches move to 703, then back to 701: the history entry has expired")
    script.search_at(703)
    script.take_ready()
    script.search_at(701)
    script.take_ready()
    script.note("history entry at 700 again, then a move by 8 columns and back")
    script.search_at(700)
    script.search_at(701)
    script.take_ready()
    script.search_at(709)
    script.take_ready()
    script.search_at(701)
    script.take_ready()
    script.check_counts()

    print("make_vectors: skipped search and receiver disable")
    script.note("three columns during one search: one skipped")
    script.column(700 + 1 + 5)
    script.idle(300)
    script.column(701 + 1 + 5)
    script.idle(300)
    script.column(702 + 1 + 5)
    script.wait_idle()
    script.emit("L", script.list.count())
    script.note("receiver disable makes pending entries ready")
    script.receiver(False)
    script.take_ready()
    script.check_counts()

    print("make_vectors: history clear and receiver reset")
    script.receiver(True)
    script.search_at(700)
    script.search_at(701)
    script.take_ready()
    script.history_clear()
    script.note("after a history clear the neighbour at 701 is listed")
    script.search_at(701)
    script.take_ready()
    script.note("receiver reset in the middle of a search")
    script.column(700 + 1 + 5)
    script.idle(5000)
    script.receiver_reset()
    script.emit("L", 0)
    script.emit("V", 0)
    script.search_at(700)
    script.receiver(False)
    script.take_ready()
    script.check_counts()

    print("make_vectors: neighbours in offset across columns")
    place_telegram(script, rng, 14, 8, 1800, 9, 0.0)
    place_telegram(script, rng, 14, 7, 1801, 6, 0.0)
    place_telegram(script, rng, 14, 16, 1800, 6, 0.0)
    place_telegram(script, rng, 14, 15, 1801, 9, 0.0)
    place_telegram(script, rng, 14, 21, 1850, 9, 0.0)
    around = {anchor: scores_at(script, anchor) for anchor in (1800, 1801, 1850)}
    quiet = max(score for anchor in around for key, score in around[anchor].items() if key[0] != 14)
    print(f"  at 1800 {around[1800][(14, 8)]} {around[1800][(14, 16)]}, "
          f"at 1801 {around[1801][(14, 7)]} {around[1801][(14, 15)]}, others {quiet}")
    script.configure(quiet + 1, 2, 0b110000, 5)
    script.receiver(True)
    script.note("searches at 1800 and 1801 with neighbours one offset apart")
    script.search_at(1800)
    script.search_at(1801)
    script.search_at(1802)
    script.take_ready()
    script.note("receiver disable while a search runs and another waits")
    script.column(1850 + 1 + 5)
    script.idle(20)
    script.column(1851 + 1 + 5)
    script.idle(20)
    script.receiver(False)
    script.wait_idle()
    script.take_ready()
    script.check_counts()
    print("make_vectors: take in the first cycle of a search")
    script.receiver(True)
    script.history_clear()
    script.search_at(700)
    script.search_at(701)
    script.search_at(702)
    script.note("take the telegram at 700 as the search at 701 starts")
    script.column_with_take(701 + 1 + 5)
    script.wait_idle()
    script.emit("L", script.list.count())
    script.receiver(False)
    script.take_ready()
    script.check_counts()
    script.note("the waiting column was dropped with the receiver")
    script.receiver(True)
    script.idle(30)
    script.emit("I")
    script.receiver(False)

    # Fill the list from one pattern at every second offset. The score rises with the
    # number of bursts placed and the last telegram is the weakest, so it finds no place.
    print("make_vectors: full list with a detection at every second offset")
    script.configure(0x1FFFF, 4, 0b101101, 0)
    for index in range(12):
        bursts = 12 if index == 11 else 13 + index
        place_telegram(script, rng, 2, 2 * index, 1200, 15, 0.0, noise=False, bursts=bursts)
    noise = scores_at(script, 1200)
    found = [noise[(2, 2 * index)] for index in range(12)]
    quiet = max(score for key, score in noise.items() if key[0] != 2 or key[1] % 2 == 1)
    print(f"  offsets 0 to 20: {found[:11]}, offset 22: {found[11]}, others {quiet}")
    assert quiet < found[11] < found[0] and all(low < high for low, high in zip(found[:11], found[1:11]))
    script.configure(quiet + 1, 4, 0b101101, 0)
    script.note("one-shot search with twelve detections of one pattern two offsets apart")
    script.one_shot(1200, stream=True)
    script.take_ready()
    script.check_counts()

    # Ready entries left untaken through the next search. A random generator of its own keeps the
    # telegrams of the other steps as they were.
    print("make_vectors: ready entries untaken through a search")
    untaken = np.random.default_rng(20240612)
    script.configure(0x1FFFF, 3, 0b110000, 0)
    weak = [(3, 9, 9.0), (8, 2, 8.5), (12, 15, 9.5), (16, 5, 10.0)]
    strong = [(3, 10, 11.5), (19, 7, 13.5), (24, 14, 12.5), (28, 20, 11.0)]
    for pattern, offset, amplitude in weak:
        place_telegram(script, untaken, pattern, offset, 900, amplitude, 0.02)
    for pattern, offset, amplitude in strong:
        place_telegram(script, untaken, pattern, offset, 901, amplitude, -0.02)
    place_telegram(script, untaken, 6, 11, 1600, 10.5, 0.0)
    around = {anchor: scores_at(script, anchor) for anchor in (900, 901, 1600)}
    placed = [(pattern, offset) for pattern, offset, _ in weak + strong] + [(6, 11)]
    quiet = max(score for anchor in around for key, score in around[anchor].items() if key not in placed)
    first = [around[900][(pattern, offset)] for pattern, offset, _ in weak]
    second = [around[901][(pattern, offset)] for pattern, offset, _ in strong]
    late = around[1600][(6, 11)]
    print(f"  at 900 {first}, at 901 {second}, at 1600 {late}, others {quiet}")
    assert quiet < min(first) == first[1] and max(first) < min(second) == second[3] and quiet < late < second[3]
    script.configure(quiet + 1, 3, 0b110000, 0)
    script.note("one-shot search at 900: four entries left ready and untaken")
    script.one_shot(900)
    script.presented()
    script.note("one-shot search at 901: a better neighbour removes one ready entry and the three others are "
                "replaced as the lowest of a full list, each withdrawn if it is presented")
    script.one_shot(901)
    script.check_counts()
    script.take_ready()

    # The detection that meets the take comes after three others have filled the list
    print("make_vectors: take in the cycle of a detection")
    script.one_shot(1600)
    detections = [(pattern, offset) for pattern, offset, score, _, _ in model.search(
        script.real, script.imag, script.patterns, 901, script.pilot_position, script.pilot_bits)
        if score > script.threshold]
    meeting = detections.index((28, 20)) + 1
    print(f"  detections at 901 {detections}, take at detection {meeting}")
    script.note(f"one-shot search at 901 again: detection {meeting} meets the take of the only ready entry, "
                "from 1600, and enters its place in a full list")
    dropped = script.list.dropped
    script.one_shot_with_take(901, meeting)
    assert script.list.count() == 4 and script.list.dropped == dropped
    script.emit("L", script.list.count())
    script.take_ready()
    script.check_counts()

    # Detections at adjacent offsets reach the list in back-to-back cycles. The first removes one
    # ready entry, and the second removes the first and the other ready entry.
    print("make_vectors: back-to-back detections after a withdrawal")
    paired = np.random.default_rng(20240613)
    script.configure(0x1FFFF, 3, 0b110000, 0)
    weak = [(1, 0, 9.0), (1, 3, 9.0)]
    strong = [(1, 1, 11.0), (1, 2, 12.5)]
    for pattern, offset, amplitude in weak:
        place_telegram(script, paired, pattern, offset, 500, amplitude, 0.02)
    for pattern, offset, amplitude in strong:
        place_telegram(script, paired, pattern, offset, 501, amplitude, -0.02)
    around = {anchor: scores_at(script, anchor) for anchor in (500, 501)}
    first = [around[500][(pattern, offset)] for pattern, offset, _ in weak]
    second = [around[501][(pattern, offset)] for pattern, offset, _ in strong]
    quiet = max(max(score for key, score in around[500].items() if key[0] != 1 or key[1] not in (0, 3)),
                max(score for key, score in around[501].items() if key[0] != 1 or key[1] not in (1, 2)))
    print(f"  at 500 {first}, at 501 {second}, others {quiet}")
    assert quiet < min(first) and first[0] < second[0] < second[1] and first[1] < second[1]
    script.configure(quiet + 1, 3, 0b110000, 0)
    script.note("one-shot search at 500: two entries of pattern 1 left ready and untaken")
    script.one_shot(500)
    script.presented()
    script.note("one-shot search at 501: offset 1 removes offset 0, and offset 2 removes offset 1 and offset 3 "
                "in the next cycle")
    script.one_shot(501)
    script.check_counts()
    script.take_ready()
    script.check_counts()

    events = script.list.events
    print("make_vectors: list events " + ", ".join(f"{name} {count}" for name, count in events.items()))
    missing = [name for name, count in events.items() if count == 0]
    if missing:
        print("make_vectors: scenario does not reach " + ", ".join(missing))
        sys.exit(1)
    print(f"make_vectors: {script.searches} searches")

    with open(f"{folder}/ring.hex", "w") as output:
        for bank in range(8):
            for column in range(COLUMNS):
                output.write(format(int(ring[bank][column]), "016x") + "\n")
    with open(f"{folder}/commands.txt", "w") as output:
        output.write("\n".join(script.lines) + "\nQ\n")


if __name__ == "__main__":
    main()
