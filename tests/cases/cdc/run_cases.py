#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_cases.py : check_cdc_delays.py on a routed probe and edited copies
# ---------------------------------------------------------------------------
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tools"))

from case_table import run_command, run_table, write_trellis  # noqa: E402
from check_timing import trellis_cells  # noqa: E402
from path_report import Collector  # noqa: E402

WORK = os.path.join(ROOT, "build", "cdc_cases_core" if "core_paths" in sys.argv[1:] else "cdc_cases")
LIBRARY = ("cdc_fifo.v", "cdc_handshake.v", "cdc_gray.v", "cdc_sync.v", "cdc_reset_sync.v")
BOUND = 5.0


def run(command, log):
    try:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        sys.exit("run_cases: cannot run %s: %s" % (command[0], error))
    if status:
        sys.exit("run_cases: %s failed, see %s" % (command[0], log.name))


def place(folder):
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(WORK, "probe.json")
    lpf = os.path.join(WORK, "probe.lpf")
    with open(lpf, "w") as handle:
        handle.write('FREQUENCY PORT "core_clk" 200 MHz;\nFREQUENCY PORT "osc_50m" 200 MHz;\n')
    sources = [os.path.join(HERE, "probe.v")] + [os.path.join(ROOT, "rtl", "cdc", name) for name in LIBRARY]
    with open(os.path.join(WORK, "tools.log"), "w") as log:
        run(["yosys", "-q", "-p", "read_verilog %s; synth_ecp5 -top cdc_probe -json %s" % (" ".join(sources), netlist)],
            log)
        run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--seed", "1", "--json", netlist,
             "--lpf", lpf, "--lpf-allow-unconstrained", "--timing-allow-fail",
             "--write", os.path.join(folder, "routed.json"), "--report", os.path.join(folder, "report.json"),
             "--detailed-timing-report", "--log", os.path.join(folder, "nextpnr.log")], log)


def check(folder, extra):
    return [sys.executable, os.path.join(ROOT, "tools", "check_cdc_delays.py"),
            os.path.join(folder, "report.json"), os.path.join(folder, "routed.json"), "--grade", "8",
            "--spec", os.path.join(HERE, "spec.rst"), "--work", os.path.join(WORK, "delays")] + extra


# ===========================================================================
# Edited copies
# ===========================================================================
def copy_run(name):
    folder = os.path.join(WORK, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(WORK, "good"), folder)
    return folder


def delay_table():
    tables = [name for name in os.listdir(os.path.join(WORK, "delays")) if name.endswith(".tsv")]
    if len(tables) != 1:
        sys.exit("run_cases: expected one route delay table in %s, found %d" % (WORK, len(tables)))
    return os.path.join(WORK, "delays", tables[0])


# Lengthen the routes into the matching sinks in both the delay table and
# the report, as a longer route would
def lengthen(folder, sink, extra_ps):
    lines = open(delay_table()).read().splitlines(True)
    changed = set()
    for number, line in enumerate(lines):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "U" and re.match(sink, "%s.%s" % (fields[2], fields[3])):
            fields[4] = str(int(fields[4]) + extra_ps)
            lines[number] = "\t".join(fields) + "\n"
            changed.add((fields[2], fields[3]))
    if not changed:
        sys.exit("run_cases: no route into %s in the delay table" % sink)
    table = os.path.join(folder, "delays.tsv")
    open(table, "w").write("".join(lines))
    path = os.path.join(folder, "report.json")
    report = json.load(open(path))
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            if (endpoint["cell"], endpoint["port"]) in changed:
                endpoint["delay"] = [value + extra_ps / 1000.0 for value in endpoint["delay"]]
    json.dump(report, open(path, "w"))
    return table


def drop_routes(folder, sink):
    lines = open(delay_table()).read().splitlines(True)
    kept = [line for line in lines if not (line.startswith("U\t") and
                                           re.match(sink, "%s.%s" % tuple(line.split("\t")[2:4])))]
    if len(kept) == len(lines):
        sys.exit("run_cases: no route into %s in the delay table" % sink)
    table = os.path.join(folder, "delays.tsv")
    open(table, "w").write("".join(kept))
    return table


def drop_detail(folder):
    path = os.path.join(folder, "report.json")
    report = json.load(open(path))
    del report["detailed_net_timings"]
    json.dump(report, open(path, "w"))


# A database without the write-clock-to-output arcs of distributed RAM
def database_without_ram_output():
    problems = Collector()
    cells = trellis_cells(8, None, problems)
    if cells is None:
        sys.exit("run_cases: %s" % "; ".join(problems))
    cells["SDPRAME"] = [entry for entry in cells["SDPRAME"]
                        if not (entry["type"] == "IOPath" and entry["from_pin"] == "WCK")]
    return write_trellis(cells, os.path.join(WORK, "trellis_no_ram_output"), 8)


# ===========================================================================
# Main
# ===========================================================================
def main():
    shutil.rmtree(WORK, ignore_errors=True)
    os.makedirs(WORK)
    good = os.path.join(WORK, "good")
    place(good)
    first = run_command(check(good, []), ROOT)

    # The core paths into the FIFO read register must exceed the bound, or
    # the good case does not show that they are kept out of the crossing
    reach = re.search(r"^Probe words .*\n.*\n\s+same-clock paths into these endpoints reach ([0-9.]+) ns",
                      first.stdout, re.M)
    long_core = reach is not None and float(reach.group(1)) > BOUND

    long_folder = copy_run("long_pointer")
    long_table = lengthen(long_folder, r"u_count\.u_gray\.sync_meta_q_TRELLIS_FF_Q(_\d+)?\.(M|DI)$", 5000)
    route_folder = copy_run("missing_route")
    route_table = drop_routes(route_folder, r"u_words\.rd_data_q_TRELLIS_FF_Q(_\d+)?\.(M|DI)$")
    detail_folder = copy_run("no_detail")
    drop_detail(detail_folder)
    trellis = database_without_ram_output()

    # name, command or result, expected exit status, expected line
    cases = [
        ("good", first, 0, "crossing check passed"),
        ("long_pointer", check(long_folder, ["--delays", long_table]), 1, "'Probe count' at u_count: "),
        ("missing_route", check(route_folder, ["--delays", route_table]), 1, "no routed delay from u_words.mem"),
        ("no_ram_output", check(good, ["--trellis", trellis]), 1, "no write-clock-to-output figure for u_words.mem"),
        ("no_detail", check(detail_folder, []), 1, "no 'detailed_net_timings' section"),
    ]
    if "core_paths" in sys.argv[1:]:
        if long_core:
            print("PASS core_paths: core paths into the read register reach %s ns against %.1f"
                  % (reach.group(1), BOUND))
        else:
            print("FAIL core_paths: no core path into the FIFO read register above %.1f ns, see good.log"
                  % BOUND)
        print("%d passed, %d failed" % (int(long_core), int(not long_core)))
        sys.exit(0 if long_core else 1)
    passed, failed = run_table(cases, ROOT, WORK)
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
