#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_cases.py : latency_check.py on a good and on damaged run logs
# ---------------------------------------------------------------------------
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
CHECK = os.path.join(ROOT, "tools", "top_checks", "latency_check.py")
WORK = os.path.join(ROOT, "build", "latency_cases")

ENTRIES = (3, 64, 64)
LATENCY = (58.2, 394.3, 404.6)
PROCESSING = ((6195, 49.6), (47196, 377.6), (47196, 377.6))
READY = (1163.262, 1891.670, 2391.006)


def good_log():
    """The lines of a grade-8 run at 30 kHz, in the testbench's own form."""
    lines = ["reply 0 at 160980 ns"]
    for n in range(3):
        for root in range(8):
            entries = 8 if n else (3, 7, 3, 8, 8, 7, 8, 6)[root]
            lines.append("search %d: root %d on unit %d, 8 windows, %d entries, %d cycles"
                         % (8 * n + root, root, root % 2, entries, 731 if n else 726))
        lines.append("report %d at %d ns: type 01 sequence %d reason 0 entries %d"
                     % (n, int(READY[n] * 1000) + 5000, 1299 + n, ENTRIES[n]))
    for n in range(3):
        lines.append("occasion %d: processing %d cycles, %.1f us, take to last root complete, buffer held 43.0 us"
                     % (n, PROCESSING[n][0], PROCESSING[n][1]))
    for n in range(3):
        lines.append("occasion %d: last link character to report end %.1f us" % (n, LATENCY[n]))
    for n in range(2):
        lines.append("occasion %d: report ready at %.3f us, no readout frame on the wire, report starts 0.054 us later"
                     % (n, READY[n]))
    lines.append("occasion 2: report ready at 2391.006 us, readout frame of 256 words on the wire from "
                 "2390.700 us to 2401.244 us, report starts 0.120 us after the frame ends")
    lines.append("case latency_30khz_grade8: PASS, 3 reports, 12 replies, 2 readouts, 4608 profile samples, 2431.8 us simulated")
    return lines


def replace(old, new):
    return lambda lines: [new if line == old else line for line in lines]


def substitute(head, old, new):
    return lambda lines: [line.replace(old, new) if line.startswith(head) else line for line in lines]


def drop(head):
    return lambda lines: [line for line in lines if not line.startswith(head)]


# name, change to the good log, text the check must print
CASES = [
    ("good", None, "worst 404.6 us against 500 us, met"),
    ("over_limit", substitute("occasion 2: last link", "404.6", "500.1"), "EXCEEDED"),
    ("entries_63", substitute("report 2 ", "entries 64", "entries 63"), "report of 63 entries"),
    ("last_root_7_windows", substitute("search 23:", "8 windows", "7 windows"), "root 7 searched 7 windows"),
    ("last_root_7_entries", substitute("search 23:", "8 entries", "7 entries"), "with 7 entries"),
    ("root_search_missing", drop("search 19:"), "7 root searches"),
    ("first_worst_short", substitute("search 10:", "8 entries", "2 entries"), "occasion 1: root 2"),
    ("no_readout_frame", replace(
        "occasion 2: report ready at 2391.006 us, readout frame of 256 words on the wire from "
        "2390.700 us to 2401.244 us, report starts 0.120 us after the frame ends",
        "occasion 2: report ready at 2391.006 us, no readout frame on the wire, report starts 0.054 us later"),
     "no readout frame on the wire when"),
    ("readout_255_words", substitute("occasion 2: report ready", "256 words", "255 words"), "frame of 255 words"),
    ("ready_late_in_frame", substitute("occasion 2: report ready", "2391.006", "2392.006"),
     "report ready 1.306 us after"),
    ("ready_after_frame", substitute("occasion 2: report ready", "to 2401.244 us", "to 2390.900 us"),
     "report ready 0.306 us after"),
    ("occasion_missing", drop("occasion 2: last link"), "2 of 3 occasions measured"),
    ("line_cut", substitute("search 5:", ", 726 cycles", ""), "cannot read 'search 5"),
    ("no_report_line", drop("report 1 "), "occasion 1: no report line"),
]


def main():
    os.makedirs(WORK, exist_ok=True)
    passed = failed = 0
    for name, change, wanted in CASES:
        lines = good_log()
        if change:
            lines = change(lines)
        path = os.path.join(WORK, name + ".log")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        result = subprocess.run([sys.executable, CHECK, path, "--limit-us", "500"],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        must_pass = change is None
        if (result.returncode == 0) == must_pass and wanted in result.stdout:
            passed += 1
            print("PASS %s: %s" % (name, "passes" if must_pass else "fails as it must"))
        else:
            failed += 1
            print("FAIL %s: exit %d, output:\n%s" % (name, result.returncode, result.stdout))
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
