#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pnr_summary.py : clocks, utilization and paths from nextpnr reports
# ---------------------------------------------------------------------------
import argparse
import json
import re
import sys

RESOURCES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL", "DCCA")


def clock_table(report):
    rows = []
    for clock, figures in sorted(report["fmax"].items()):
        achieved, target = figures["achieved"], figures["constraint"]
        rows.append((clock, target, achieved, "met" if achieved >= target else "FAILED"))
    return rows


def path_lines(path, limit):
    lines = []
    for step in path["path"][-limit:]:
        lines.append("%-10s %7.3f ns  %s -> %s" % (step.get("type", ""), step.get("delay", 0.0),
                                                 step["from"].get("cell", ""), step["to"].get("cell", "")))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("log")
    parser.add_argument("--paths", type=int, default=8)
    args = parser.parse_args()

    report = json.load(open(args.report))
    log = open(args.log).read()
    if "fmax" not in report or "utilization" not in report:
        sys.exit("pnr_summary: report has no fmax or utilization section")

    print("| Clock | Target MHz | Achieved MHz | Result |")
    print("|---|---|---|---|")
    failed = 0
    for clock, target, achieved, result in clock_table(report):
        failed += result != "met"
        print("| %s | %.1f | %.1f | %s |" % (clock, target, achieved, result))
    print()
    print("| Resource | Used | Available |")
    print("|---|---|---|")
    for name in RESOURCES:
        entry = report["utilization"].get(name)
        if entry:
            print("| %s | %d | %d |" % (name, entry["used"], entry["available"]))
    print()
    for path in report.get("critical_paths", []):
        total = sum(step.get("delay", 0.0) for step in path["path"])
        print("Critical path %s -> %s, %.2f ns:" % (path["from"], path["to"], total))
        print("```")
        print("\n".join(path_lines(path, args.paths)))
        print("```")
    hold = re.findall(r"^Info: .*hold.*$", log, re.M)
    print("Hold lines in the log: %d" % len(hold))
    for line in hold[:10]:
        print("    " + line)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
