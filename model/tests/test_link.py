# ---------------------------------------------------------------------------
# test_link.py : 8b/10b coding, CRC-32 and lane frame layout
# ---------------------------------------------------------------------------
import random
import struct

import pytest

from prach_model import link

MINUS, PLUS = -1, 1


def group(text):
    # bits abcdei fghj as printed in the code tables, bit a sent first
    bits = text.replace(" ", "")
    return sum(int(bit) << position for position, bit in enumerate(bits))


# value, control, group at RD-, group at RD+
CODE_TABLE = [
    (0x00, False, "100111 0100", "011000 1011"),
    (0x03, False, "110001 1011", "110001 0100"),
    (0x07, False, "111000 1011", "000111 0100"),
    (0x4A, False, "010101 0101", "010101 0101"),
    (0x50, False, "011011 0101", "100100 0101"),
    (0xB5, False, "101010 1010", "101010 1010"),
    (0xF1, False, "100011 0111", "100011 0001"),
    (0xEB, False, "110100 1110", "110100 1000"),
    (0xF7, False, "111010 0001", "000101 1110"),
    (0xFF, False, "101011 0001", "010100 1110"),
    (0xF4, False, "001011 0111", "001011 0001"),
    (0xEE, False, "011100 1110", "011100 1000"),
    (0xBC, True, "001111 1010", "110000 0101"),
    (0xFB, True, "110110 1000", "001001 0111"),
    (0xFD, True, "101110 1000", "010001 0111"),
]

OTHER_CONTROLS = ["001111 0100", "001111 1001", "001111 0101", "001111 0011",
                  "001111 0010", "001111 1000", "111010 1000", "011110 1000"]


def ones(code):
    return bin(code).count("1")


def run_length(codes):
    longest, run, previous = 0, 0, None
    for code in codes:
        for position in range(10):
            bit = code >> position & 1
            run = run + 1 if bit == previous else 1
            previous = bit
            longest = max(longest, run)
    return longest


# ---------------------------------------------------------------------------
# 8b/10b
# ---------------------------------------------------------------------------
@pytest.mark.parametrize("value, control, minus, plus", CODE_TABLE)
def test_code_table_spot_values(value, control, minus, plus):
    code, after = link.encode(value, control, MINUS)
    assert code == group(minus)
    assert after == (PLUS if ones(code) > 5 else MINUS)
    code, after = link.encode(value, control, PLUS)
    assert code == group(plus)
    assert after == (MINUS if ones(code) < 5 else PLUS)


def test_comma_constants():
    assert link.COMMA_MINUS == group("001111 1010")
    assert link.COMMA_PLUS == group("110000 0101")
    assert link.encode(0xBC, True, MINUS) == (link.COMMA_MINUS, PLUS)


def test_running_disparity_over_random_stream():
    rng = random.Random(2)
    disparity = MINUS
    codes = []
    for _ in range(20000):
        control = rng.random() < 0.05
        value = rng.choice([0xBC, 0xFB, 0xFD]) if control else rng.randrange(256)
        code, after = link.encode(value, control, disparity)
        balance = 2 * ones(code) - 10
        assert balance in (-2, 0, 2)
        if balance:
            assert balance == -2 * disparity
            assert after == -disparity
        else:
            assert after == disparity
        assert link.decode(code, disparity) == (value, control, False, after)
        codes.append(code)
        disparity = after
    assert run_length(codes) <= 5


def test_every_byte_decodes_at_both_disparities():
    for disparity in (MINUS, PLUS):
        codes = set()
        for value in range(256):
            code, after = link.encode(value, False, disparity)
            codes.add(code)
            assert link.decode(code, disparity) == (value, False, False, after)
        assert len(codes) == 256


def test_other_control_groups_are_code_errors():
    for text in OTHER_CONTROLS:
        code = group(text)
        for disparity in (MINUS, PLUS):
            value, control, error, after = link.decode(code, disparity)
            assert error
            assert after == (PLUS if ones(code) > 5 else MINUS if ones(code) < 5 else disparity)


def test_group_of_wrong_disparity_is_code_error():
    # D0.0 at RD+ and K28.5 at RD- are refused at the other disparity
    assert link.decode(group("011000 1011"), MINUS)[2]
    assert link.decode(group("100111 0100"), PLUS)[2]
    assert link.decode(link.COMMA_MINUS, PLUS)[2]
    assert link.decode(link.COMMA_PLUS, MINUS)[2]
    value, control, error, after = link.decode(group("111111 0000"), MINUS)
    assert error and after == PLUS


# ---------------------------------------------------------------------------
# CRC and frames
# ---------------------------------------------------------------------------
def bitwise_crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def test_crc_check_value():
    assert link.crc32(b"123456789") == 0xCBF43926
    data = bytes(random.Random(4).randrange(256) for _ in range(564))
    assert link.crc32(data) == bitwise_crc32(data)


def test_header_layout():
    header = link.header_bytes(0x1234, 6, 1, 16, 12, 3, 5)
    assert header == bytes([0x12, 0x34, 0x61, 0x10, 0x0C, 0x03, 0x05, 0x00])
    assert link.header_bytes(0xFFFE, 8, 0, 1, 1, 0, 0)[:3] == bytes([0xFF, 0xFE, 0x80])


def test_frame_layout():
    rng = random.Random(6)
    bins = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(139)]
    bins[0] = (-1, -32768)
    header = link.header_bytes(7, 6, 1, 16, 12, 0, 9)
    frame = link.frame_bytes(header, bins)
    assert len(frame) == 568
    assert frame[:8] == header
    assert frame[8:12] == bytes([0xFF, 0xFF, 0x80, 0x00])
    for k, (re, im) in enumerate(bins):
        assert struct.unpack(">hh", frame[8 + 4 * k:12 + 4 * k]) == (re, im)
    assert frame[564:] == bitwise_crc32(frame[:564]).to_bytes(4, "little")


def test_frame_words():
    bins = [(k, -k) for k in range(139)]
    frame = link.frame_bytes(link.header_bytes(0xABCD, 6, 1, 16, 12, 2, 11), bins)
    words = link.frame_words(frame, lane=3)
    assert len(words) == 142
    assert [word >> 37 for word in words] == [0, 1] + [2] * 139 + [3]
    assert all(word >> 34 & 7 == 3 for word in words)
    assert all(word >> 32 & 3 == 0 for word in words)
    assert words[0] & 0xFFFFFFFF == 0xABCD6110
    assert words[1] & 0xFFFFFFFF == 0x0C020B00
    assert words[2 + 5] & 0xFFFFFFFF == 0x0005FFFB
    assert words[-1] & 0xFFFFFFFF == 0

    # a damaged CRC ends with END_BAD
    damaged = frame[:-1] + bytes([frame[-1] ^ 1])
    assert link.frame_words(damaged, lane=3)[-1] >> 37 == 4
