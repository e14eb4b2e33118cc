# ---------------------------------------------------------------------------
# link.py : lane coding, frames and link stimulus
# ---------------------------------------------------------------------------
import random
import zlib

# ---------------------------------------------------------------------------
# Characters
# ---------------------------------------------------------------------------
LANES = 8
BINS = 139
HEADER_BYTES = 8
FRAME_BYTES = HEADER_BYTES + 4 * BINS + 4
MIN_GAP = 8

K28_5 = 0xBC
K27_7 = 0xFB
K29_7 = 0xFD
CONTROLS = (K28_5, K27_7, K29_7)

# Code groups are held with bit a, the first bit on the line, in bit 0
COMMA_MINUS = 0x17C
COMMA_PLUS = 0x283

# Link word types
HDR0, HDR1, BIN, END_OK, END_BAD, LOSS = range(6)

# ---------------------------------------------------------------------------
# 8b/10b tables
# ---------------------------------------------------------------------------
# abcdei for running disparity minus, then plus
SIX = [
    ("100111", "011000"), ("011101", "100010"), ("101101", "010010"), ("110001", "110001"),
    ("110101", "001010"), ("101001", "101001"), ("011001", "011001"), ("111000", "000111"),
    ("111001", "000110"), ("100101", "100101"), ("010101", "010101"), ("110100", "110100"),
    ("001101", "001101"), ("101100", "101100"), ("011100", "011100"), ("010111", "101000"),
    ("011011", "100100"), ("100011", "100011"), ("010011", "010011"), ("110010", "110010"),
    ("001011", "001011"), ("101010", "101010"), ("011010", "011010"), ("111010", "000101"),
    ("110011", "001100"), ("100110", "100110"), ("010110", "010110"), ("110110", "001001"),
    ("001110", "001110"), ("101110", "010001"), ("011110", "100001"), ("101011", "010100"),
]
SIX_K28 = ("001111", "110000")

