#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_timing.py : setup, hold and clock checks of one nextpnr run
# ---------------------------------------------------------------------------
import argparse
import json
import os
import re
import shutil
import sys

FMAX_LINE = re.compile(r"^(Info|Warning|ERROR): Max frequency for clock\s+'(.+)': ([0-9.]+) MHz "
                       r"\((PASS|FAIL) at ([0-9.]+) MHz\)$")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"^(ERROR|Warning): Hold/min time violation for (clock|path) '.+'")
LPF_CLOCK = re.compile(r"^Info: constraining clock net '(.+)' to ([0-9.]+) MHz$")
DERIVED_CLOCK = re.compile(r"^Info:\s+Derived frequency constraint of ([0-9.]+) MHz for net (\S+)$")
NO_PATHS = re.compile(r"^Info: Clock '(.+)' has no interior paths$")
FREQUENCY = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHz\s*;$')

# Clock pins of the cells that hold state, by cell type
CLOCK_PINS = {
    "TRELLIS_FF":   ("CLK",),
    "TRELLIS_COMB": ("WCK",),
    "DP16KD":       ("CLKA", "CLKB"),
    "MULT18X18D":   ("CLK0", "CLK1", "CLK2", "CLK3"),
    "ALU54B":       ("CLK0", "CLK1", "CLK2", "CLK3"),
    "IOLOGIC":      ("CLK",),
    "SIOLOGIC":     ("CLK",),
}

# Cells that may drive a global clock buffer
CLOCK_SOURCES = {"EHXPLLL", "CLKDIVF", "TRELLIS_IO", "OSCG", "ECLKSYNCB", "DCSC", "TRELLIS_ECLKBUF", "DCCA"}

# Timing-database cell that holds the setup and hold figures of a cell type
DATABASE_CELL = {
    "TRELLIS_FF":   "SLOGICB",
    "TRELLIS_COMB": "SDPRAME",
    "DP16KD":       "DP16KD",
    "MULT18X18D":   "MULT18X18D",
    "IOLOGIC":      "IOLOGIC",
    "SIOLOGIC":     "IOLOGIC",
}


class Problems(list):
    def add(self, text):
        self.append(text)
        print("FAIL: " + text)


# Derived constraints are logged to 0.1 MHz
def same_frequency(first, second):
    return abs(first - second) <= max(0.01, 0.001 * second)


def base_name(clock):
    name = clock.split(" ", 1)[-1]
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    if name.endswith("$TRELLIS_IO_IN"):
        name = name[:-len("$TRELLIS_IO_IN")]
    return name


# ===========================================================================
# Inputs
# ===========================================================================
def read_lpf(path, problems):
    targets = {}
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].strip()
        if not text.startswith("FREQUENCY"):
            continue
        match = FREQUENCY.match(text)
        if not match:
            problems.add("%s:%d: FREQUENCY line not understood: %s" % (path, number, text))
            continue
        targets[match.group(2)] = float(match.group(3))
    return targets


# Log lines that must parse, by a keyword they contain
LOG_LINES = [
    ("Max frequency for clock", FMAX_LINE,
     lambda log, match: log["fmax"].__setitem__(match.group(2), (float(match.group(3)), float(match.group(5))))),
    ("constraining clock net", LPF_CLOCK,
     lambda log, match: log["lpf"].__setitem__(match.group(1), float(match.group(2)))),
    ("Derived frequency constraint", DERIVED_CLOCK,
     lambda log, match: log["derived"].__setitem__(match.group(2), float(match.group(1)))),
    ("has no interior paths", NO_PATHS,
     lambda log, match: log["no_paths"].add(match.group(1))),
    ("Hold/min time violations", HOLD_COUNT,
     lambda log, match: log.__setitem__("hold", max(log["hold"], int(match.group(1))))),
    ("Hold/min time violation for", HOLD_PATH, lambda log, match: None),
]


def read_log(path, problems):
    log = {"fmax": {}, "lpf": {}, "derived": {}, "no_paths": set(), "hold": 0, "finished": False}
    if not os.path.isfile(path):
        problems.add("%s: no nextpnr log, the run did not start" % path)
        return log
    for number, line in enumerate(open(path, errors="replace"), 1):
        line = line.rstrip("\n")
        where = "%s:%d" % (path, number)
        if line.startswith("Info: Program finished normally."):
            log["finished"] = True
        elif "Max frequency for " in line and "Max frequency for clock" not in line:
            problems.add("%s: related clocks, which the analysis of nextpnr 0.11 mistimes: %s" % (where, line))
        for keyword, pattern, store in LOG_LINES:
            if keyword in line:
                match = pattern.match(line)
                if match:
                    store(log, match)
                else:
                    problems.add("%s: line not understood: %s" % (where, line))
                break
    if not log["finished"]:
        problems.add("%s: no 'Program finished normally' line, the run crashed or was stopped" % path)
    return log


