#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# latency_check.py : report latency and worst-case conditions of a run
# ---------------------------------------------------------------------------
import argparse
import re
import sys

PROCESSING = re.compile(r"^occasion (\d+): processing (\d+) cycles, ([0-9.]+) us, take to last root complete,")
LATENCY = re.compile(r"^occasion (\d+): last link character to report end ([0-9.]+) us$")
REPORT = re.compile(r"^report (\d+) at \d+ ns: type (\w+) sequence (\d+) reason (\d+) entries (\d+)$")
SEARCH = re.compile(r"^search (\d+): root (\d+) on unit (\d+), (\d+) windows, (\d+) entries, (\d+) cycles$")
READY_ALONE = re.compile(r"^occasion (\d+): report ready at ([0-9.]+) us, no readout frame on the wire, "
                         r"report starts ([0-9.]+) us later$")
READY_BEHIND = re.compile(r"^occasion (\d+): report ready at ([0-9.]+) us, readout frame of (\d+) words on "
                          r"the wire from ([0-9.]+) us to ([0-9.]+) us, report starts ([0-9.]+) us after "
                          r"the frame ends$")
PATTERNS = (
    ("occasion ", " processing ", PROCESSING),
    ("occasion ", " to report end ", LATENCY),
    ("report ", " entries ", REPORT),
    ("search ", " windows, ", SEARCH),
    ("occasion ", " no readout frame ", READY_ALONE),
    ("occasion ", " readout frame of ", READY_BEHIND),
)

READOUT_WORDS = 256


def read_log(path):
    found = {pattern: [] for _, _, pattern in PATTERNS}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            for head, key, pattern in PATTERNS:
                if line.startswith(head) and key in line:
                    match = pattern.match(line)
                    if not match:
                        raise ValueError("cannot read '%s'" % line)
                    found[pattern].append(match.groups())
                    break
    return found


def numbers(text):
    return [int(item) for item in text.split(",") if item != ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--limit-us", type=float, required=True, help="latency limit, one slot")
    parser.add_argument("--occasions", type=int, default=3, help="occasions that must be measured")
    parser.add_argument("--roots", type=int, default=8, help="roots of every occasion")
    parser.add_argument("--worst", default="1,2", help="occasions that carry the worst search and report")
    parser.add_argument("--entries", type=int, default=64, help="entries of a worst-case report")
    parser.add_argument("--windows", type=int, default=8, help="windows, all above threshold, of every root")
    parser.add_argument("--readout", default="2", help="occasions whose report must wait behind a readout frame")
    parser.add_argument("--lead-us", type=float, default=1.0,
                        help="largest time from the readout frame's start to the report being ready")
    args = parser.parse_args()

    try:
        found = read_log(args.log)
    except (OSError, ValueError) as error:
        print("latency: %s" % error)
        return 1

    processing = {int(n): (int(c), float(u)) for n, c, u in found[PROCESSING]}
    latency = {int(n): float(u) for n, u in found[LATENCY]}
    wanted = range(args.occasions)
    if any(n not in processing or n not in latency for n in wanted):
        print("latency: %d of %d occasions measured in %s"
              % (len(set(processing) & set(latency)), args.occasions, args.log))
        return 1

    problems = []
    reports = {int(r[0]): r for r in found[REPORT]}
    searches = [tuple(int(x) for x in s) for s in found[SEARCH]]
    ready = {int(r[0]): ("alone",) + r[1:] for r in found[READY_ALONE]}
    ready.update({int(r[0]): ("behind",) + r[1:] for r in found[READY_BEHIND]})

    # worst search and report
    for n in numbers(args.worst):
        report = reports.get(n)
        if report is None:
            problems.append("occasion %d: no report line" % n)
        elif int(report[4]) != args.entries:
            problems.append("occasion %d: report of %s entries, %d wanted" % (n, report[4], args.entries))
        roots = [s for s in searches if s[0] // args.roots == n]
        if len(roots) != args.roots:
            problems.append("occasion %d: %d root searches, %d wanted" % (n, len(roots), args.roots))
        for index, root, unit, windows, entries, cycles in roots:
            if root != index % args.roots or windows != args.windows or entries != args.windows:
                problems.append("occasion %d: root %d searched %d windows with %d entries, %d of each wanted"
                                % (n, root, windows, entries, args.windows))
        if roots:
            last = roots[-1]
            print("latency: occasion %d, last root %d searched in %d cycles, %d windows, %d entries"
                  % (n, last[1], last[5], last[3], last[4]))

    # readout frame on the wire
    for n in numbers(args.readout):
        item = ready.get(n)
        if item is None:
            problems.append("occasion %d: no report-ready line" % n)
        elif item[0] != "behind":
            problems.append("occasion %d: no readout frame on the wire when the report was ready" % n)
        else:
            at, words, begin, end = float(item[1]), int(item[2]), float(item[3]), float(item[4])
            if words != READOUT_WORDS:
                problems.append("occasion %d: readout frame of %d words, %d wanted" % (n, words, READOUT_WORDS))
            if not begin <= at < end or at - begin > args.lead_us:
                problems.append("occasion %d: report ready %.3f us after the readout frame started, "
                                "at most %.1f wanted" % (n, at - begin, args.lead_us))
            print("latency: occasion %d, report ready %.3f us after a %d-word readout frame started, "
                  "%.3f us before it ended" % (n, at - begin, words, end - at))

    worst = max(latency[n] for n in wanted)
    for n in wanted:
        print("latency: occasion %d, last link character to report end %.1f us, processing %d cycles (%.1f us)"
              % (n, latency[n], processing[n][0], processing[n][1]))
    if worst > args.limit_us:
        problems.append("latency %.1f us above %.0f us" % (worst, args.limit_us))
    for problem in problems:
        print("latency: %s" % problem)
    print("latency: worst %.1f us against %.0f us, %s"
          % (worst, args.limit_us, "worst case not reached" if problems and worst <= args.limit_us
             else "EXCEEDED" if worst > args.limit_us else "met"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
