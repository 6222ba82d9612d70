#!/usr/bin/env python3
# Testbench case generator

import argparse
import os
import shutil
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import packets as pk  # noqa: E402
from channelizer import BINS_PER_BANK, channelize, pack_column  # noqa: E402
from malambo_model import Chip  # noqa: E402
from patterns import BURSTS, PILOTS, SYMBOLS, memory_image, pattern_set, pattern_table  # noqa: E402
from ring import COLUMNS  # noqa: E402
from search import magnitude, pair_sums  # noqa: E402
from studies import (CLIP_ANCHOR, CLIP_OFFSET, CLIP_PATTERN, CLIP_SEED, INTERFERER_BIN,  # noqa: E402
                     INTERFERER_LEVEL, clip_scene, clip_settings)
from telegram import Telegram, spectrogram, synthesize  # noqa: E402
from viterbi import decode, decode_exact  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 model/make_cases.py"

SETTINGS = {"threshold": 2000, "pilot_position": 15, "pilot_bits": 0x30, "fft_shift": 8, "freq_shift": 1}
NOISE_SIGMA = 128.0
TEST_ES_N0 = 8.0
PATTERNS = pattern_set(1)

SEND = 1
SEND_ALIGNED = 2
WAIT_SEARCH_END = 3
WAIT_PACKETS = 4
IDLE_HOST = 5
WAIT_CORE = 6
HOLD = 7
END = 0
STEP_NAMES = {SEND: "send", SEND_ALIGNED: "send_aligned", WAIT_SEARCH_END: "wait_search_end",
              WAIT_PACKETS: "wait_packets", IDLE_HOST: "idle_host", WAIT_CORE: "wait_core", HOLD: "hold",
              END: "end"}

# Core cycles for the time estimate
CORE_PER_BYTE = 40.0 / 11.111
SEARCH_CYCLES = 18_432 + 100
COLUMN_CYCLES = 37_820
DECODE_CYCLES = 15_500 + 2_400


def config(**changes):
    values = {"rx_enable": 0, "search_lag": 0}
    values.update(SETTINGS)
    values.update(changes)
    return values


def payload_text(text):
    return text.encode("ascii").ljust(27, b".")[:27]


class Case:
    """Host files, steps and samples of one case, run through the model while they are built."""

    def __init__(self, name, summary):
        self.name = name
        self.summary = summary
        self.hosts = []
        self.steps = []
        self.samples = []
        self.notes = []
        self.telegrams = []
        self.chip = Chip()
        self.current = None
        self.cycles = 0
        self.searches = 0

    # Host files
    def host(self):
        self.current = []
        self.hosts.append(self.current)
        return self

    def add(self, comment, data):
        self.current.append((comment, bytes(data)))
        return self

    def preamble(self, settings, pointer=None):
        self.add("receiver configuration, receiver disabled", pk.config_packet(settings))
        memory = memory_image(PATTERNS)
        for address, word in enumerate(memory):
            if address % 16 < 12:
                comment = f"pattern {address // 16}" if address % 16 == 0 else None
                self.add(comment, pk.pattern_write(address, word))
        self.add("ring clear", pk.ring_clear())
        if pointer is not None:
            self.add(f"column pointer load {pointer}", pk.pointer_load(pointer))

    def preload(self, words, label):
        for n, (column, bank, word) in enumerate(words):
            comment = f"{label}: {len(words)} bank writes" if n == 0 else None
            self.add(comment, pk.bank_write(column, bank, word))

    # Steps
    def send(self, aligned=False):
        index = len(self.hosts) - 1
        data = b"".join(packet for _, packet in self.current)
        self.steps.append((SEND_ALIGNED if aligned else SEND, len(data), f"host{index}.hex"))
        self.cycles += len(data) * CORE_PER_BYTE
        searches = len(self.chip.searches)
        self.chip.host(data)
        if aligned:
            self.chip.samples([s[0] for s in self.samples], [s[1] for s in self.samples])
            self.cycles += len(self.samples) // 64 * COLUMN_CYCLES
        self.searches += len(self.chip.searches) - searches
        if not aligned:
            self.cycles += (len(self.chip.searches) - searches) * SEARCH_CYCLES

    def wait_search_end(self, count):
        self.steps.append((WAIT_SEARCH_END, count, ""))

    def wait_packets(self):
        """Wait for every packet that the model has produced so far."""
        self.chip.settle()
        self.steps.append((WAIT_PACKETS, len(self.chip.output), ""))
        self.cycles += DECODE_CYCLES

    def one_shot(self, anchor):
        """Start a one-shot search in the current host file and wait for its end."""
        self.add(f"one-shot search at anchor {anchor}", pk.one_shot(anchor))
        self.send()
        self.wait_search_end(1)

    def status(self):
        """Request the status in a host file of its own and wait for every packet."""
        self.host().add("status request", pk.status_request())
        self.send()
        self.wait_packets()

    def idle_host(self, cycles):
        self.steps.append((IDLE_HOST, cycles, ""))
        if cycles >= 256:
            self.chip.gap_timeout()
        self.cycles += cycles * CORE_PER_BYTE

    def wait_core(self, cycles):
        self.steps.append((WAIT_CORE, cycles, ""))
        self.cycles += cycles

    def hold(self, cycles):
        """Wait while the demodulator decodes the detection of the last search end."""
        self.steps.append((HOLD, cycles, ""))
        self.chip.hold()
        self.cycles += cycles

    def finish(self):
        self.chip.settle()
        self.steps.append((END, 0, ""))