# fghj for running disparity minus, then plus
FOUR = [
    ("1011", "0100"), ("1001", "1001"), ("0101", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("1010", "1010"), ("0110", "0110"), ("1110", "0001"),
]
FOUR_A7 = ("0111", "1000")
FOUR_K5 = ("0101", "1010")


def _bits(text):
    return [int(c) for c in text]


def _balance(bits):
    return 2 * sum(bits) - len(bits)


def encode(value, control, disparity):
    """Return (code group, disparity after) for one byte; disparity is -1 or +1."""
    x = value & 0x1F
    y = value >> 5
    column = 0 if disparity < 0 else 1
    if control:
        if value == K28_5:
            six = _bits(SIX_K28[column])
        elif value in (K27_7, K29_7):
            six = _bits(SIX[x][column])
        else:
            raise ValueError("control character %02X is not used on the link" % value)
    else:
        six = _bits(SIX[x][column])
    if _balance(six):
        disparity = -disparity
    column = 0 if disparity < 0 else 1
    if control and value == K28_5:
        four = _bits(FOUR_K5[column])
    elif control:
        four = _bits(FOUR_A7[column])
    elif y == 7 and ((disparity < 0 and x in (17, 18, 20)) or (disparity > 0 and x in (11, 13, 14))):
        four = _bits(FOUR_A7[column])
    else:
        four = _bits(FOUR[y][column])
    if _balance(four):
        disparity = -disparity
    code = 0
    for position, bit in enumerate(six + four):
        code |= bit << position
    return code, disparity


def _build_decode_table():
    table = {}
    symbols = [(value, False) for value in range(256)] + [(value, True) for value in CONTROLS]
    for value, control in symbols:
        for disparity in (-1, 1):
            code, _ = encode(value, control, disparity)
            table[(code, disparity)] = (value, control)
    return table


DECODE_TABLE = _build_decode_table()


def decode(code, disparity):
    """Return (value, control, error, disparity after) as the lane receiver does.

    A code group is an error unless the encoder gives it for the current
    disparity. The disparity after follows the ones count of the group, so
    it also moves on an error: above 5 ones gives plus, below 5 gives minus.
    """
    ones = bin(code).count("1")
    after = 1 if ones > 5 else -1 if ones < 5 else disparity
    entry = DECODE_TABLE.get((code, disparity))
    if entry is None:
        return 0, False, True, after
    return entry[0], entry[1], False, after


# ---------------------------------------------------------------------------
# Frames
# ---------------------------------------------------------------------------
def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def header_bytes(sequence, format_code, spacing, streams, repetitions, repetition, stream):
    return bytes([
        (sequence >> 8) & 0xFF, sequence & 0xFF,
        ((format_code & 0xF) << 4) | (spacing & 1),
        streams, repetitions, repetition, stream, 0,
    ])


def frame_bytes(header, bins):
    """Header and payload followed by the CRC, least significant byte first."""
    if len(header) != HEADER_BYTES or len(bins) != BINS:
        raise ValueError("a frame holds 8 header bytes and 139 bins")
    body = bytearray(header)
    for re, im in bins:
        body += (re & 0xFFFF).to_bytes(2, "big") + (im & 0xFFFF).to_bytes(2, "big")
    return bytes(body) + crc32(body).to_bytes(4, "little")


def frame_words(frame, lane=0, cut_at=None, bad=False, lost=False):
    """Link words for one frame as the lane receiver emits them.

    cut_at is the byte offset of a character that ends the frame early (a
    code error or a misplaced control), bad marks a CRC failure and lost
    ends the frame with LOSS in place of END_BAD.
    """
    words = []
    limit = FRAME_BYTES - 4 if cut_at is None else min(cut_at, FRAME_BYTES - 4)
    for offset in range(0, limit - limit % 4, 4):
        kind = HDR0 if offset == 0 else HDR1 if offset == 4 else BIN
        words.append(link_word(kind, lane, int.from_bytes(frame[offset:offset + 4], "big")))
    if lost:
        words.append(link_word(LOSS, lane))
    elif cut_at is None and not bad and crc32(frame[:-4]) == int.from_bytes(frame[-4:], "little"):
        words.append(link_word(END_OK, lane))
    else:
        words.append(link_word(END_BAD, lane))
    return words


def link_word(kind, lane=0, data=0):
    return (kind << 37) | (lane << 34) | (data & 0xFFFFFFFF)


# ---------------------------------------------------------------------------
# Lane character streams
# ---------------------------------------------------------------------------
class LaneEncoder:
    """Encodes one lane, keeping its running disparity between calls."""

    def __init__(self):
        self.disparity = -1
        self.codes = []
        self.code_errors = 0
        self.slips = 0
        self.losses = 0

    def put(self, value, control=False):
        code, self.disparity = encode(value, control, self.disparity)
        self.codes.append(code)

    def idle(self, count):
        for _ in range(count):
            self.put(K28_5, True)

    def raw(self, code):
        self.codes.append(code)

    def code_error(self):
        self.raw(invalid_code(self.disparity))
        self.code_errors += 1

    def wait_aligned(self):
        """Marker: the player sends idle pairs until the lane is aligned."""
        self.raw(WAIT_MARK | (COMMA_MINUS if self.disparity < 0 else COMMA_PLUS))

    def free(self):
        """Marker: words up to the next wait marker are checked for form only."""
        self.raw(FREE_MARK)

    def slip(self, bits):
        """Marker: the player drops this many bits, 1 to 9."""
        self.raw(SLIP_MARK | bits)
        self.slips += 1
        self.losses += 1

    def frame(self, frame, code_error_at=None, end_at=None, extra=0, comma_at=None):
        """Send one frame, optionally damaged.

        code_error_at replaces that byte with an invalid group, end_at sends
        K29.7 after that many bytes, extra adds data bytes before K29.7, and
        comma_at replaces two bytes with a comma three bits off the grid.
        """
        self.put(K27_7, True)
        body = frame if end_at is None else frame[:end_at]
        skip = None
        for offset, value in enumerate(body):
            if offset == skip:
                continue
            if offset == code_error_at:
                self.code_error()
            elif offset == comma_at:
                for code in OFF_GRID_COMMA:
                    self.raw(code)
                skip = offset + 1
                self.losses += 1
            else:
                self.put(value)
        for _ in range(extra):
            self.put(0x5A)
        self.put(K29_7, True)


# Marker lines of the character files, told apart by a zero count
WAIT_MARK = 1 << 26
SLIP_MARK = 2 << 26
FREE_MARK = 3 << 26

# Two groups that carry K28.5 at bits 3 to 12, so at a wrong grid position
OFF_GRID_COMMA = (
    sum(bit << i for i, bit in enumerate((1, 0, 1, 0, 0, 1, 1, 1, 1, 1))),
    sum(bit << i for i, bit in enumerate((0, 1, 0, 1, 0, 1, 0, 1, 0, 1))),
)


def invalid_code(disparity):
    """A group that is never valid and leaves the receiver at the sender's disparity."""
    return 0x3C0 if disparity < 0 else 0x03F


def random_bins(rng):
    return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(BINS)]


