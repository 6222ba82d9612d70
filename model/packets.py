# Host and chip packets

CONFIG = 0x01
PATTERN_WRITE = 0x02
BANK_WRITE = 0x03
BANK_READ = 0x04
RING_CLEAR = 0x05
POINTER_LOAD = 0x06
ONE_SHOT = 0x07
STATUS_REQUEST = 0x08
RX_RESET = 0x09

REPORT = 0x81
BANK_DATA = 0x82
STATUS = 0x83
ERROR = 0x84

LENGTHS = {CONFIG: 10, PATTERN_WRITE: 6, BANK_WRITE: 11, BANK_READ: 3, RING_CLEAR: 0,
           POINTER_LOAD: 2, ONE_SHOT: 2, STATUS_REQUEST: 0, RX_RESET: 0}

ERROR_CHECK = 1
ERROR_GAP = 2
ERROR_LENGTH = 3
ERROR_TYPE = 4
ERROR_BUSY = 5


def packet(kind, payload):
    body = bytes([kind, len(payload)]) + bytes(payload)
    return body + bytes([(-sum(body)) & 0xFF])


def field(value, size):
    """Little-endian bytes of a value, two's complement for negative values."""
    return bytes(((value >> (8 * i)) & 0xFF) for i in range(size))


def signed(raw, bits):
    raw &= (1 << bits) - 1
    return raw - (1 << bits) if raw >> (bits - 1) else raw


def config_packet(config):
    payload = bytearray(10)
    payload[0] = config["rx_enable"] & 1
    payload[1:4] = field(config["threshold"] & 0x1FFFF, 3)
    payload[4] = config["pilot_position"] & 0x1F
    payload[5] = config["pilot_bits"] & 0x3F
    payload[6:8] = field(config["search_lag"] & 0x7FF, 2)
    payload[8] = (config["fft_shift"] & 15) | ((config["freq_shift"] & 7) << 4)
    payload[9] = config.get("clip_level", 0) & 15
    return packet(CONFIG, payload)


def parse_config(payload):
    return {
        "rx_enable": payload[0] & 1,
        "threshold": (payload[1] | (payload[2] << 8) | (payload[3] << 16)) & 0x1FFFF,
        "pilot_position": payload[4] & 0x1F,
        "pilot_bits": payload[5] & 0x3F,
        "search_lag": (payload[6] | (payload[7] << 8)) & 0x7FF,
        "fft_shift": payload[8] & 15,
        "freq_shift": (payload[8] >> 4) & 7,
        "clip_level": payload[9] & 15,
    }


def pattern_write(address, word):
    return packet(PATTERN_WRITE, field(address, 2) + field(word, 4))


def bank_write(column, bank, word):
    return packet(BANK_WRITE, field(column, 2) + bytes([bank]) + field(word, 8))


def bank_read(column, bank):
    return packet(BANK_READ, field(column, 2) + bytes([bank]))


def ring_clear():
    return packet(RING_CLEAR, b"")


def pointer_load(column):
    return packet(POINTER_LOAD, field(column, 2))


def one_shot(anchor):
    return packet(ONE_SHOT, field(anchor, 2))


def status_request():
    return packet(STATUS_REQUEST, b"")


def rx_reset():
    return packet(RX_RESET, b"")


def report_packet(detection, crc_ok, payload):
    body = (field(detection.anchor, 2) + bytes([detection.pattern, detection.offset])
            + field(detection.score, 3) + field(detection.freq_i, 3) + field(detection.freq_q, 3)
            + bytes([1 if crc_ok else 0]) + bytes(payload))
    assert len(body) == 41
    return packet(REPORT, body)


def bank_data_packet(column, bank, word):
    return packet(BANK_DATA, field(column, 2) + bytes([bank]) + field(word, 8))


def error_packet(code, kind):
    return packet(ERROR, bytes([code, kind]))


def status_packet(status):
    payload = bytearray(20)
    payload[0] = (status["rx_enable"] | (status["search_running"] << 1) | (status["idle"] << 2)
                  | (status["list_entries"] << 4))
    payload[1:3] = field(status["pointer"], 2)
    counters = ["check_errors", "gap_timeouts", "length_type_errors", "busy_refusals",
                "detections_taken", "dropped_full", "searches_skipped", "bad_crc"]
    for n, name in enumerate(counters):
        payload[3 + 2 * n:5 + 2 * n] = field(min(status[name], 0xFFFF), 2)
    return packet(STATUS, payload)


def parse_report(data):
    """Fields of a telegram report packet."""
    assert data[0] == REPORT and data[1] == 41 and sum(data) & 0xFF == 0
    body = data[2:43]
    return {
        "anchor": body[0] | (body[1] << 8),
        "pattern": body[2],
        "offset": body[3],
        "score": body[4] | (body[5] << 8) | (body[6] << 16),
        "freq_i": signed(body[7] | (body[8] << 8) | (body[9] << 16), 24),
        "freq_q": signed(body[10] | (body[11] << 8) | (body[12] << 16), 24),
        "crc_ok": body[13],
        "payload": bytes(body[14:41]),
    }


def split_packets(stream):
    """Cut a byte stream into packets by their length bytes."""
    packets = []
    position = 0
    while position < len(stream):
        length = stream[position + 1]
        packets.append(bytes(stream[position:position + length + 3]))
        position += length + 3
    return packets
