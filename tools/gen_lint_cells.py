#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_lint_cells.py : primitive port shells for lint from sim models
# ---------------------------------------------------------------------------
import argparse
import glob
import re
import sys

BANNER = [
    "// " + "-" * 75,
    "// lint_cells.v : ECP5 primitive shells, written by tools/gen_lint_cells.py",
    "// " + "-" * 75,
    "/* verilator lint_off UNUSEDSIGNAL */",
    "/* verilator lint_off UNUSEDPARAM */",
    "",
]


def shells():
    lines = list(BANNER)
    for path in sorted(glob.glob("sim/ecp5/*.v")):
        text = open(path).read()
        for match in re.finditer(r"^module .*?\);", text, re.S | re.M):
            header = match.group(0).replace("output reg ", "output wire")
            lines.append(header)
            for name in re.findall(r"output\s+wire\s+(\w+)", header):
                lines.append("    assign %s = 1'b0;" % name)
            lines.append("endmodule\n")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="flow/lint_cells.v")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    text = shells()
    if args.check:
        if open(args.out).read() != text:
            print("gen_lint_cells: %s is not the generator output" % args.out)
            print("0 passed, 1 failed")
            sys.exit(1)
        print("1 passed, 0 failed")
        return
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
