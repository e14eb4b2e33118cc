#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_zc_table.py : write the ZC conjugate table for zc_gen
# ---------------------------------------------------------------------------
import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from prach_model import fixed  # noqa: E402

RULE = "// " + "-" * 75
DEFAULT = os.path.join(ROOT, "rtl", "core", "zc_table.hex")


def table_text():
    lines = [RULE,
             "// zc_table.hex : conjugate table, written by tools/gen_zc_table.py",
             RULE]
    for re, im in fixed.ZC_TABLE:
        lines.append("%04x%04x" % (re & 0xFFFF, im & 0xFFFF))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=DEFAULT)
    parser.add_argument("--check", action="store_true",
                        help="compare with the file instead of writing it")
    args = parser.parse_args()

    text = table_text()
    if args.check:
        try:
            with open(args.out) as handle:
                current = handle.read()
        except OSError as error:
            sys.exit("gen_zc_table: %s" % error)
        if current != text:
            sys.exit("gen_zc_table: %s differs from the model table" % args.out)
        print("gen_zc_table: %s matches the model table" % args.out)
        return

    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