# Spectrogram content
def telegram_banks(telegram, k):
    first = telegram.burst_bin(k)
    banks = {first // BINS_PER_BANK}
    if telegram.fraction >= 0.25 and first + 1 < 48:
        banks.add((first + 1) // BINS_PER_BANK)
    if telegram.fraction <= -0.25 and first > 0:
        banks.add((first - 1) // BINS_PER_BANK)
    return banks


def telegram_words(telegrams, seed):
    """Bank words that hold the telegrams' bins at their burst columns, from one synthesized scene."""
    rng = np.random.default_rng(seed)
    needed = {}
    for telegram in telegrams:
        extra = 1 if telegram.shift else 0
        for k in range(BURSTS):
            start = telegram.burst_start(k)
            for column in range(start, start + SYMBOLS + extra):
                needed.setdefault(column, set()).update(telegram_banks(telegram, k))
    columns = sorted(needed)
    assert len({c % COLUMNS for c in columns}) == len(columns), "scene wraps onto itself"
    spec = spectrogram(columns, telegrams, SETTINGS["pilot_position"], SETTINGS["pilot_bits"], NOISE_SIGMA,
                       SETTINGS["fft_shift"], rng)
    words = []
    for column, bins in zip(columns, spec):
        packed = pack_column(bins)
        for bank in sorted(needed[column]):
            words.append((column % COLUMNS, bank, packed[bank]))
    return words


def noise_words(patterns, anchors, seed):
    """Noise in every bank word that the given patterns' pilots read at the given anchors."""
    rng = np.random.default_rng(seed)
    needed = {}
    for p in patterns:
        for distance, base_bin in PATTERNS[p]:
            banks = set(range(base_bin // BINS_PER_BANK, min(47, base_bin + 23) // BINS_PER_BANK + 1))
            for anchor in anchors:
                for j in range(PILOTS):
                    column = (anchor - distance + SETTINGS["pilot_position"] + j) % COLUMNS
                    needed.setdefault(column, set()).update(banks)
    columns = sorted(needed)
    samples_i, samples_q = synthesize(columns, [], 0, 0, NOISE_SIGMA, rng)
    spec = channelize(samples_i, samples_q, SETTINGS["fft_shift"])
    words = []
    for column, bins in zip(columns, spec):
        packed = pack_column(bins)
        for bank in sorted(needed[column]):
            words.append((column, bank, packed[bank]))
    return words


def pilot_words(detections):
    """Bank words that hold only the pilots of the given bursts of each candidate.

    A detection is (pattern, offset, anchor, [(burst, amplitude), ...]). Pilot j
    carries amplitude (1 - 2 a_j) i^n at symbol n, so each burst scores 5 A^2.
    """
    distance, base_bin = pattern_table(memory_image(PATTERNS))
    words = {}
    for pattern, offset, anchor, bursts in detections:
        for burst, amplitude in bursts:
            bank, position = divmod(int(base_bin[pattern, burst]) + offset, BINS_PER_BANK)
            for j in range(PILOTS):
                n = SETTINGS["pilot_position"] + j
                column = (anchor - int(distance[pattern, burst]) + n) % COLUMNS
                value = amplitude * (1 - 2 * ((SETTINGS["pilot_bits"] >> j) & 1)) * 1j ** n
                field = (round(value.real) & 31) | ((round(value.imag) & 31) << 5)
                word = words.get((column, bank), 0)
                assert (word >> (10 * position)) & 0x3FF == 0, "pilots of two detections share a bin"
                words[(column, bank)] = word | (field << (10 * position))
    return [(column, bank, word) for (column, bank), word in sorted(words.items())]


def stream_samples(columns, seed, tone_bin=20, tone_level=40.0):
    rng = np.random.default_rng(seed)
    samples_i, samples_q = synthesize(range(columns), [], 0, 0, NOISE_SIGMA, rng, tone=(tone_bin, tone_level))
    return list(zip(samples_i.ravel().tolist(), samples_q.ravel().tolist()))


def describe(telegram, label):
    return (f"{label}: pattern {PATTERNS.index(telegram.pattern)}, anchor {telegram.anchor % COLUMNS}, "
            f"offset {telegram.offset}, sub-bin offset {telegram.fraction:+.3f} bin, "
            f"Es/N0 {telegram.es_n0_db:.1f} dB, timing {telegram.shift} samples late, "
            f"first burst at column {telegram.burst_start(0) % COLUMNS}, payload \"{telegram.payload.decode()}\"")


def new_telegram(case, label, pattern, anchor, offset, fraction=0.0, es_n0_db=TEST_ES_N0, shift=0, phase=0.7,
                 crc_error=0):
    telegram = Telegram(payload_text(f"{case.name} {label}"), PATTERNS[pattern], anchor, offset, fraction,
                        es_n0_db, shift, phase, crc_error)
    case.telegrams.append((label, telegram))
    return telegram


# Cases
def case_workload():
    case = Case("workload", "A preloaded telegram is found while the channelizer streams three columns "
                            "elsewhere in the ring.")
    lag = 2
    anchor = 2045
    pointer = (anchor + lag) % COLUMNS
    telegram = new_telegram(case, "telegram", 0, anchor, 9, 0.1)
    case.samples = stream_samples(3, 101)
    case.host().preamble(config(search_lag=lag), pointer)
    case.preload(telegram_words([telegram], 102), "telegram")
    case.send()
    case.host().add("receiver configuration, receiver enabled", pk.config_packet(config(search_lag=lag, rx_enable=1)))
    case.send(aligned=True)
    case.wait_search_end(3)
    case.host().add("receiver configuration, receiver disabled", pk.config_packet(config(search_lag=lag)))
    case.send()
    case.wait_packets()
    case.host()
    for column in (pointer, (pointer + 1) % COLUMNS, (pointer + 2) % COLUMNS):
        for bank in range(8):
            case.add(f"bank read of streamed column {column}, bank {bank}", pk.bank_read(column, bank))
    case.add("status request", pk.status_request())
    case.send()
    case.wait_packets()
    case.notes.append(f"The column pointer is loaded with {pointer} and search_lag is {lag}, so the three "
                      f"streamed columns {pointer}, {(pointer + 1) % COLUMNS} and {(pointer + 2) % COLUMNS} "
                      f"start searches at anchors {anchor}, {(anchor + 1) % COLUMNS} and {(anchor + 2) % COLUMNS}.")
    return case


def case_offsets():
    case = Case("offsets", "Four telegrams at sub-bin offsets 0, 1/6, 1/3 and 1/2, each found by its own "
                           "one-shot search.")
    # Absolute anchors keep all four inside one ring turn, from column 700 on
    specs = [(1, 1900, 4, 0.0), (2, 2250, 13, 1 / 6), (3, 2450, 18, 1 / 3), (4, 2700, 7, 0.5)]
    telegrams = [new_telegram(case, f"telegram {n}", p, a, f, d, phase=0.3 + n)
                 for n, (p, a, f, d) in enumerate(specs)]
    case.host().preamble(config())
    case.preload(telegram_words(telegrams, 201), "four telegrams")
    case.send()
    for telegram in telegrams:
        anchor = telegram.anchor % COLUMNS
        case.host().add(f"one-shot search at anchor {anchor}", pk.one_shot(anchor))
        case.send()
        case.wait_search_end(1)
    case.wait_packets()
    case.status()
    return case


def case_half_symbol():
    case = Case("half_symbol", "A telegram half a column late scores at two consecutive anchors of the "
                               "streaming receiver and is reported once.")
    lag = 2
    anchor = 1000
    pointer = anchor + lag
    telegram = new_telegram(case, "telegram", 5, anchor, 15, -0.2, es_n0_db=10.0, shift=32)
    case.samples = stream_samples(2, 301)
    case.host().preamble(config(search_lag=lag), pointer)
    case.preload(telegram_words([telegram], 302), "telegram")
    case.send()
    case.host().add("receiver configuration, receiver enabled", pk.config_packet(config(search_lag=lag, rx_enable=1)))
    case.send(aligned=True)
    case.wait_search_end(2)
    case.host().add("receiver configuration, receiver disabled", pk.config_packet(config(search_lag=lag)))
    case.send()
    case.wait_packets()
    case.status()
    case.notes.append(f"The telegram's symbols start 32 samples into their columns, so its last symbol covers "
                      f"columns {anchor} and {anchor + 1}. Searches run at anchors {anchor} and {anchor + 1}.")
    return case


def case_back_to_back():
    case = Case("back_to_back", "Two telegrams of different patterns at one anchor, found by one one-shot "
                                "search and decoded one after the other.")
    anchor = 1500
    telegrams = [new_telegram(case, "telegram 0", 6, anchor, 3, 0.05, phase=2.0),
                 new_telegram(case, "telegram 1", 7, anchor, 16, -0.1, phase=4.0)]
    case.host().preamble(config())
    case.preload(telegram_words(telegrams, 401), "two telegrams")
    case.one_shot(anchor)
    case.wait_packets()
    case.status()
    return case


def case_neighbour():
    case = Case("neighbour", "A telegram between offsets 11 and 12, where offset 12 scores higher and is scored "
                             "after offset 11 (LANES 4 or 6), replaces its neighbour in the list.")
    anchor = 700
    telegram = new_telegram(case, "telegram", 8, anchor, 11, 0.56, es_n0_db=10.0)
    case.host().preamble(config())
    case.preload(telegram_words([telegram], 501), "telegram")
    case.one_shot(anchor)
    case.wait_packets()
    case.status()
    return case


def case_noise_only():
    case = Case("noise_only", "One-shot searches over noise give no detection.")
    anchors = [1100, 1101, 1102]
    case.host().preamble(config())
    case.preload(noise_words([9, 10], anchors, 601), "noise under every pilot of patterns 9 and 10")
    case.send()
    for anchor in anchors:
        case.host().add(f"one-shot search at anchor {anchor}", pk.one_shot(anchor))
        case.send()
        case.wait_search_end(1)
    case.status()
    case.notes.append("The noise fills every bank word that the pilots of patterns 9 and 10 read at the three "
                      "anchors, in all 24 offsets. Other patterns read mostly cleared words.")
    return case


def case_history_turn():
    case = Case("history_turn", "The same one-shot search is repeated at one anchor after a weaker copy of the "
                                "telegram is preloaded. The history is cleared at a one-shot search, so both "
                                "are reported.")
    anchor = 1200
    strong = new_telegram(case, "telegram", 11, anchor, 5, 0.2)
    weak = Telegram(strong.payload, strong.pattern, anchor, 5, 0.2, TEST_ES_N0 - 2.0, 0, 0.7)
    case.telegrams.append(("weaker copy", weak))
    case.host().preamble(config())
    case.preload(telegram_words([strong], 701), "telegram")
    case.one_shot(anchor)
    case.wait_packets()
    case.host().preload(telegram_words([weak], 702), "weaker copy, same words")
    case.one_shot(anchor)
    case.wait_packets()
    case.status()
    return case


# Detections of case untaken as (pattern, offset, anchor, [(burst, amplitude), ...]). Burst 23 ends at the
# anchor in every pattern, so its pilots would score for every pattern and is left out.
UNTAKEN_FIRST = (30, 4, 700, [(5, 15), (10, 15), (15, 15)])
UNTAKEN_WEAK = [(2, 10, 1500, [(3, 15), (12, 15)]),
                (5, 6, 1500, [(4, 12), (9, 12), (17, 12)]),
                (9, 13, 1500, [(2, 13), (8, 13), (16, 13)]),
                (14, 3, 1500, [(6, 14), (11, 14), (19, 14)])]
UNTAKEN_STRONG = [(2, 11, 1501, [(1, 15), (7, 15), (14, 15)]),
                  (18, 8, 1501, [(3, 15), (8, 15), (13, 15), (18, 15)]),
                  (22, 17, 1501, [(2, 15), (6, 15), (12, 15), (20, 14)]),
                  (27, 1, 1501, [(4, 15), (9, 15), (15, 14)])]


def case_untaken():
    case = Case("untaken", "Ready entries that the busy demodulator has not taken meet a better neighbour and "
                           "better detections in a full list, and are removed or replaced, so none is reported.")
    detections = [UNTAKEN_FIRST] + UNTAKEN_WEAK + UNTAKEN_STRONG
    anchors = [UNTAKEN_FIRST[2], UNTAKEN_WEAK[0][2], UNTAKEN_STRONG[0][2]]
    case.host().preamble(config())
    case.preload(pilot_words(detections), "pilots of nine detections")
    case.add(f"one-shot search at anchor {anchors[0]}", pk.one_shot(anchors[0]))
    case.send()
    case.wait_search_end(1)
    case.hold(100)
    case.host().add(f"one-shot search at anchor {anchors[1]}", pk.one_shot(anchors[1]))
    case.send()
    case.wait_search_end(1)
    case.wait_core(100)
    case.host().add(f"one-shot search at anchor {anchors[2]}", pk.one_shot(anchors[2]))
    case.send()
    case.wait_search_end(1)
    case.wait_packets()
    case.status()

    # Check the scene: one detection, four weak ones, then four strong ones that displace all four
    def found(search):
        return [(d.pattern, d.offset, d.score, result) for d, result in case.chip.searches[search]["log"]]
    weak = [(p, f) for p, f, _, _ in UNTAKEN_WEAK]
    strong = [(p, f) for p, f, _, _ in UNTAKEN_STRONG]
    assert [(p, f) for p, f, _, _ in found(0)] == [UNTAKEN_FIRST[:2]]
    assert [(p, f, r) for p, f, _, r in found(1)] == [key + ("entered",) for key in weak]
    assert [(p, f) for p, f, _, _ in found(2)] == strong
    scores = [score for _, _, score, _ in found(1)] + [score for _, _, score, _ in found(2)]
    assert scores[1] == min(scores[:4]) and scores[4] > scores[0] and min(scores[4:]) > max(scores[:4])
    assert scores[7] == min(scores[4:]) and case.chip.counters["dropped_full"] == 0
    reports = [pk.parse_report(data) for data in case.chip.output if data[0] == pk.REPORT]
    assert sorted((r["pattern"], r["offset"]) for r in reports) == sorted([UNTAKEN_FIRST[:2]] + strong)

    case.notes.append("Every detection is made of pilots alone. On each listed burst, pilot j of the candidate "
                      "carries A (1 - 2 a_j) i^n at symbol n, which scores 5 A^2 for that burst, and all other "
                      "bins are zero, so every report fails its CRC. " + "; ".join(
                          f"pattern {p} offset {f} at anchor {a}: bursts " + ", ".join(f"{k} (A {amplitude})"
                                                                                  for k, amplitude in bursts)
                          for p, f, a, bursts in detections) + ".")
    case.notes.append(f"The demodulator takes the single detection of the search at {anchors[0]} as it ends. Its "
                      f"ring reads wait while a search runs, so it is still decoding that detection through the "
                      f"searches at {anchors[1]} and {anchors[2]}, and the four entries found at {anchors[1]} stay "
                      f"ready and untaken, one of them presented. At {anchors[2]} pattern {strong[0][0]} offset "
                      f"{strong[0][1]} removes its neighbour at offset {weak[0][1]}, and the next three detections "
                      f"each replace the lowest of a full list, which is always one of the four. Whichever entry "
                      f"the demodulator is shown, none of the four is reported and nothing is dropped.")
    return case


def case_bad_crc():
    case = Case("bad_crc", "A telegram sent with one CRC bit inverted is decoded without errors and reported "
                           "with the CRC flag at 0.")
    anchor = 400
    new_telegram(case, "telegram", 12, anchor, 20, -0.15, es_n0_db=10.0, crc_error=0x0100)
    case.host().preamble(config())
    case.preload(telegram_words([case.telegrams[0][1]], 801), "telegram")
    case.one_shot(anchor)
    case.wait_packets()
    case.status()
    return case


def case_rx_reset():
    case = Case("rx_reset", "A receiver reset during demodulation drops the detection in hand. A second one-shot "
                            "search finds the telegram again and reports it.")
    anchor = 1800
    new_telegram(case, "telegram", 13, anchor, 2, 0.0)
    case.host().preamble(config())
    case.preload(telegram_words([case.telegrams[0][1]], 901), "telegram")
    case.one_shot(anchor)
    case.wait_core(200)
    case.host().add("receiver reset", pk.rx_reset())
    case.send()
    case.host().add(f"one-shot search at anchor {anchor}", pk.one_shot(anchor))
    case.send()
    case.wait_search_end(1)
    case.wait_packets()
    case.status()
    case.notes.append("The receiver reset must arrive while the first detection is being demodulated, that is "
                      "within about 15,000 core cycles after the first search ends.")
    return case


def case_packet_errors():
    case = Case("packet_errors", "Faulty host packets are discarded and answered with error reports, and a good "
                                 "packet after them works.")
    case.host().add("status request after reset", pk.status_request())
    case.add("ring clear", pk.ring_clear())
    case.add("bank read with a wrong check byte", pk.bank_read(5, 2)[:-1] + bytes([pk.bank_read(5, 2)[-1] ^ 0x40]))
    case.add("status request with length 1", pk.packet(pk.STATUS_REQUEST, b"\x00"))
    case.add("status request with length 12", pk.packet(pk.STATUS_REQUEST, bytes(range(12))))
    case.add("unknown type 0x0a", pk.packet(0x0A, b""))
    case.add("receiver configuration, receiver enabled", pk.config_packet(config(rx_enable=1)))
    case.add("pattern write while enabled", pk.pattern_write(3, 0x12345678))
    case.add("ring clear while enabled", pk.ring_clear())
    case.add("column pointer load while enabled", pk.pointer_load(17))
    case.add("one-shot search while enabled", pk.one_shot(17))
    case.add("receiver configuration, receiver disabled", pk.config_packet(config()))
    truncated = pk.bank_write(9, 1, 0x0123456789ABCDEF)
    case.add("bank write cut after 5 bytes", truncated[:5])
    case.send()
    case.wait_packets()
    case.idle_host(300)
    case.host().add("bank write to column 0x0805, which is column 5", pk.bank_write(0x0805, 2, 0x0FEDCBA987654321))
    case.add("bank read of column 5, bank 2", pk.bank_read(5, 2))
    case.add("bank read of column 9, bank 1, never written", pk.bank_read(9, 1))
    case.add("status request", pk.status_request())
    case.send()
    case.wait_packets()
    case.notes.append("Every packet of host0.hex but the last is complete; the last is a bank write cut after "
                      "5 of its 14 bytes, which the 300 idle host cycles abort. Column 9 then still reads zero.")
    return case


# Per-bin clip cases, written apart from the others by --clip
CLIP_COMMAND = f"{COMMAND} --clip DIR"

# Level that the specification's rule gives for the clip scene
CLIP_LEVEL = 4

CLIP_NO_STATUS = ("No status is requested. The interferer fills the candidate list, and the count of detections "
                  "dropped from a full list depends on the order in which lanes that end together offer theirs, "
                  "which is left free.")


def clip_outcome(case, start):
    """Reports since output packet start: the scene's telegram with a good CRC and its payload, and the rest."""
    telegram = case.telegrams[0][1]
    reports = [pk.parse_report(data) for data in case.chip.output[start:] if data[0] == pk.REPORT]
    found = [r for r in reports if r["anchor"] == CLIP_ANCHOR and r["pattern"] == CLIP_PATTERN
             and r["offset"] == CLIP_OFFSET and r["crc_ok"] and r["payload"] == telegram.payload]
    return found, [r for r in reports if r not in found]


def clip_search(case, label, level, start):
    """Wait for the search and its reports, then note what the model reported."""
    case.wait_search_end(1)
    case.wait_packets()
    found, others = clip_outcome(case, start)
    search = case.chip.searches[-1]
    text = f"{len(found)} telegram report" + ("" if len(found) == 1 else "s")
    if others:
        text += ", other reports " + ", ".join(f"pattern {r['pattern']} offset {r['offset']} CRC good {r['crc_ok']}"
                                               for r in others)
    case.notes.append(f"{label} at clip_level {level}: best score {search['best']}, {text}.")
    print(f"  {case.name}: {label} at clip_level {level}, best score {search['best']}, {text}", flush=True)
    return found, others


def clip_preload(case, level):
    telegram, words = clip_scene()

    # Check that the scene uses the cases' patterns and settings
    assert telegram.pattern == PATTERNS[CLIP_PATTERN] and clip_settings(level) == config(clip_level=level)
    case.telegrams.append(("telegram", telegram))
    case.host().preamble(config(clip_level=level))
    case.preload(words, "telegram under the interferer")
    case.notes.append(f"Interferer: tone of {INTERFERER_LEVEL:,.0f} LSB at bin {INTERFERER_BIN + 0.3:.1f} under the "
                      f"noise, seed {CLIP_SEED}. The preload writes the telegram's bank at each of its burst "
                      f"columns and the interferer's bank at every pilot column whose burst reaches it, "
                      f"{len(words):,} bank writes.")


def case_clip_off():
    case = Case("clip_off", "A one-shot search with the clip off, over a telegram preloaded under a strong "
                            "narrowband interferer, misses the telegram and reports only interferer candidates.")
    clip_preload(case, 0)
    case.add(f"one-shot search at anchor {CLIP_ANCHOR}", pk.one_shot(CLIP_ANCHOR))
    case.send()
    found, others = clip_search(case, "search", 0, 0)
    assert not found and others, "clip off: the telegram must be missed behind interferer reports"
    assert not any(r["pattern"] == CLIP_PATTERN or r["crc_ok"] for r in others), "clip off: telegram reported"
    case.notes.append(CLIP_NO_STATUS)
    return case


def case_clip_levels():
    case = Case("clip_levels", f"One-shot searches over the same preloaded telegram and interferer at clip levels "
                               f"{CLIP_LEVEL}, 0, 1 and 15. The level that the rule gives finds the telegram alone, "
                               f"and a change that arrives during a search acts from the next one.")
    clip_preload(case, CLIP_LEVEL)
    case.add(f"one-shot search at anchor {CLIP_ANCHOR}", pk.one_shot(CLIP_ANCHOR))
    case.add("receiver configuration, clip off, taken while the search runs", pk.config_packet(config()))
    case.send()
    found, others = clip_search(case, "search 1", CLIP_LEVEL, 0)
    assert len(found) == 1 and not others, f"clip level {CLIP_LEVEL}: the telegram must be reported alone"

    start = len(case.chip.output)
    case.host().add(f"one-shot search at anchor {CLIP_ANCHOR}", pk.one_shot(CLIP_ANCHOR))
    case.send()
    found, others = clip_search(case, "search 2", 0, start)
    assert not found and not any(r["pattern"] == CLIP_PATTERN or r["crc_ok"] for r in others)

    for n, level in enumerate((1, 15), start=3):
        start = len(case.chip.output)
        case.host().add(f"receiver configuration, clip_level {level}", pk.config_packet(config(clip_level=level)))
        case.add(f"one-shot search at anchor {CLIP_ANCHOR}", pk.one_shot(CLIP_ANCHOR))
        case.send()
        clip_search(case, f"search {n}", level, start)

    case.notes.append(CLIP_NO_STATUS)
    case.notes.append("The configuration that turns the clip off is sent right after the first one-shot search "
                      "and is taken while that search runs, which keeps the level it started with.")
    return case


# Telegrams of clip_lanes as pattern, offset, sub-bin offset and phase. Offsets 4, 9, 14 and 19 fall in
# lanes 0, 1, 2 and 3 of the chip's four, and the even level makes a positive saturation at level + 1 visible.
CLIP_LANES_ANCHOR = 600
CLIP_LANES_LEVEL = 6
CLIP_LANES_SEED = 1202
CLIP_LANES = [(20, 4, 0.0, 0.5), (21, 9, 0.1, 1.5), (22, 14, -0.1, 2.5), (23, 19, 0.05, 3.5)]


def clipped_score(chip, pattern, offset, anchor, low, high):
    """Score of one candidate with its pilot bins saturated to the range low to high."""
    distance, base_bin = pattern_table([word or 0 for word in chip.pattern_memory])
    columns = (anchor - distance[pattern][:, None] + SETTINGS["pilot_position"] + np.arange(PILOTS)) % COLUMNS
    bins = base_bin[pattern][:, None] + offset
    values = np.clip(chip.ring.padded()[columns, bins], low, high)
    return int(magnitude(pair_sums(values, SETTINGS["pilot_bits"])).sum())


def case_clip_lanes():
    case = Case("clip_lanes", f"A one-shot search at clip level {CLIP_LANES_LEVEL} over four preloaded telegrams, "
                              f"one at an offset of each lane, reports all four with their clipped scores.")
    telegrams = [new_telegram(case, f"telegram {n}", pattern, CLIP_LANES_ANCHOR, offset, fraction, phase=phase)
                 for n, (pattern, offset, fraction, phase) in enumerate(CLIP_LANES)]
    case.host().preamble(config(clip_level=CLIP_LANES_LEVEL))
    case.preload(telegram_words(telegrams, CLIP_LANES_SEED), "four telegrams")
    case.add(f"one-shot search at anchor {CLIP_LANES_ANCHOR}", pk.one_shot(CLIP_LANES_ANCHOR))
    case.send()
    case.wait_search_end(1)
    case.wait_packets()
    search = case.chip.searches[-1]
    reports = {r["offset"]: r for r in (pk.parse_report(data) for data in case.chip.output if data[0] == pk.REPORT)}
    case.notes.append(f"search at clip_level {CLIP_LANES_LEVEL}: best score {search['best']}, "
                      f"{sum(r['crc_ok'] for r in reports.values())} telegram reports with a good CRC.")
    print(f"  {case.name}: search at clip_level {CLIP_LANES_LEVEL}, best score {search['best']}, "
          f"{len(reports)} reports", flush=True)

    # Check that a positive saturation at level + 1 would change every report's score
    level = CLIP_LANES_LEVEL
    changed = []
    for pattern, offset, _, _ in CLIP_LANES:
        score = reports[offset]["score"]
        assert clipped_score(case.chip, pattern, offset, CLIP_LANES_ANCHOR, -level, level) == score
        raised = clipped_score(case.chip, pattern, offset, CLIP_LANES_ANCHOR, -level, level + 1)
        assert raised != score, f"clip_lanes: offset {offset} keeps its score with positive values at {level + 1}"
        changed.append(f"{score} to {raised} at offset {offset}")
    case.notes.append(f"Lane l takes the offsets l, l + 4, l + 8 and so on at LANES 4, so the offsets 4, 9, 14 "
                      f"and 19 are scored in lanes 0, 1, 2 and 3. A lane that saturated positive values at "
                      f"{level + 1} instead of {level} would move its telegram's score: {', '.join(changed)}.")
    return case


CLIP = [case_clip_off, case_clip_levels, case_clip_lanes]


ALL = [case_workload, case_offsets, case_half_symbol, case_back_to_back, case_neighbour, case_noise_only,
       case_history_turn, case_untaken, case_bad_crc, case_rx_reset, case_packet_errors]

# Reports each case must give: (anchor or None, pattern, offset or None, CRC flag), and whether others may follow
REQUIRED = {
    "workload": ([(2045, 0, None, 1)], False),
    "offsets": ([(1900, 1, None, 1), (202, 2, None, 1), (402, 3, None, 1), (652, 4, None, 1)], True),
    "half_symbol": ([(None, 5, 15, 1)], True),
    "back_to_back": ([(1500, 6, None, 1), (1500, 7, None, 1)], True),
    "neighbour": ([(700, 8, 12, 1)], True),
    "noise_only": ([], True),
    "history_turn": ([(1200, 11, None, 1), (1200, 11, None, 1)], True),
    "untaken": ([(700, 30, 4, 0)] + [(1501, pattern, offset, 0) for pattern, offset, _, _ in UNTAKEN_STRONG], True),
    "bad_crc": ([(400, 12, None, 0)], True),
    "rx_reset": ([(1800, 13, None, 1)], True),
    "packet_errors": ([], True),
    "clip_off": ([], False),
    "clip_levels": ([(CLIP_ANCHOR, CLIP_PATTERN, CLIP_OFFSET, 1)], False),
    "clip_lanes": ([(CLIP_LANES_ANCHOR, pattern, offset, 1) for pattern, offset, _, _ in CLIP_LANES], True),
}


# Output files
def hex_lines(data):
    return [f"{byte:02x}" for byte in data]


def packet_comment(data):
    kind = data[0]
    if kind == pk.REPORT:
        f = pk.parse_report(data)
        return (f"telegram report: anchor {f['anchor']}, pattern {f['pattern']}, offset {f['offset']}, "
                f"score {f['score']}, frequency sum ({f['freq_i']}, {f['freq_q']}), CRC good {f['crc_ok']}, "
                f"payload \"{f['payload'].decode('ascii', 'replace')}\"")
    if kind == pk.BANK_DATA:
        column = data[2] | (data[3] << 8)
        word = int.from_bytes(data[5:13], "little")
        return f"bank data: column {column}, bank {data[4]}, word {word:016x}"
    if kind == pk.STATUS:
        p = data[2:22]
        counters = [p[3 + 2 * n] | (p[4 + 2 * n] << 8) for n in range(8)]
        return (f"status: flags {p[0]:02x}, column pointer {p[1] | (p[2] << 8)}, counters "
                f"check {counters[0]}, gap {counters[1]}, length/type {counters[2]}, busy {counters[3]}, "
                f"taken {counters[4]}, dropped {counters[5]}, skipped {counters[6]}, bad CRC {counters[7]}")
    if kind == pk.ERROR:
        return f"error: code {data[2]}, type {data[3]:02x}"
    return f"packet type {kind:02x}"


def write_case(case, folder, command=COMMAND):
    header = f"// generated by {command}; do not edit"
    os.makedirs(folder)
    for index, host in enumerate(case.hosts):
        lines = [header]
        for comment, data in host:
            if comment:
                lines.append(f"// {comment}")
            lines += hex_lines(data)
        _write(folder, f"host{index}.hex", lines)

    if case.samples:
        lines = [header, "// one sample a line: I[11:0] then Q[11:0]"]
        lines += [f"{(i & 0xFFF) << 12 | (q & 0xFFF):06x}" for i, q in case.samples]
        _write(folder, "samples.hex", lines)

    output = case.chip.output
    lines = [header]
    for n, data in enumerate(output):
        lines.append(f"// packet {n}: {packet_comment(data)}")
        lines += hex_lines(data)
    _write(folder, "expect.hex", lines)

    reports = sum(1 for data in output if data[0] == pk.REPORT)
    total = sum(len(data) for data in output)
    values = [len(output), total, reports, len(case.samples), len(case.hosts), len(case.steps)]
    lines = [header, "// packets, bytes, telegram reports, samples, host files, steps"]
    lines += [f"{v:08x}" for v in values]
    _write(folder, "expect.len", lines)

    lines = [header, "// command, argument: 1 send, 2 send aligned with samples, 3 wait for sts_busy falls,",
             "// 4 wait for total chip packets, 5 host idle cycles, 6 core cycles, 0 end"]
    lines += [f"{code:08x} {argument:08x}" for code, argument, _ in case.steps]
    _write(folder, "steps.hex", lines)

    _write(folder, "info.txt", info_lines(case, values, command))


def _write(folder, name, lines):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def info_lines(case, values, command=COMMAND):
    lines = [f"Generated by {command}; do not edit.", "", f"Case {case.name}", "", case.summary, ""]
    settings = config()
    lines.append("Settings: threshold {threshold}, pilot_position {pilot_position}, pilot_bits 0x{pilot_bits:02x}, "
                 "fft_shift {fft_shift}, freq_shift {freq_shift}.".format(**settings))
    lines.append(f"Noise: {NOISE_SIGMA:.0f} LSB standard deviation per sample component. All 32 patterns are "
                 f"written, because the pattern memory is not cleared by reset.")
    for label, telegram in case.telegrams:
        lines.append(describe(telegram, label[0].upper() + label[1:]) + ".")
    lines += [""] + case.notes + ["", "Steps:"]
    for n, (code, argument, name) in enumerate(case.steps):
        if code == SEND:
            text = f"send {name} ({argument} bytes)"
        elif code == SEND_ALIGNED:
            text = (f"send {name} ({argument} bytes) aligned with the start of samples.hex "
                    f"({len(case.samples)} samples), see README")
        elif code == WAIT_SEARCH_END:
            text = f"wait until sts_busy has fallen {argument} time(s) since the previous step began"
        elif code == WAIT_PACKETS:
            text = f"wait until {argument} chip packets have arrived since the start of the case"
        elif code == IDLE_HOST:
            text = f"hold hst_in_valid low for {argument} hst_clk cycles"
        elif code == WAIT_CORE:
            text = f"wait {argument} core_clk cycles"
        elif code == HOLD:
            text = (f"wait {argument} core_clk cycles while the demodulator decodes the detection taken at the "
                    f"last search end; it takes no other entry before the next wait for packets")
        else:
            text = "end: no further packet may arrive"
        lines.append(f"  {n}. {text}")
    lines += ["", "Expected packets:"]
    for n, data in enumerate(case.chip.output):
        lines.append(f"  {n}. {packet_comment(data)}")
    for search in case.chip.searches:
        entered = [f"pattern {d.pattern} offset {d.offset} score {d.score} ({result})" for d, result in search["log"]]
        lines.append(f"Search at anchor {search['anchor']}: "
                     + ("; ".join(entered) if entered else f"no detection, best score {search['best']}"))
    host_bytes = sum(len(data) for host in case.hosts for _, data in host)
    lines += ["", f"Size: {host_bytes} host bytes in {values[4]} files, {values[3]} samples, {values[0]} expected "
                  f"packets ({values[1]} bytes), about {case.cycles:,.0f} core cycles at LANES 6."]
    return lines


# Checks
def check_intent(case):
    reports = [pk.parse_report(data) for data in case.chip.output if data[0] == pk.REPORT]
    required, exact = REQUIRED[case.name]
    remaining = list(reports)
    payloads = {PATTERNS.index(t.pattern): t.payload for _, t in case.telegrams}
    for anchor, pattern, offset, crc_ok in required:
        match = [r for r in remaining if r["pattern"] == pattern and r["crc_ok"] == crc_ok
                 and (anchor is None or r["anchor"] == anchor) and (offset is None or r["offset"] == offset)
                 and r["payload"] == payloads.get(pattern, r["payload"])]
        assert match, f"{case.name}: no report for pattern {pattern} at anchor {anchor}"
        remaining.remove(match[0])
    assert not (exact and remaining), f"{case.name}: unexpected reports {remaining}"


def model_variants():
    """Model options for what the specification leaves free."""
    variants = [dict(lanes=lanes, lane_order=order) for lanes in (4, 6, 8) for order in (1, -1)]
    variants += [dict(decoder=lambda soft: decode(soft, tie_to_one=True)), dict(decoder=decode_exact)]
    return variants


def check_variants(folder, expected):
    """The expected packets must not depend on what the specification leaves free."""
    from malambo_model import replay
    variants = model_variants()
    for options in variants:
        produced = replay(folder, **options).output
        assert sorted(produced) == sorted(expected), f"{folder}: packets change with {options}"
    return len(variants)


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases in tests/cases.")
    parser.add_argument("--only", help="comma-separated case names")
    parser.add_argument("--clip", metavar="DIR", help="write only the per-bin clip cases, into DIR")
    args = parser.parse_args()
    selected = args.only.split(",") if args.only else None

    if args.clip:
        write_clip_cases(args.clip)
        print("done")
        return

    os.makedirs(CASES, exist_ok=True)

    # Remove the earlier cases, keeping folders that were not generated (own)
    if not selected:
        for name in os.listdir(CASES):
            if os.path.isfile(os.path.join(CASES, name, "expect.hex")):
                shutil.rmtree(os.path.join(CASES, name))
    for make in ALL:
        name = make.__name__[len("case_"):]
        if selected and name not in selected:
            continue
        print(f"case {name}: building", flush=True)
        case = make()
        case.finish()
        check_intent(case)
        folder = os.path.join(CASES, name)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        write_case(case, folder)
        count = check_variants(folder, case.chip.output)
        reports = sum(1 for data in case.chip.output if data[0] == pk.REPORT)
        print(f"case {name}: {len(case.chip.output)} packets ({reports} reports), {len(case.samples)} samples, "
              f"about {case.cycles:,.0f} core cycles, same packets in {count} model variants", flush=True)
    write_readme()
    print("done")


def packet_keys(output):
    """Reports by anchor, pattern, offset and repeat, other packets by their place. The steps wait for each
    search's reports, so a repeat of a candidate in a later search keeps its count in every variant."""
    keys = []
    for data in output:
        if data[0] == pk.REPORT:
            fields = pk.parse_report(data)
            candidate = ("report", fields["anchor"], fields["pattern"], fields["offset"])
            keys.append(candidate + (sum(1 for key in keys if key[:4] == candidate),))
        else:
            keys.append(("response", sum(1 for key in keys if key[0] == "response")))
    return keys


def agreed_mask(folder, expected):
    """Mask of the expected bytes, 00 where a model variant gives another value. The decoder's choice
    between equal path metrics is left free, so only the payload of a report with a bad CRC may differ,
    and with it the check byte."""
    from malambo_model import replay
    keys = packet_keys(expected)
    masks = [bytearray(b"\xff" * len(data)) for data in expected]
    variants = model_variants()
    for options in variants:
        produced = replay(folder, **options).output
        produced_keys = packet_keys(produced)
        assert sorted(produced_keys) == sorted(keys), f"{folder}: packets change with {options}"
        for key, data in zip(produced_keys, produced):
            n = keys.index(key)
            for i, (want, got) in enumerate(zip(expected[n], data)):
                if want != got:
                    masks[n][i] = 0
    for data, mask in zip(expected, masks):
        free = [i for i, value in enumerate(mask) if value == 0]
        assert not free or (data[0] == pk.REPORT and data[15] == 0 and min(free) >= 16), \
            f"{folder}: variants differ outside the payload of a bad-CRC report: {packet_comment(data)}"
    return len(variants), masks


def write_mask(folder, command, expected, masks):
    lines = [f"// generated by {command}; do not edit",
             "// one line for each line of expect.hex: ff where the byte is compared, 00 where it is not"]
    for n, (data, mask) in enumerate(zip(expected, masks)):
        free = sum(1 for value in mask if value == 0)
        lines.append(f"// packet {n}: {free} bytes not compared")
        lines += hex_lines(mask)
    _write(folder, "expect.mask", lines)


def write_clip_cases(root):
    """The clip cases go into their own folder and the README of tests/cases stays as it is."""
    os.makedirs(root, exist_ok=True)
    for make in CLIP:
        name = make.__name__[len("case_"):]
        print(f"case {name}: building", flush=True)
        case = make()
        case.finish()
        check_intent(case)
        folder = os.path.join(root, name)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        write_case(case, folder, CLIP_COMMAND)
        count, masks = agreed_mask(folder, case.chip.output)
        write_mask(folder, CLIP_COMMAND, case.chip.output, masks)
        reports = sum(1 for data in case.chip.output if data[0] == pk.REPORT)
        free = sum(1 for mask in masks if 0 in mask)
        print(f"case {name}: {len(case.chip.output)} packets ({reports} reports), about {case.cycles:,.0f} core "
              f"cycles, {count} model variants agree but for the payload of {free} bad-CRC reports", flush=True)


README = """Generated by {command}; do not edit.

Testbench cases of Malambo-UNB
==============================

Each folder holds one case: the host byte stream in steps, the samples for the
sample bus where the case streams, the chip packets that must come back, and a
plan of steps. Every file is written from fixed seeds, and the reference model in
model/ gives the expected packets. To replay a case through the model from these
files alone, run `python3 model/malambo_model.py tests/cases/<case>`.

Every case starts from a chip reset (rst_n low for at least 100 ns) with smp_clk
running at its period, smp_data at 0 and hst_out_ready held high. The first host
file of every case but packet_errors writes the receiver configuration below and
all 32 patterns, because the pattern memory is not cleared by reset. The expected packets are the same for
LANES 4, 6 and 8.

==================  =====
Field               Value
==================  =====
threshold           {threshold}
pilot_position      {pilot_position}
pilot_bits          0x{pilot_bits:02x}
fft_shift           {fft_shift}
freq_shift          {freq_shift}
==================  =====

Files
-----

All files are readable by $readmemh. Lines that start with "//" are comments,
and every other line holds hexadecimal words.

host<k>.hex
  Host bytes, one a line as two hex digits, in the order in which they are sent.
  Comments mark the packets. Files are sent in the order of the steps, each as
  one continuous stream (the host offers the next byte as soon as the previous
  one is taken).

samples.hex
  Samples for the sample bus, one a line as six hex digits: I[11:0] in the upper
  three, Q[11:0] in the lower three. Only streaming cases have it.

expect.hex
  The expected chip packets, one byte a line, packet after packet. A comment
  before each packet decodes its fields.

expect.len
  Six 32-bit words, one a line: number of expected packets, number of expected
  bytes, number of telegram reports among them, number of lines of samples.hex
  (0 without it), number of host files, number of steps.

steps.hex
  The plan, one step a line as two 32-bit words: a command and its argument.

  ======= ============ ==================================================================
  Command Argument     Action
  ======= ============ ==================================================================
  1       bytes        Send the next host file (host0.hex first) of that many bytes.
  2       bytes        Send the next host file aligned with the sample stream (below).
  3       count        Wait until sts_busy has fallen that many times, counted from the
                       start of this step (a search that already ended does not count).
  4       count        Wait until that many chip packets in total have arrived since the
                       start of the case.
  5       cycles       Hold hst_in_valid low for that many hst_clk cycles.
  6       cycles       Wait that many core_clk cycles.
  7       cycles       Wait that many core_clk cycles, as for 6. The demodulator is still
                       decoding the one detection that it took at the last search end,
                       and the case relies on it taking no other entry before the next
                       command 4, so that ready entries stay in the list untaken.
  0       0            End: every expected packet has arrived, and no other may follow.
  ======= ============ ==================================================================

info.txt
  The case in words: telegrams, anchors, offsets, SNR, steps, the expected
  packets, the detections that each search makes in the model, and the size.

Comparing packets
-----------------

Telegram reports may arrive in any order among themselves and between other
packets, so they are compared as a set. Bank data, status and error packets
arrive in the order of the host packets that caused them and are compared in
order. Step 0 (end) fails on any packet that is not expected.

Sample stream
-------------

With command 2 the testbench plays samples.hex as follows. It puts the I of line 0
on smp_data for a rising edge of smp_clk (time r0) and its Q for the following
falling edge, and each following line one smp_clk period later. After the last
line, smp_data returns to 0 and smp_clk keeps running. The host file of that step
holds only the 13-byte configuration packet that sets rx_enable, and its last byte
must be taken between r0 + 200 ns and r0 + 3 us. The chip then takes line 0 as the
first sample of its first column, because the sample copied at r0 is older and the
next one, line 0, is copied one period later. The next step comes before 64 more
samples could complete another column.

Cases
-----

{cases}
"""


def write_readme():
    rows = []
    for make in ALL:
        name = make.__name__[len("case_"):]
        info = os.path.join(CASES, name, "info.txt")
        if not os.path.exists(info):
            continue
        with open(info) as handle:
            text = handle.read().splitlines()
        size = [line for line in text if line.startswith("Size:")][0][len("Size: "):]
        rows.append(f"{name}\n  {text[4]}\n  {size}\n")
    with open(os.path.join(CASES, "README"), "w") as handle:
        handle.write(README.format(command=COMMAND, cases="\n".join(rows), **SETTINGS))


if __name__ == "__main__":
    main()
