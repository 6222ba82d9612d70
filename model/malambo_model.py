#!/usr/bin/env python3
# Malambo-UNB reference model

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import packets as pk  # noqa: E402
from channelizer import COLUMN, channelize  # noqa: E402
from demodulator import demodulate  # noqa: E402
from ring import COLUMNS, Ring  # noqa: E402
from search import CandidateList, run_search  # noqa: E402
from viterbi import check, decode  # noqa: E402

RESET_CONFIG = {"rx_enable": 0, "threshold": 0x1FFFF, "pilot_position": 0, "pilot_bits": 0,
                "search_lag": 0, "fft_shift": 8, "freq_shift": 1, "clip_level": 0}


class Chip:
    """Transaction-level model of the chip as seen at its pins.

    Every search, detection and decode triggered by a host packet or a column
    completes before the next event, which is how the generated cases are paced.
    The one exception is hold(): the demodulator is still busy with the detection
    that it took at the last search end, and takes no other before settle().
    """

    def __init__(self, lanes=6, lane_order=1, decoder=None):
        self.lanes = lanes
        self.lane_order = lane_order
        self.decoder = decoder or decode
        self.config = dict(RESET_CONFIG)
        self.ring = Ring()
        self.pattern_memory = [None] * 512
        self.candidates = CandidateList()
        self.in_flight = []
        self.output = []
        self.counters = dict.fromkeys(["check_errors", "gap_timeouts", "length_type_errors", "busy_refusals",
                                       "detections_taken", "dropped_full", "searches_skipped", "bad_crc"], 0)
        self.partial = []
        self.pending_bytes = []
        self.searches = []
        self.decoded = []
        self.held = False
        self.last_taken = 0

    # Host side
    def host(self, data):
        for byte in data:
            self.pending_bytes.append(byte)
            if len(self.pending_bytes) >= 2 and len(self.pending_bytes) == self.pending_bytes[1] + 3:
                self._packet(bytes(self.pending_bytes))
                self.pending_bytes = []

    def gap_timeout(self):
        if self.pending_bytes:
            self._count("gap_timeouts")
            self.output.append(pk.error_packet(pk.ERROR_GAP, self.pending_bytes[0]))
            self.pending_bytes = []

    def _count(self, name):
        self.counters[name] = min(0xFFFF, self.counters[name] + 1)

    def idle(self):
        return (not self.config["rx_enable"] and not self.candidates.entries and not self.in_flight)

    def _packet(self, data):
        kind, length, payload = data[0], data[1], data[2:-1]
        if sum(data) & 0xFF:
            self._count("check_errors")
            self.output.append(pk.error_packet(pk.ERROR_CHECK, kind))
            return
        if kind not in pk.LENGTHS:
            self._count("length_type_errors")
            self.output.append(pk.error_packet(pk.ERROR_TYPE, kind))
            return
        if length != pk.LENGTHS[kind]:
            self._count("length_type_errors")
            self.output.append(pk.error_packet(pk.ERROR_LENGTH, kind))
            return
        needs_idle = kind in (pk.PATTERN_WRITE, pk.RING_CLEAR, pk.POINTER_LOAD)
        if (needs_idle and not self.idle()) or (kind == pk.ONE_SHOT and self.config["rx_enable"]):
            self._count("busy_refusals")
            self.output.append(pk.error_packet(pk.ERROR_BUSY, kind))
            return
        word16 = payload[0] | (payload[1] << 8) if length >= 2 else 0
        if kind == pk.CONFIG:
            self._configure(pk.parse_config(payload))
        elif kind == pk.PATTERN_WRITE:
            self.pattern_memory[word16 & 0x1FF] = int.from_bytes(payload[2:6], "little")
        elif kind == pk.BANK_WRITE:
            self.ring.write_word(word16 & 0x7FF, payload[2] & 7, int.from_bytes(payload[3:11], "little"))
        elif kind == pk.BANK_READ:
            column = word16 & 0x7FF
            bank = payload[2] & 7
            self.output.append(pk.bank_data_packet(column, bank, self.ring.read_word(column, bank)))
        elif kind == pk.RING_CLEAR:
            self.ring.clear()
        elif kind == pk.POINTER_LOAD:
            self.ring.pointer = word16 & 0x7FF
            self.candidates.clear_history()
        elif kind == pk.ONE_SHOT:
            self.candidates.clear_history()
            self._search(word16 & 0x7FF, one_shot=True)
        elif kind == pk.STATUS_REQUEST:
            self.output.append(pk.status_packet(self.status()))
        elif kind == pk.RX_RESET:
            self.partial = []
            self.candidates.reset()
            self.in_flight = []
            self.held = False

    def _configure(self, new):
        falling = self.config["rx_enable"] and not new["rx_enable"]
        rising = new["rx_enable"] and not self.config["rx_enable"]
        self.config = new
        if rising or falling:
            self.partial = []
        if falling:
            self.candidates.rx_disabled()
            self._take_ready()

    def status(self):
        status = dict(self.counters)
        status.update(rx_enable=self.config["rx_enable"], search_running=0, idle=int(self.idle()),
                      list_entries=len(self.candidates.entries), pointer=self.ring.pointer)
        return status

    # Sample side
    def samples(self, samples_i, samples_q):
        """Feed 12-bit samples; every full column is written and, while enabled, searched."""
        if not self.config["rx_enable"]:
            return
        self.partial.extend(zip(samples_i, samples_q))
        while len(self.partial) >= COLUMN:
            block = np.array(self.partial[:COLUMN], dtype=np.int64)
            self.partial = self.partial[COLUMN:]
            column = channelize(block[:, 0], block[:, 1], self.config["fft_shift"])[0]
            self.ring.write_column(column)
            self._search((self.ring.newest() - self.config["search_lag"]) % COLUMNS, one_shot=False)

    # Search, demodulation and decoding
    def _search(self, anchor, one_shot):
        if any(word is None for p in range(32) for word in self.pattern_memory[16 * p:16 * p + 12]):
            raise RuntimeError("search reads pattern words that were never written")
        memory = [word or 0 for word in self.pattern_memory]
        log, score, _ = run_search(self.ring, memory, anchor, self.config, self.candidates, one_shot,
                                   self.lanes, self.lane_order)
        self.counters["dropped_full"] = min(0xFFFF, self.candidates.dropped_full)
        self.searches.append({"anchor": anchor, "one_shot": one_shot, "log": log, "best": int(score.max())})
        self.last_taken = self._take_ready()

    def hold(self):
        """Keep the demodulator on the detection taken at the last search end until settle()."""
        # Only one may have been taken, since the order in which it takes ready entries is free
        if self.last_taken != 1:
            raise RuntimeError(f"hold after a search end that made {self.last_taken} entries ready, not 1")
        self.held = True

    def _take_ready(self):
        if self.held:
            return 0
        taken = self.candidates.take_ready()
        self._take(taken)
        return len(taken)

    def _take(self, taken):
        memory = [word or 0 for word in self.pattern_memory]
        for detection in taken:
            self._count("detections_taken")
            soft = demodulate(self.ring, memory, detection, self.config)
            bits = self.decoder(soft)
            payload, crc_ok = check(bits)
            self.in_flight.append((detection, crc_ok, payload, soft))

    def settle(self):
        """Finish every detection in hand and send its report."""
        self.held = False
        self._take_ready()
        for detection, crc_ok, payload, soft in self.in_flight:
            if not crc_ok:
                self._count("bad_crc")
            self.decoded.append((detection, crc_ok, payload, soft))
            self.output.append(pk.report_packet(detection, crc_ok, payload))
        self.in_flight = []


