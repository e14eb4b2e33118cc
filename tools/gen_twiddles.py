#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_twiddles.py : twiddle ROM tables for the IDFT engine
# ---------------------------------------------------------------------------
import argparse
import filecmp
import os
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))
from prach_model import fixed  # noqa: E402

QUARTER = fixed.NFFT // 4
FIELD_BITS = 17


def quarter_table():
    return [fixed.twiddle(r, fixed.NFFT) for r in range(QUARTER)]


def rotate(entry, quadrant):
    c, s = entry
    return [(c, s), (-s, c), (-c, -s), (s, -c)][quadrant]


def check(table):
    # The RTL rebuilds W(m, 192) from the first quadrant, and every stage
    # twiddle W(k, L) from W(k * 192 / L, 192), so both must hold exactly.
    for m in range(fixed.NFFT):
        quadrant, r = divmod(m, QUARTER)
        if rotate(table[r], quadrant) != fixed.twiddle(m, fixed.NFFT):
            sys.exit("gen_twiddles: W(%d, 192) breaks quadrant symmetry" % m)
    for radix, span in fixed.STAGES:
        for k in range(span):
            if fixed.twiddle(k, span) != fixed.twiddle(k * fixed.NFFT // span, fixed.NFFT):
                sys.exit("gen_twiddles: W(%d, %d) is not a 192-point entry" % (k, span))
    for c, s in table:
        if not (0 <= c < 1 << FIELD_BITS and 0 <= s < 1 << FIELD_BITS):
            sys.exit("gen_twiddles: entry out of the %d-bit field" % FIELD_BITS)


def stage_exponent(stage, index):
    # Twiddle exponent e of butterfly index in the 192-point circle, the
    # index holding the three digits the stage does not vary.
    if stage == 0:
        return index
    if stage == 1:
        return 3 * (index & 15)
    if stage == 2:
        return 12 * (index & 3)
    return 0


def lane2_table():
    return [fixed.twiddle(2 * stage_exponent(address >> 6, address & 63), fixed.NFFT)
            for address in range(256)]


def lane3_table():
    table = [fixed.twiddle(0, fixed.NFFT)] * 32
    for j in range(16):
        table[j] = fixed.twiddle(3 * stage_exponent(1, j), fixed.NFFT)
    for j in range(4):
        table[16 + j] = fixed.twiddle(3 * stage_exponent(2, j), fixed.NFFT)
    return table


def signed_word(entry):
    mask = (1 << 18) - 1
    return ((entry[0] & mask) << 18) | (entry[1] & mask)


def write_table(path, description, words, digits):
    with open(path, "w") as handle:
        handle.write("// " + "-" * 75 + "\n")
        handle.write("// %s : written by tools/gen_twiddles.py, do not edit\n" % os.path.basename(path))
        handle.write("// " + "-" * 75 + "\n")
        handle.write("// %s\n" % description)
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def check_files(folder, generate):
    # Regenerate into a scratch folder and compare file by file
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch)
        stale = [name for name in sorted(os.listdir(scratch))
                 if not os.path.exists(os.path.join(folder, name))
                 or not filecmp.cmp(os.path.join(scratch, name), os.path.join(folder, name), shallow=False)]
    for name in stale:
        print("%s: %s differs from the generated file" % (os.path.basename(sys.argv[0]), name))
    return 1 if stale else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "rtl", "idft"))
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing them")
    args = parser.parse_args()
    if args.check:
        sys.exit(check_files(args.out, generate))
    generate(args.out)


def generate(folder):
    table = quarter_table()
    check(table)
    write_table(os.path.join(folder, "idft_twiddle.hex"),
                "{cos, sin} of 2 pi r / 192 times 65536, r = 0 to 47, 17 bits each",
                [(c << FIELD_BITS) | s for c, s in table], 9)
    write_table(os.path.join(folder, "idft_twiddle_lane2.hex"),
                "W(2e, 192) by {stage, index}, {re, im} 18 bits each",
                [signed_word(w) for w in lane2_table()], 9)
    write_table(os.path.join(folder, "idft_twiddle_lane3.hex"),
                "W(3e, 192) by {third stage, j}, {re, im} 18 bits each",
                [signed_word(w) for w in lane3_table()], 9)


if __name__ == "__main__":
    main()