def occasion_frames(sequence, streams, repetitions, format_code=6, spacing=1, seed=1):
    """Frames of one occasion as (repetition, stream, frame bytes), in send order."""
    rng = random.Random(seed)
    frames = []
    for repetition in range(repetitions):
        for stream in range(streams):
            header = header_bytes(sequence, format_code, spacing, streams, repetitions,
                                  repetition, stream)
            frames.append((repetition, stream, frame_bytes(header, random_bins(rng))))
    return frames


def occasion_lanes(frames, encoders, gap=MIN_GAP, corrupt=None):
    """Append an occasion to the lane encoders and return the expected words.

    Stream s goes to lane s mod 8. corrupt maps (repetition, stream) to
    ("crc", offset) for a flipped data bit with a valid code group, or
    ("code", offset) for an invalid code group at that byte offset.
    """
    expected = [[] for _ in range(LANES)]
    corrupt = corrupt or {}
    for repetition, stream, frame in frames:
        lane = stream % LANES
        kind, offset = corrupt.get((repetition, stream), (None, None))
        if kind == "crc":
            damaged = bytearray(frame)
            damaged[offset] ^= 0x10
            encoders[lane].frame(bytes(damaged))
            expected[lane] += frame_words(bytes(damaged), 0)
        elif kind == "code":
            encoders[lane].frame(frame, code_error_at=offset)
            expected[lane] += frame_words(frame, 0, cut_at=offset)
        else:
            encoders[lane].frame(frame)
            expected[lane] += frame_words(frame, 0)
        encoders[lane].idle(gap)
    return expected


# ---------------------------------------------------------------------------
# Test case files
# ---------------------------------------------------------------------------
def run_length(codes):
    """Pack codes as (count, code) pairs, folding runs of alternating idles."""
    runs = []
    for code in codes:
        if code >= WAIT_MARK:
            runs.append((0, code))
            continue
        if runs and runs[-1][0] and code in (COMMA_MINUS, COMMA_PLUS):
            count, first = runs[-1]
            expected = first if count % 2 == 0 else first ^ 0x3FF
            if first in (COMMA_MINUS, COMMA_PLUS) and code == expected and count < 0xFFFF:
                runs[-1] = (count + 1, first)
                continue
        runs.append((1, code))
    return runs


def write_codes(path, codes):
    """One line per run: marker in bits 27:26, count in 25:10, first group in 9:0.

    A wait marker holds the idle group to start with, a slip marker the
    number of bits to drop, and a free marker nothing.
    """
    with open(path, "w") as handle:
        for count, code in run_length(codes):
            if count == 0:
                handle.write("%07x\n" % code)
            else:
                handle.write("%07x\n" % ((count << 10) | code))


def line_bits(codes):
    """Bits on the line in order, markers left out, for grid checks."""
    bits = []
    for code in codes:
        if code < WAIT_MARK:
            bits += [(code >> i) & 1 for i in range(10)]
    return bits


def off_grid_commas(codes):
    """Bit offsets of K28.5 groups that are not on the character grid."""
    bits = line_bits(codes)
    found = []
    patterns = ([(COMMA_MINUS >> i) & 1 for i in range(10)], [(COMMA_PLUS >> i) & 1 for i in range(10)])
    for start in range(len(bits) - 9):
        if start % 10 and bits[start:start + 10] in patterns:
            found.append(start)
    return found


def write_decode_table(path):
    """Per code group: value, control, valid after minus, valid after plus, ones above 5, below 5."""
    with open(path, "w") as handle:
        for code in range(1024):
            minus = DECODE_TABLE.get((code, -1))
            plus = DECODE_TABLE.get((code, 1))
            value, control = minus or plus or (0, False)
            ones = bin(code).count("1")
            fields = (value << 5) | (int(control) << 4) | (int(minus is not None) << 3) \
                | (int(plus is not None) << 2) | (int(ones > 5) << 1) | int(ones < 5)
            handle.write("%04x\n" % fields)


def write_words(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%010x\n" % word)