# Case replay
def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                values.extend(int(word, 16) for word in line.split())
    return values


def replay(case_dir, **options):
    """Run a generated case through the model from its own files; returns the model chip."""
    chip = Chip(**options)
    samples = []
    if os.path.exists(os.path.join(case_dir, "samples.hex")):
        samples = read_hex(os.path.join(case_dir, "samples.hex"))
    words = read_hex(os.path.join(case_dir, "steps.hex"))
    host_index = 0
    for command, argument in zip(words[0::2], words[1::2]):
        if command in (1, 2):
            data = read_hex(os.path.join(case_dir, f"host{host_index}.hex"))
            assert len(data) == argument
            host_index += 1
            chip.host(data)
            if command == 2:
                chip.samples([_signed12(s >> 12) for s in samples], [_signed12(s) for s in samples])
        elif command == 4:
            chip.settle()
        elif command == 5 and argument >= 256:
            chip.gap_timeout()
        elif command == 7:
            chip.hold()
        elif command == 0:
            break
    chip.settle()
    return chip


def _signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def main():
    parser = argparse.ArgumentParser(description="Replay a generated case through the model.")
    parser.add_argument("case", help="case folder, for example tests/cases/workload")
    parser.add_argument("--lanes", type=int, default=6)
    args = parser.parse_args()
    chip = replay(args.case, lanes=args.lanes)
    expected = read_hex(os.path.join(args.case, "expect.hex"))
    produced = [byte for packet in chip.output for byte in packet]
    for packet in chip.output:
        if packet[0] == pk.REPORT:
            fields = pk.parse_report(packet)
            print(f"report anchor {fields['anchor']} pattern {fields['pattern']} offset {fields['offset']} "
                  f"score {fields['score']} crc_ok {fields['crc_ok']}")
        else:
            print(f"packet 0x{packet[0]:02x} length {packet[1]}")
    same = sorted(pk.split_packets(produced)) == sorted(pk.split_packets(expected))
    print(f"{len(chip.output)} packets, {'match' if same else 'DIFFER FROM'} expect.hex")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