def read_report(path, problems):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        problems.add("%s: cannot be read: %s" % (path, error))
        return None
    for section in ("fmax", "critical_paths", "detailed_net_timings"):
        if section not in report:
            problems.add("%s: no '%s' section (nextpnr needs --report and --detailed-timing-report)"
                         % (path, section))
            return None
    return report


def trellis_cells(grade, trellis, problems):
    if trellis is None:
        tool = shutil.which("ecppack")
        trellis = os.path.join(os.path.dirname(os.path.dirname(tool)), "share", "trellis") if tool else ""
    path = os.path.join(trellis, "database", "ECP5", "timing", "speed_%d" % grade, "cells.json")
    if not os.path.isfile(path):
        problems.add("no Trellis timing database at %s" % path)
        return None
    return json.load(open(path))


def read_hold_figures(grade, trellis, problems):
    cells = trellis_cells(grade, trellis, problems)
    if cells is None:
        return None
    figures = {}
    for variant, entries in cells.items():
        cell = variant.split(":")[0]
        for entry in entries:
            if entry["type"] == "SetupHold" and isinstance(entry["pin"], str):
                key = (cell, entry["pin"])
                figures[key] = max(figures.get(key, -1.0), entry["hold"][2] / 1000.0)
    return figures


# ===========================================================================
# Setup
# ===========================================================================
def check_clocks(report, log, lpf, problems):
    clocks = set(report["fmax"]) | log["no_paths"]
    for net in report["detailed_net_timings"]:
        for event in [net["event"]] + [endpoint["event"] for endpoint in net["endpoints"]]:
            if event != "<async>":
                clocks.add(event.split(" ", 1)[1])

    constrained = dict(log["derived"])
    constrained.update(log["lpf"])
    for clock in sorted(clocks):
        name = base_name(clock)
        if name not in constrained:
            problems.add("clock %s has no frequency constraint" % clock)
            continue
        if name in lpf and not same_frequency(lpf[name], constrained[name]):
            problems.add("clock %s is constrained to %.2f MHz in the log and %.2f MHz in the LPF"
                         % (clock, constrained[name], lpf[name]))
        if clock in log["no_paths"] and clock not in report["fmax"]:
            print("clock %-40s no paths inside the clock, target %7.2f MHz  PASS" % (clock, constrained[name]))
            continue
        if clock not in report["fmax"]:
            problems.add("clock %s has endpoints but no Fmax in the report" % clock)
            continue
        achieved = report["fmax"][clock]["achieved"]
        target = report["fmax"][clock]["constraint"]
        if clock not in log["fmax"]:
            problems.add("clock %s has no 'Max frequency' line in the log" % clock)
        elif abs(log["fmax"][clock][0] - achieved) > 0.01 or abs(log["fmax"][clock][1] - target) > 0.01:
            problems.add("clock %s: log and report disagree (%.2f/%.2f against %.2f/%.2f MHz)"
                         % (clock, log["fmax"][clock][0], log["fmax"][clock][1], achieved, target))
        if not same_frequency(target, constrained[name]):
            problems.add("clock %s: report target %.2f MHz, constraint %.2f MHz" % (clock, target, constrained[name]))
        met = achieved >= target
        print("clock %-40s achieved %7.2f MHz, target %7.2f MHz  %s" % (clock, achieved, target,
                                                                       "PASS" if met else "FAIL"))
        if not met:
            problems.add("clock %s misses its target by %.2f MHz" % (clock, target - achieved))


# ===========================================================================
# Hold
# ===========================================================================
def read_routed(path, problems):
    try:
        design = json.load(open(path))
    except (OSError, ValueError) as error:
        problems.add("%s: cannot be read: %s" % (path, error))
        return None
    modules = list(design.get("modules", {}).values())
    if len(modules) != 1 or "cells" not in modules[0]:
        problems.add("%s: not a routed nextpnr design with one top module" % path)
        return None
    return modules[0]["cells"]


