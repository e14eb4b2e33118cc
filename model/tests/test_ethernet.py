# ---------------------------------------------------------------------------
# test_ethernet.py : report, register and MAC frame formats
# ---------------------------------------------------------------------------
import struct

import pytest

from prach_model import ethernet
from prach_model.detector import Config

HOST = bytes([0x00, 0x1B, 0x21, 0x3C, 0x4D, 0x5E])
BOARD = bytes([0x02, 0x00, 0x00, 0x00, 0x00, 0x01])


def bitwise_crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


# ---------------------------------------------------------------------------
# Float format
# ---------------------------------------------------------------------------
FLOAT_CASES = [
    (0, 0x00000000),
    (1, 0x00000001),
    ((1 << 24) - 1, 0x00FFFFFF),
    (1 << 24, 0x01800000),
    ((1 << 24) + 1, 0x01800000),
    ((1 << 25) + 3, 0x02800000),
    (0x123456789, 0x0991A2B3),
    ((1 << 48) - 1, 0x18FFFFFF),
]


@pytest.mark.parametrize("value, word", FLOAT_CASES)
def test_float_format(value, word):
    assert ethernet.float_format(value) == word
    assert ethernet.float_value(word) <= value
    exponent = word >> 24
    assert value < ((word & 0xFFFFFF) + 1) << exponent


# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
def test_detection_report_layout():
    config = Config(streams=12, repetitions=6, format_code=5, scs=1, mu_ul=0, ncs=13,
                    roots=(25, 114, 3))
    thresholds = [1000, (1 << 30) + 5, 0]
    entries = [{"index": 4, "delay": 17, "ta": 11, "power": 123456},
               {"index": 33, "delay": 191, "ta": 300, "power": 1 << 40, "second": True}]
    payload = ethernet.detection_payload(0xBEEF, config, thresholds, entries, discarded=70000,
                                         flags=2)
    assert len(payload) == 48 + 16
    assert payload[:16] == bytes([0x01, 0x01, 0xBE, 0xEF, 0x11, 0x70, 0x02, 0x00,
                                  0x05, 0x01, 12, 6, 3, 2, 0x00, 0x00])
    assert struct.unpack(">8I", payload[16:48]) == (1000, 0x07800000, 0, 0, 0, 0, 0, 0)
    assert payload[48:56] == bytes([0x04, 17, 0x00, 11, 0x00, 0x01, 0xE2, 0x40])
    assert payload[56:64] == bytes([0x80 | 33, 191, 0x01, 0x2C, 0x11, 0x80, 0x00, 0x00])


def test_drop_report_layout():
    payload = ethernet.drop_payload(0x0102, ethernet.DROP_CRC, 6, 0, 16, 12)
    assert len(payload) == 48
    assert payload[:16] == bytes([0x02, 0x01, 0x01, 0x02, 0x00, 0x00, 0x00, 0x06,
                                  0x06, 0x00, 16, 12, 0, 0, 0x00, 0x00])
    assert payload[16:] == bytes(32)


def test_drop_reason_codes():
    reasons = (ethernet.DROP_TIMEOUT, ethernet.DROP_NEWER, ethernet.DROP_LINK,
               ethernet.DROP_HEADER, ethernet.DROP_OVERRUN, ethernet.DROP_CRC,
               ethernet.DROP_REPLAY)
    assert reasons == (1, 2, 3, 4, 5, 6, 7)


def test_report_parses_back():
    config = Config(roots=(1, 138))
    entries = [{"index": 9, "delay": 40, "ta": 27, "power": 5 << 30}]
    report = ethernet.parse_report(ethernet.detection_payload(77, config, [10, 20], entries))
    assert report["message"] == 1 and report["sequence"] == 77
    assert report["roots"] == 2 and report["entry_count"] == 1
    assert report["thresholds"] == [10, 20, 0, 0, 0, 0, 0, 0]
    assert report["entries"][0]["index"] == 9 and report["entries"][0]["ta"] == 27


def test_record_for_the_mac():
    payload = ethernet.detection_payload(5, Config(roots=(1,)), [3], [], discarded=9)
    record = ethernet.tx_record(payload, ethernet.deadline(65300, 0))
    assert ethernet.deadline(65300, 0) == 764
    assert ethernet.deadline(100, 1) == 600
    assert [word & 0xFF for word in record[:2]] == [0x02, 0xFC]
    assert [word & 0xFF for word in record[2:]] == list(payload[:4]) + [0, 0] + list(payload[6:])
    assert [word >> 8 for word in record] == [0] * (len(record) - 1) + [1]


# ---------------------------------------------------------------------------
# Register request and reply
# ---------------------------------------------------------------------------
def test_request_layout():
    payload = ethernet.request_payload(0x0A0B, [(1, 0x0014, 0x0000080D), (0, 0x0100, 0)])
    assert payload == bytes([0x10, 0x01, 0x0A, 0x0B, 0x02, 0x00, 0x00, 0x00,
                             0x01, 0x00, 0x00, 0x14, 0x00, 0x00, 0x08, 0x0D,
                             0x00, 0x00, 0x01, 0x00, 0x00, 0x00, 0x00, 0x00])


def test_reply_layout():
    payload = ethernet.reply_payload(0x0A0B, [(1, 0x0014, 0x0000080D), (0, 0x0000, 0x50524143)])
    assert payload == bytes([0x11, 0x01, 0x0A, 0x0B, 0x02, 0x00, 0x00, 0x00,
                             0x01, 0x00, 0x00, 0x14, 0x00, 0x00, 0x08, 0x0D,
                             0x00, 0x00, 0x00, 0x00, 0x50, 0x52, 0x41, 0x43])
    assert ethernet.reply_payload(3, [(0, 4, 0)], status=1)[5] == 1


# ---------------------------------------------------------------------------
# MAC frames
# ---------------------------------------------------------------------------
def test_short_frame_is_padded_with_fcs():
    payload = ethernet.drop_payload(1, 1, 6, 0, 16, 12)[:20]
    frame = ethernet.mac_frame(payload, HOST, BOARD)
    assert len(frame) == 64
    assert frame[:6] == HOST and frame[6:12] == BOARD
    assert frame[12:14] == bytes([0x88, 0xB5])
    assert frame[14:34] == payload
    assert frame[34:60] == bytes(26)
    assert frame[60:] == bitwise_crc32(frame[:60]).to_bytes(4, "little")


def test_long_frame_has_no_padding():
    payload = bytes(range(256)) * 4
    frame = ethernet.mac_frame(payload, HOST, BOARD)
    assert len(frame) == 14 + 1024 + 4
    assert frame[-4:] == bitwise_crc32(frame[:-4]).to_bytes(4, "little")


def test_wire_frame_and_defaults():
    payload = ethernet.drop_payload(2, 3, 6, 1, 16, 12)
    wire = ethernet.ethernet_frame(payload)
    assert wire[:8] == bytes([0x55] * 7 + [0xD5])
    assert wire[8:14] == bytes([0xFF] * 6)
    assert wire[14:20] == BOARD
    fields = ethernet.parse_frame(wire)
    assert fields["ethertype"] == 0x88B5 and fields["payload"][:48] == payload
    with pytest.raises(ValueError):
        ethernet.parse_frame(wire[:-1] + bytes([wire[-1] ^ 0x80]))
