#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# coverage_report.py : RTL line coverage per file from Verilator data
# ---------------------------------------------------------------------------
import collections
import os
import sys

TARGET = 90.0


def lines(span):
    """Source lines of a coverage span such as 105-110,112."""
    for part in span.split(","):
        first, _, last = part.partition("-")
        if first.isdigit():
            yield from range(int(first), int(last or first) + 1)


def points(path):
    """(file, source lines, count) of every line coverage point."""
    with open(path, encoding="latin-1") as handle:
        for line in handle:
            if not line.startswith("C '"):
                continue
            body, count = line[3:].rsplit("' ", 1)
            fields = dict(item.split("\x02", 1) for item in body.split("\x01") if "\x02" in item)
            if not fields.get("page", "").startswith("v_line"):
                continue
            span = fields.get("S", fields.get("l", ""))
            yield fields.get("f", ""), set(lines(span)), int(count)


def main():
    # a line counts as hit when a hit point of any instance holds it
    total_lines = collections.defaultdict(set)
    hit_lines = collections.defaultdict(set)
    for name, span, count in points(sys.argv[1]):
        name = os.path.normpath(name)
        if not name.startswith("rtl" + os.sep):
            continue
        total_lines[name] |= span
        if count > 0:
            hit_lines[name] |= span
    if not total_lines:
        print("no RTL line coverage points found")
        return 1
    print("%-34s %7s %7s %8s" % ("File", "Lines", "Hit", "Percent"))
    for name in sorted(total_lines):
        count, hit = len(total_lines[name]), len(hit_lines[name])
        print("%-34s %7d %7d %7.1f%%" % (name, count, hit, 100.0 * hit / count))
        if "-v" in sys.argv:
            missed = sorted(total_lines[name] - hit_lines[name])
            if missed:
                print("    not hit: %s" % " ".join(str(n) for n in missed))
    count = sum(len(t) for t in total_lines.values())
    hit = sum(len(h) for h in hit_lines.values())
    percent = 100.0 * hit / count
    print("%-34s %7d %7d %7.1f%%" % ("Total", count, hit, percent))
    print("target %.0f%% at release: %s" % (TARGET, "met" if percent >= TARGET else "not met"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