def check_clock_tree(cells, problems):
    drivers = {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"].get(port, []):
                    drivers[bit] = (name, cell["type"], port)

    pins = 0
    fabric = []
    for name, cell in cells.items():
        for port in CLOCK_PINS.get(cell["type"], ()):
            bits = cell["connections"].get(port, [])
            if not bits or isinstance(bits[0], str):
                continue
            pins += 1
            source = drivers.get(bits[0])
            if source is None or source[1] != "DCCA":
                fabric.append("%s.%s from %s" % (name, port, "%s.%s (%s)" % source if source else "no driver"))
    for name, cell in cells.items():
        if cell["type"] != "DCCA":
            continue
        source = drivers.get(cell["connections"]["CLKI"][0])
        if source is None or source[1] not in CLOCK_SOURCES:
            fabric.append("global buffer %s fed from %s" % (name, "%s.%s (%s)" % source if source else "no driver"))

    print("hold: %d clock pins, %d not on a global net fed by a clock source" % (pins, len(fabric)))
    for text in fabric[:10]:
        problems.add("clock routed through fabric: " + text)
    if len(fabric) > 10:
        problems.add("%d more clock pins routed through fabric" % (len(fabric) - 10))


def hold_figure(figures, cell_type, port):
    cell = DATABASE_CELL.get(cell_type)
    if cell == "MULT18X18D":
        if port.startswith("SIGNED"):
            pins = [port]
        elif port[:1] in "AB" and port[1:].isdigit():
            pins = [port[0]]
        else:
            pins = [port.rstrip("0123456789") + "0"]
    elif cell is not None:
        pins = [port, port + "0", port + "1"]
    else:
        pins = []
    known = [figures[(cell, pin)] for pin in pins if (cell, pin) in figures]
    return max(known) if known else None


def check_hold_margin(report, cells, figures, skew, problems):
    worst_hold = max(figures.values())
    checked = 0
    fallback = 0
    short = []
    worst = None
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            if endpoint["event"] == "<async>" or endpoint["event"] != net["event"]:
                continue
            cell = cells.get(endpoint["cell"])
            if cell is None:
                problems.add("endpoint %s of the report is not in the routed design" % endpoint["cell"])
                continue
            hold = hold_figure(figures, cell["type"], endpoint["port"])
            if hold is None:
                hold = worst_hold
                fallback += 1
            margin = endpoint["delay"][0] - hold
            checked += 1
            entry = (margin, endpoint["cell"], endpoint["port"], endpoint["delay"][0], hold)
            if worst is None or margin < worst[0]:
                worst = entry
            if margin < skew:
                short.append(entry)
    if worst is None:
        problems.add("no same-clock register endpoint in the report, so the hold margin is not bounded")
        return
    print("hold: %d same-clock endpoints (%d by the worst hold of the database, %.3f ns), worst margin %.3f ns "
          "at %s.%s (arrival %.3f ns, hold %.3f ns), assumed clock skew %.3f ns"
          % (checked, fallback, worst_hold, worst[0], worst[1], worst[2], worst[3], worst[4], skew))
    for margin, cell, port, arrival, hold in sorted(short)[:10]:
        problems.add("hold margin %.3f ns at %s.%s is below the assumed clock skew" % (margin, cell, port))
    if len(short) > 10:
        problems.add("%d more endpoints below the assumed clock skew" % (len(short) - 10))


# ===========================================================================
# Main
# ===========================================================================
def main():
    parser = argparse.ArgumentParser(description="Check one nextpnr run for setup, hold and clock problems")
    parser.add_argument("report", help="report.json written with --report and --detailed-timing-report")
    parser.add_argument("log", help="nextpnr log of the same run")
    parser.add_argument("routed", help="routed design written with --write")
    parser.add_argument("--lpf", default="constraints/prach_top.lpf")
    parser.add_argument("--grade", type=int, default=8)
    parser.add_argument("--skew", type=float, default=0.30,
                        help="assumed skew of the global clock network in ns")
    parser.add_argument("--trellis", default=None, help="Trellis share folder, found from ecppack by default")
    args = parser.parse_args()

    problems = Problems()
    lpf = read_lpf(args.lpf, problems)
    log = read_log(args.log, problems)
    report = read_report(args.report, problems)
    if report is not None:
        check_clocks(report, log, lpf, problems)

    if log["finished"]:
        print("hold: nextpnr reports %d hold violations" % log["hold"])
    if log["hold"]:
        problems.add("nextpnr reports %d hold violations" % log["hold"])
    cells = read_routed(args.routed, problems)
    figures = read_hold_figures(args.grade, args.trellis, problems)
    if cells is not None:
        check_clock_tree(cells, problems)
    if report is not None and cells is not None and figures is not None:
        check_hold_margin(report, cells, figures, args.skew, problems)

    if problems:
        print("timing check failed: %d problems" % len(problems))
        sys.exit(1)
    print("timing check passed")


if __name__ == "__main__":
    main()
