#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# link_model_test.py : checks of the link coding model
# ---------------------------------------------------------------------------
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from prach_model import link  # noqa: E402

results = {"passed": 0, "failed": 0}


def check(condition, label):
    if condition:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print("FAIL " + label)


def bitwise_crc(data):
    crc = 0xFFFFFFFF
    for value in data:
        crc ^= value
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


# Known code groups, bit a in bit 0
check(link.encode(link.K28_5, True, -1) == (0x17C, 1), "K28.5 at minus")
check(link.encode(link.K28_5, True, 1) == (0x283, -1), "K28.5 at plus")
check(link.encode(link.K27_7, True, -1)[0] == 0x05B, "K27.7 at minus")
check(link.encode(link.K29_7, True, -1)[0] == 0x05D, "K29.7 at minus")
check(link.encode(0xB5, False, -1) == (0x155, -1), "D21.5 is neutral")
check(link.encode(0x00, False, -1) == (0x0B9, -1), "D0.0 at minus")
check(link.encode(0xF1, False, -1)[0] == 0x3B1, "D17.7 takes the alternate form")

# Every symbol decodes back at both disparities
round_trip = True
for value in range(256):
    for disparity in (-1, 1):
        code, after = link.encode(value, False, disparity)
        round_trip &= link.decode(code, disparity) == (value, False, False, after)
for value in link.CONTROLS:
    for disparity in (-1, 1):
        code, after = link.encode(value, True, disparity)
        round_trip &= link.decode(code, disparity) == (value, True, False, after)
check(round_trip, "decode inverts encode")
check(link.decode(0x0B9, 1)[2], "D0.0 minus form is an error at plus")
check(link.decode(0x3C0, -1)[2] and link.decode(0x03F, 1)[2], "invalid groups")

# Run length, balance and comma position on a random stream
rng = random.Random(3)
encoder = link.LaneEncoder()
for _ in range(20000):
    if rng.random() < 0.05:
        encoder.put(rng.choice(link.CONTROLS), True)
    else:
        encoder.put(rng.randrange(256))
bits = "".join(str(b) for b in link.line_bits(encoder.codes))
check(max(len(m.group()) for m in re.finditer(r"0+|1+", bits)) <= 5, "run length at most 5")
check(abs(bits.count("1") - bits.count("0")) <= 2, "stream is balanced")
check(link.off_grid_commas(encoder.codes) == [], "commas only on the grid")

# CRC and frame layout
data = bytes(rng.randrange(256) for _ in range(564))
check(link.crc32(data) == bitwise_crc(data), "CRC is IEEE 802.3")
header = link.header_bytes(0x1234, 6, 1, 16, 12, 11, 15)
check(header == bytes([0x12, 0x34, 0x61, 16, 12, 11, 15, 0]), "header layout")
bins = link.random_bins(rng)
frame = link.frame_bytes(header, bins)
check(len(frame) == link.FRAME_BYTES == 568, "frame length")
check(frame[8:12] == (bins[0][0] & 0xFFFF).to_bytes(2, "big") + (bins[0][1] & 0xFFFF).to_bytes(2, "big"),
      "bin 0 is I then Q, most significant byte first")
check(int.from_bytes(frame[-4:], "little") == link.crc32(frame[:-4]), "CRC least significant byte first")
check(bitwise_crc(frame) == 0x2144DF1C, "CRC residue over the whole frame")

# Words of a frame
words = link.frame_words(frame, lane=3)
check(len(words) == 142, "HDR0, HDR1, 139 BIN and END")
check(words[0] == (0 << 37) | (3 << 34) | 0x12346110, "HDR0 word")
check(words[-1] >> 37 == link.END_OK, "END_OK for a good frame")
check(link.frame_words(frame, cut_at=5)[-1] >> 37 == link.END_BAD and
      len(link.frame_words(frame, cut_at=5)) == 2, "cut frame keeps whole words only")

# Run-length files keep the sequence
encoder = link.LaneEncoder()
encoder.idle(7)
encoder.frame(frame)
encoder.idle(9)
expanded = []
for count, code in link.run_length(encoder.codes):
    for index in range(count):
        expanded.append(code if index % 2 == 0 or code not in (link.COMMA_MINUS, link.COMMA_PLUS)
                        else code ^ 0x3FF)
check(expanded == encoder.codes, "run-length packing")

print("%d passed, %d failed" % (results["passed"], results["failed"]))
sys.exit(1 if results["failed"] else 0)
