#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_cases.py : path_report.py on a good and on broken nextpnr runs
# ---------------------------------------------------------------------------
import json
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tools"))

from case_table import run_table, write_trellis  # noqa: E402
from check_timing import trellis_cells  # noqa: E402
from path_report import Collector  # noqa: E402

WORK = os.path.join(ROOT, "build", "path_cases")
OUTPUTS = ("routed.json", "report.json", "nextpnr.log")


def place(folder):
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(WORK, "design.json")
    with open(os.path.join(WORK, "constraints.lpf"), "w") as lpf:
        lpf.write('FREQUENCY PORT "clk" 100 MHz;\n')
    commands = [
        ["yosys", "-q", "-p", "read_verilog %s; synth_ecp5 -top paths_probe -json %s"
         % (os.path.join(HERE, "design.v"), netlist)],
        ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--seed", "1",
         "--json", netlist, "--lpf", os.path.join(WORK, "constraints.lpf"), "--lpf-allow-unconstrained",
         "--write", os.path.join(folder, "routed.json"), "--report", os.path.join(folder, "report.json"),
         "--detailed-timing-report", "--log", os.path.join(folder, "nextpnr.log")],
    ]
    with open(os.path.join(WORK, "tools.log"), "w") as log:
        for command in commands:
            try:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
            except OSError as error:
                sys.exit("run_cases: cannot run %s: %s" % (command[0], error))
            if status:
                sys.exit("run_cases: %s failed, see %s" % (command[0], log.name))


def copy_run(name, edit_report=None, edit_log=None, drop=None):
    folder = os.path.join(WORK, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(WORK, "good"), folder)
    if edit_report:
        path = os.path.join(folder, "report.json")
        report = json.load(open(path))
        edit_report(report)
        json.dump(report, open(path, "w"))
    if edit_log:
        path = os.path.join(folder, "nextpnr.log")
        lines = open(path).read().splitlines(True)
        open(path, "w").write("".join(edit_log(lines)))
    if drop:
        os.remove(os.path.join(folder, drop))
    return folder


def drop_detail(report):
    del report["detailed_net_timings"]


def stretch_critical(report):
    for path in report["critical_paths"]:
        for step in path["path"]:
            step["delay"] *= 1.05


# A database with a slower flop clock-to-output, as a wrong cell figure
def slow_database():
    problems = Collector()
    cells = trellis_cells(8, None, problems)
    if cells is None:
        sys.exit("run_cases: %s" % "; ".join(problems))
    for entry in cells["SLOGICB"]:
        if entry["type"] == "IOPath" and entry["from_pin"] == "CLK":
            entry["rising"] = [value + 100 for value in entry["rising"]]
            entry["falling"] = [value + 100 for value in entry["falling"]]
    return write_trellis(cells, os.path.join(WORK, "slow_trellis"), 8)


def main():
    shutil.rmtree(WORK, ignore_errors=True)
    os.makedirs(WORK)
    place(os.path.join(WORK, "good"))
    for output in OUTPUTS:
        if not os.path.isfile(os.path.join(WORK, "good", output)):
            sys.exit("run_cases: nextpnr wrote no %s" % output)
    slow = slow_database()

    # name, run folder, extra options, expected exit status, expected line
    cases = [
        ("good", os.path.join(WORK, "good"), [], 0, "path report self-check passed"),
        ("no_detail", copy_run("no_detail", edit_report=drop_detail), [], 1,
         "no 'detailed_net_timings' section"),
        ("stretched", copy_run("stretched", edit_report=stretch_critical), [], 1,
         "in the report.json critical path"),
        ("truncated", copy_run("truncated", edit_log=lambda lines: lines[:len(lines) // 2]), [], 1,
         "no 'Program finished normally' line"),
        ("no_routed", copy_run("no_routed", drop="routed.json"), [], 1, "routed.json: missing"),
        ("slow_flop", os.path.join(WORK, "good"), ["--trellis", slow], 1, "FAIL: arrival at"),
    ]
    command = [sys.executable, os.path.join(ROOT, "tools", "path_report.py")]
    passed, failed = run_table([(name, command + [folder, "--work", os.path.join(WORK, "delays")] + options,
                                 want, expected) for name, folder, options, want, expected in cases], ROOT, WORK)
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
