#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# generate.py : lane and link stimulus with expected words
# ---------------------------------------------------------------------------
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from prach_model import link  # noqa: E402


def check_grid(codes, allowed):
    stray = link.off_grid_commas(codes)
    if len(stray) != allowed:
        raise SystemExit("unexpected off-grid commas at bits %s" % stray)


def errors_at(encoder, positions):
    """Code errors at these character positions, idles in between."""
    previous = None
    for position in positions:
        if previous is not None:
            encoder.idle(position - previous - 1)
        encoder.code_error()
        previous = position


# ---------------------------------------------------------------------------
# Single lane
# ---------------------------------------------------------------------------
def lane_case(out):
    rng = random.Random(7)
    encoder = link.LaneEncoder()
    words = []
    losses = 0

    def new_frame(sequence, stream=0):
        header = link.header_bytes(sequence, 6, 1, 1, 1, 0, stream)
        return link.frame_bytes(header, link.random_bins(rng))

    def good(sequence, gap=link.MIN_GAP):
        frame = new_frame(sequence)
        encoder.frame(frame)
        words.extend(link.frame_words(frame))
        encoder.idle(gap)

    # training, then good frames
    encoder.wait_aligned()
    for sequence in range(3):
        good(sequence)
    encoder.idle(20)

    # CRC failure
    frame = bytearray(new_frame(10))
    frame[77] ^= 0x04
    encoder.frame(bytes(frame))
    words.extend(link.frame_words(bytes(frame)))
    encoder.idle(link.MIN_GAP)
    good(11)

    # code error inside a frame
    frame = new_frame(12)
    encoder.frame(frame, code_error_at=100)
    words.extend(link.frame_words(frame, cut_at=100))
    encoder.idle(link.MIN_GAP)
    good(13)

    # early end, extra byte, cut by idles, cut by a new start
    frame = new_frame(14)
    encoder.frame(frame, end_at=300)
    words.extend(link.frame_words(frame, cut_at=300))
    encoder.idle(link.MIN_GAP)
    frame = new_frame(15)
    encoder.frame(frame, extra=1)
    words.extend(link.frame_words(frame, cut_at=link.FRAME_BYTES))
    encoder.idle(link.MIN_GAP)
    frame = new_frame(16)
    encoder.put(link.K27_7, True)
    for value in frame[:50]:
        encoder.put(value)
    words.extend(link.frame_words(frame, cut_at=50))
    encoder.idle(link.MIN_GAP)
    frame = new_frame(17)
    encoder.put(link.K27_7, True)
    for value in frame[:30]:
        encoder.put(value)
    words.extend(link.frame_words(frame, cut_at=30))
    good(18)

    # short frame that carries a good CRC of its own
    body = new_frame(19)[:8 + 4 * 100]
    short = body + link.crc32(body).to_bytes(4, "little")
    encoder.put(link.K27_7, True)
    for value in short:
        encoder.put(value)
    encoder.put(link.K29_7, True)
    words.extend(link.frame_words(short, cut_at=len(short)))
    encoder.idle(link.MIN_GAP)

    # three errors within 256 characters keep alignment, four lose it
    errors_at(encoder, (0, 60, 120))
    encoder.idle(300)
    errors_at(encoder, (0, 60, 120, 180))
    words.append(link.link_word(link.LOSS))
    losses += 1
    encoder.wait_aligned()
    good(20)
    good(21)

    # window edge, a span of 256 characters keeps alignment, 255 loses it
    errors_at(encoder, (0, 85, 170, 256))
    encoder.idle(300)
    errors_at(encoder, (0, 85, 170, 255))
    words.append(link.link_word(link.LOSS))
    losses += 1
    encoder.wait_aligned()
    good(22)

    # bit slip in idles
    encoder.idle(40)
    encoder.slip(3)
    words.append(link.link_word(link.LOSS))
    encoder.idle(40)
    encoder.wait_aligned()
    good(23)

    # comma off the grid inside a frame
    frame = new_frame(24)
    encoder.frame(frame, comma_at=200)
    words.extend(link.frame_words(frame, cut_at=200, lost=True))
    encoder.idle(40)
    encoder.wait_aligned()
    good(25)
    good(26, gap=50)

    # retraining while frames keep coming
    encoder.idle(40)
    encoder.slip(2)
    words.append(link.link_word(link.LOSS))
    encoder.idle(20)
    encoder.free()
    for sequence in range(30, 52):
        encoder.frame(new_frame(sequence))
        encoder.idle(link.MIN_GAP)
    encoder.idle(40)
    encoder.wait_aligned()
    good(52)
    good(53, gap=50)

    check_grid(encoder.codes, 1)
    link.write_codes(os.path.join(out, "lane_chars.hex"), encoder.codes)
    link.write_words(os.path.join(out, "lane_words.hex"), words)
    with open(os.path.join(out, "lane_counts.hex"), "w") as handle:
        handle.write("%08x\n%08x\n%08x\n" % (encoder.code_errors, 2 * encoder.slips,
                                             losses + encoder.losses))


# ---------------------------------------------------------------------------
# Eight lanes through the primitives
# ---------------------------------------------------------------------------
def link_case(out):
    encoders = [link.LaneEncoder() for _ in range(link.LANES)]
    expected = [[] for _ in range(link.LANES)]
    for encoder in encoders:
        encoder.wait_aligned()
        encoder.idle(10)

    frames = link.occasion_frames(sequence=300, streams=16, repetitions=2, seed=3)
    corrupt = {(0, 3): ("crc", 41), (1, 13): ("code", 250)}
    for lane, words in enumerate(link.occasion_lanes(frames, encoders, corrupt=corrupt)):
        expected[lane] += words

    # lane 6 slips and retrains while the others carry on
    encoders[6].idle(30)
    encoders[6].slip(4)
    expected[6].append(link.link_word(link.LOSS))
    encoders[6].idle(30)
    encoders[6].wait_aligned()

    frames = link.occasion_frames(sequence=301, streams=8, repetitions=1, seed=4)
    for lane, words in enumerate(link.occasion_lanes(frames, encoders, gap=30)):
        expected[lane] += words

    words = []
    for lane in range(link.LANES):
        check_grid(encoders[lane].codes, 0)
        link.write_codes(os.path.join(out, "link_chars%d.hex" % lane), encoders[lane].codes)
        words += [word | (lane << 34) for word in expected[lane]]
    link.write_words(os.path.join(out, "link_words.hex"), words)
    with open(os.path.join(out, "link_counts.hex"), "w") as handle:
        code_errors = sum(encoder.code_errors for encoder in encoders)
        slips = sum(encoder.slips for encoder in encoders)
        handle.write("%08x\n%08x\n%08x\n%08x\n" % (code_errors, 2 * slips,
                                                   sum(e.losses for e in encoders), len(words)))


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else HERE
    os.makedirs(out, exist_ok=True)
    link.write_decode_table(os.path.join(out, "decode_table.hex"))
    lane_case(out)
    link_case(out)


if __name__ == "__main__":
    main()
