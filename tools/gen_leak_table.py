#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_leak_table.py : leakage table L for the peak search
# ---------------------------------------------------------------------------
import argparse
import math
import os
import sys

NZC = 139
NFFT = 192
MARGIN = 6.0
DEFAULT_OUT = "rtl/core/search_leak_table.hex"


def leak_table():
    table = [65535, 65535]
    for distance in range(2, NFFT // 2 + 1):
        envelope = 1.0 / (NZC * math.sin(math.pi * (distance - 0.5) / NFFT)) ** 2
        table.append(min(65535, math.ceil(65536 * MARGIN * envelope)))
    return table


def hex_text(table):
    lines = [
        "// " + "-" * 75,
        "// search_leak_table.hex : leakage limits, written by tools/gen_leak_table.py",
        "// " + "-" * 75,
    ]
    lines += ["%04x" % value for value in table]
    return "\n".join(lines) + "\n"


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=DEFAULT_OUT)
    parser.add_argument("--check", action="store_true",
                        help="compare the committed file with the model instead of writing it")
    args = parser.parse_args()

    table = leak_table()
    if not args.check:
        with open(args.out, "w") as handle:
            handle.write(hex_text(table))
        return 0

    # Model table
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
    from prach_model import fixed

    errors = []
    if table != fixed.LEAK_TABLE:
        errors.append("generator differs from fixed.LEAK_TABLE")
    committed = read_hex(args.out)
    if len(committed) != NFFT // 2 + 1:
        errors.append("%s holds %d entries, expected %d" % (args.out, len(committed), NFFT // 2 + 1))
    elif committed != fixed.LEAK_TABLE:
        first = next(d for d in range(len(committed)) if committed[d] != fixed.LEAK_TABLE[d])
        errors.append("%s differs from fixed.LEAK_TABLE at d = %d" % (args.out, first))
    with open(args.out) as handle:
        if handle.read() != hex_text(table):
            errors.append("%s is not the generator output" % args.out)

    for error in errors:
        print("gen_leak_table: " + error)
    print("%d passed, %d failed" % (0 if errors else 1, 1 if errors else 0))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
