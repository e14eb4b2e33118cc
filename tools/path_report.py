#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# path_report.py : worst setup endpoints per clock of one nextpnr run
# ---------------------------------------------------------------------------
import argparse
import collections
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile

from check_timing import FMAX_LINE, trellis_cells

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEVICES = {"lfe5u_85f": "--85k"}
CRITICAL_HEADER = re.compile(r"^Info: Critical path report for clock '(.+)' \((\w+) -> (\w+)\):$")
CRITICAL_TOTAL = re.compile(r"^Info:\s+setup\s+([0-9.]+)\s+([0-9.]+) Source ")
TOLERANCE = 0.02

# nextpnr takes fixed IOLOGIC figures instead of the database ones (ps)
IOLOGIC_CLOCK_TO_OUT = 500
IOLOGIC_SETUP = 100

# Runs inside nextpnr on the loaded routed design and writes the routed
# delay of every net sink, the figure its timing analysis uses.
DUMP_SCRIPT = """
out = open(OUTPUT, "w")
out.write(HEADER + "\\n")
for name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    out.write("D\\t%s\\t%s\\t%s\\n" % (name, net.driver.cell.name, net.driver.port))
    for user in net.users:
        out.write("U\\t%s\\t%s\\t%s\\t%d\\n" % (name, user.cell.name, user.port, ctx.getNetinfoRouteDelay(net, user)))
out.write("END\\n")
out.close()
"""


class Failure(Exception):
    pass


class Collector(list):
    def add(self, text):
        self.append(text)


def fail(text):
    raise Failure(text)


# nextpnr writes numbers as binary strings and marks text with a trailing space
def param_int(value, default=0):
    if value is None:
        return default
    try:
        return int(value.strip()) if value.endswith(" ") else int(value, 2)
    except ValueError:
        fail("parameter value %r is not a number" % value)


def param_str(value, default):
    return default if value is None else value.strip()


# ===========================================================================
# Inputs
# ===========================================================================
def read_json(path, what):
    if not os.path.isfile(path):
        fail("%s: missing (%s)" % (path, what))
    try:
        with open(path) as handle:
            return json.load(handle)
    except ValueError as error:
        fail("%s: cannot be parsed: %s" % (path, error))


def read_report(path):
    report = read_json(path, "nextpnr --report")
    for section in ("fmax", "critical_paths", "detailed_net_timings"):
        if section not in report:
            fail("%s: no '%s' section (nextpnr needs --report and --detailed-timing-report)" % (path, section))
    return report


def read_log(path):
    if not os.path.isfile(path):
        fail("%s: missing (nextpnr --log)" % path)
    fmax = {}
    critical = {}
    clock = None
    finished = False
    for number, line in enumerate(open(path, errors="replace"), 1):
        line = line.rstrip("\n")
        if line.startswith("Info: Program finished normally."):
            finished = True
        if "Max frequency for clock" in line:
            match = FMAX_LINE.match(line)
            if not match:
                fail("%s:%d: line not understood: %s" % (path, number, line))
            fmax[match.group(2)] = (float(match.group(3)), float(match.group(5)))
        if line.startswith("Info: Critical path report for clock"):
            match = CRITICAL_HEADER.match(line)
            if not match:
                fail("%s:%d: line not understood: %s" % (path, number, line))
            clock = match.group(1)
            edges = (match.group(2), match.group(3))
        elif line.startswith("Info: Critical path report"):
            clock = None
        elif clock and re.match(r"^Info:\s+setup\s", line):
            match = CRITICAL_TOTAL.match(line)
            if not match:
                fail("%s:%d: line not understood: %s" % (path, number, line))
            critical[clock] = (edges, float(match.group(2)))
            clock = None
    if not finished:
        fail("%s: no 'Program finished normally' line, the run crashed or was stopped" % path)
    if not fmax:
        fail("%s: no 'Max frequency' lines" % path)
    return fmax, critical


def read_design(path):
    return design_cells(read_json(path, "nextpnr --write"), path)


def design_cells(design, path):
    modules = list(design.get("modules", {}).values())
    if len(modules) != 1 or "cells" not in modules[0]:
        fail("%s: not a routed nextpnr design with one top module" % path)
    settings = modules[0].get("settings", {})
    for key in ("arch.type", "arch.package", "arch.speed"):
        if key not in settings:
            fail("%s: no '%s' setting" % (path, key))
    cells = {}
    for name, cell in modules[0]["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            fail("%s: cell %s is not placed" % (path, name))
        match = re.match(r"^X(\d+)/Y(\d+)/(.+)$", bel)
        if not match:
            fail("%s: BEL name %r of %s not understood" % (path, bel, name))
        cells[name] = {
            "type": cell["type"],
            "parameters": cell.get("parameters", {}),
            "directions": cell.get("port_directions", {}),
            "location": (int(match.group(1)), int(match.group(2))),
            "site": match.group(3),
            "nets": {},
        }
    return cells, settings


# ===========================================================================
# Routed delays
# ===========================================================================
def route_delays(routed, settings, work):
    device = DEVICES.get(settings["arch.type"].strip())
    if device is None:
        fail("device %s is not supported" % settings["arch.type"])
    status = os.stat(routed)
    header = "# %s %d %d" % (os.path.abspath(routed), status.st_size, int(status.st_mtime))
    key = hashlib.sha1(os.path.abspath(routed).encode()).hexdigest()[:12]
    os.makedirs(work, exist_ok=True)
    path = os.path.join(work, "route_delays_%s.tsv" % key)
    if os.path.isfile(path):
        with open(path) as handle:
            if handle.readline().rstrip("\n") == header:
                return path

    with tempfile.NamedTemporaryFile("w", suffix=".py", dir=work, delete=False) as script:
        script.write("OUTPUT = %r\nHEADER = %r\n%s" % (path + ".part", header, DUMP_SCRIPT))
    command = ["nextpnr-ecp5", device, "--package", settings["arch.package"].strip(),
               "--speed", settings["arch.speed"].strip(), "--json", routed, "--run", script.name]
    print("route delays: %s" % " ".join(command), file=sys.stderr)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        fail("cannot run nextpnr-ecp5: %s" % error)
    finally:
        os.remove(script.name)
    if result.returncode != 0 or not os.path.isfile(path + ".part"):
        fail("nextpnr-ecp5 could not load %s to read its route delays:\n%s" % (routed, result.stdout[-3000:]))
    os.replace(path + ".part", path)
    return path


def read_delays(path, cells):
    drivers = {}
    users = collections.defaultdict(list)
    complete = False
    with open(path) as handle:
        handle.readline()
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "D" and len(fields) == 4:
                drivers[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "U" and len(fields) == 5:
                users[fields[1]].append((fields[2], fields[3], int(fields[4])))
            elif fields == ["END"]:
                complete = True
            else:
                fail("%s:%d: line not understood: %s" % (path, number, line.rstrip()))
    if not complete:
        fail("%s: incomplete, no END line" % path)
    for net, (cell, port) in drivers.items():
        if cell not in cells:
            fail("%s: driver %s of net %s is not in the routed design" % (path, cell, net))
        cells[cell]["nets"][port] = net
        for user, user_port, _ in users[net]:
            if user not in cells:
                fail("%s: sink %s of net %s is not in the routed design" % (path, user, net))
            cells[user]["nets"][user_port] = net
    return drivers, users


# ===========================================================================
# Cell timing
# ===========================================================================
class Database:
    def __init__(self, grade, trellis):
        problems = Collector()
        cells = trellis_cells(grade, trellis, problems)
        if cells is None:
            fail("; ".join(problems))
        self.delays = {}
        self.setups = {}
        for variant, entries in cells.items():
            delays = self.delays.setdefault(variant, {})
            setups = self.setups.setdefault(variant, {})
            for entry in entries:
                if entry["type"] == "IOPath":
                    source = entry["from_pin"][1] if isinstance(entry["from_pin"], list) else entry["from_pin"]
                    # The slower edge is not taken: nextpnr keeps the smaller of the two maxima
                    delays[(source, entry["to_pin"])] = min(entry["rising"][2], entry["falling"][2])
                elif entry["type"] == "SetupHold" and isinstance(entry["pin"], str):
                    setups.setdefault((entry["clock"][1], entry["pin"]), entry["setup"][2])
        self.split_slice()

    def split_slice(self):
        logic = self.delays["SLOGICB"]
        carry = self.delays["SCCU2C"]
        comb = {}
        for pin in "ABCD":
            comb[(pin, "F")] = logic[(pin + "0", "F0")]
            comb[(pin, "OFX")] = logic[(pin + "0", "OFX0")]
        comb[("M", "OFX")] = logic[("M0", "OFX0")]
        comb[("F1", "OFX")] = logic[("A1", "OFX0")] - logic[("A1", "F1")]
        comb[("FXA", "OFX")] = logic[("FXA", "OFX1")]
        comb[("FXB", "OFX")] = logic[("FXB", "OFX1")]
        first = {}
        second = {}
        for pin in "ABCD":
            first[(pin, "F")] = carry[(pin + "0", "F0")]
            first[(pin, "FCO")] = carry[(pin + "0", "FCO")]
            second[(pin, "F")] = carry[(pin + "1", "F1")]
            second[(pin, "FCO")] = carry[(pin + "1", "FCO")]
        first[("FCI", "F")] = carry[("FCI", "F0")]
        first[("FCI", "FCO")] = carry[("FCI", "FCO")]
        second[("FCI", "F")] = carry[("FCI", "F1")] - carry[("FCI", "FCO")]
        second[("FCI", "FCO")] = 0
        self.delays["TRELLIS_COMB"] = comb
        self.delays["TRELLIS_COMB_CARRY0"] = first
        self.delays["TRELLIS_COMB_CARRY1"] = second

    def delay(self, variant, source, sink):
        return self.delays[variant].get((source, sink))

    def setup(self, variant, clock, pin, where):
        value = self.setups[variant].get((clock, pin))
        if value is None:
            fail("no setup figure for %s.%s against %s in the Trellis cell %s" % (where, pin, clock, variant))
        return value


def edge(parameters, key):
    return "negedge" if param_str(parameters.get(key), "CLK") == "INV" else "posedge"


def comb_arcs(cell, database, arcs):
    variant = "TRELLIS_COMB"
    if param_str(cell["parameters"].get("MODE"), "LOGIC") == "CCU2":
        variant = "TRELLIS_COMB_CARRY%s" % cell["site"][-1]
    for source in ("A", "B", "C", "D", "M", "F1", "FXA", "FXB", "FCI"):
        for sink in ("F", "FCO", "OFX"):
            value = database.delay(variant, source, sink)
            if value is not None:
                arcs.append((source, sink, value))


# Timing class of every connected port of a cell, and its arcs:
#   ports:  port -> ("clock",) | ("comb",) | ("ignore",)
#           | ("setup", clock port, edge, ps) | ("launch", clock port, edge, ps)
#   arcs:   (input port, output port, ps)
def cell_timing(name, cell, database):
    kind = cell["type"]
    nets = cell["nets"]
    directions = cell["directions"]
    parameters = cell["parameters"]
    ports = {}
    arcs = []

    def unknown(port):
        fail("port %s of %s (%s) has no timing rule" % (port, name, kind))

    if kind == "TRELLIS_COMB":
        ram_edge = edge(parameters, "WCKMUX")
        for port in nets:
            if port == "WCK":
                ports[port] = ("clock",)
            elif port in ("A", "B", "C", "D", "FCI", "FXA", "FXB", "F1", "M", "FCO", "OFX"):
                ports[port] = ("comb",)
            elif port == "F":
                constant = not any(pin in nets for pin in ("A", "B", "C", "D", "FCI"))
                ports[port] = ("ignore",) if constant else ("comb",)
            elif port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
                pin = "WD0" if port == "WD" else port
                ports[port] = ("setup", "WCK", ram_edge, database.setup("SDPRAME", "WCK", pin, name))
            elif port in ("DI0", "DI1"):
                ports[port] = ("ignore",)
            else:
                unknown(port)
        comb_arcs(cell, database, arcs)
    elif kind == "TRELLIS_FF":
        clock_edge = edge(parameters, "CLKMUX")
        for port in nets:
            if port == "CLK":
                ports[port] = ("clock",)
            elif port in ("DI", "M", "CE", "LSR"):
                pin = {"DI": "DI0", "M": "M0"}.get(port, port)
                ports[port] = ("setup", "CLK", clock_edge, database.setup("SLOGICB", "CLK", pin, name))
            elif port == "Q":
                ports[port] = ("launch", "CLK", clock_edge, database.delay("SLOGICB", "CLK", "Q0"))
            else:
                unknown(port)
    elif kind == "TRELLIS_RAMW":
        for source, sink in database.delays["SRAMWB"]:
            arcs.append((source, sink, database.delay("SRAMWB", source, sink)))
        known = {pin for arc in arcs for pin in arc[:2]}
        for port in nets:
            if port not in known:
                unknown(port)
            ports[port] = ("comb",)
    elif kind == "DP16KD":
        dp16kd_timing(name, cell, database, ports)
    elif kind == "MULT18X18D":
        mult_timing(name, cell, database, ports, arcs)
    elif kind in ("IOLOGIC", "SIOLOGIC"):
        for port in nets:
            if port in ("CLK", "ECLK"):
                ports[port] = ("clock",)
            elif port in ("IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW", "DQSW270"):
                ports[port] = ("ignore",)
            elif directions.get(port) == "output":
                ports[port] = ("launch", "CLK", "posedge", IOLOGIC_CLOCK_TO_OUT)
            else:
                ports[port] = ("setup", "CLK", "posedge", IOLOGIC_SETUP)
    elif kind in ("DCCA", "DCSC"):
        for port in nets:
            ports[port] = ("comb",)
        for source in ("CLKI", "CLK0", "CLK1"):
            for sink in ("CLKO", "DCSOUT"):
                if source in nets and sink in nets:
                    arcs.append((source, sink, 0))
    elif kind == "TRELLIS_IO":
        for port in nets:
            ports[port] = ("start",) if port == "O" else ("ignore",)
    elif kind in ("EHXPLLL", "OSCG", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF",
                  "USRMCLK", "DTR", "SEDGA", "GSR", "JTAGG"):
        # Clock and configuration cells start or end no path timed against a clock
        for port in nets:
            ports[port] = ("ignore",)
    else:
        fail("cell %s has type %s, which has no timing rule" % (name, kind))

    for port in ports:
        entry = ports[port]
        if entry[0] in ("setup", "launch") and entry[1] not in nets:
            ports[port] = ("ignore",)
        elif entry[0] == "launch" and entry[3] is None:
            fail("no clock-to-output figure for %s.%s" % (name, port))
    arcs = [arc for arc in arcs if arc[0] in nets and arc[1] in nets and ports.get(arc[1]) == ("comb",)]
    return ports, arcs


def dp16kd_timing(name, cell, database, ports):
    parameters = cell["parameters"]
    variant = "DP16KD:REGMODE_A=%s,REGMODE_B=%s" % (param_str(parameters.get("REGMODE_A"), "NOREG"),
                                                     param_str(parameters.get("REGMODE_B"), "NOREG"))
    if variant not in database.delays:
        fail("%s: no Trellis cell %s" % (name, variant))
    pseudo_dual = param_int(parameters.get("DATA_WIDTH_A")) == 36
    read_side = {"OCEB", "CEB"} | {"ADB%d" % bit for bit in range(5, 14)}
    for port, direction in cell["directions"].items():
        if port not in cell["nets"]:
            continue
        if port in ("CLKA", "CLKB"):
            ports[port] = ("clock",)
            continue
        half = "CLK" + port.rstrip("0123456789")[-1:]
        if half not in ("CLKA", "CLKB"):
            fail("port %s of %s (DP16KD) has no timing rule" % (port, name))
        clock = half
        # In pseudo dual-port mode reads belong to CLKB and writes to CLKA
        if pseudo_dual:
            clock = "CLKB" if direction == "output" or port in read_side else "CLKA"
        clock_edge = edge(parameters, clock + "MUX")
        if direction == "output":
            ports[port] = ("launch", clock, clock_edge, database.delay(variant, half, port))
        else:
            ports[port] = ("setup", clock, clock_edge, database.setup(variant, half, port, name))


def mult_timing(name, cell, database, ports, arcs):
    parameters = cell["parameters"]
    inputs = [param_str(parameters.get(key), "NONE") != "NONE" for key in ("REG_INPUTA_CLK", "REG_INPUTB_CLK")]
    output = param_str(parameters.get("REG_OUTPUT_CLK"), "NONE") != "NONE"
    if all(inputs):
        variant = "MULT18X18D:REGS=ALL" if output else "MULT18X18D:REGS=INPUT"
    else:
        variant = "MULT18X18D:REGS=OUTPUT" if output else "MULT18X18D:REGS=NONE"
    clocked = variant != "MULT18X18D:REGS=NONE"
    for port, direction in cell["directions"].items():
        if port not in cell["nets"]:
            continue
        group = None
        if port in ("CLK0", "CLK1", "CLK2", "CLK3"):
            ports[port] = ("clock",)
            continue
        if port[:2] in ("CE", "RS") or port.startswith("SIGNED"):
            group = port if port.startswith("SIGNED") else port.rstrip("0123") + "0"
        elif port[0] in "ABP" and port[1:].isdigit():
            group = port[0]
        if group is None:
            ports[port] = ("ignore",)
        elif not clocked:
            ports[port] = ("comb",)
        elif direction == "output":
            ports[port] = ("launch", "CLK0", "posedge", database.delay(variant, "CLK0", group))
        else:
            ports[port] = ("setup", "CLK0", "posedge", database.setup(variant, "CLK0", group, name))
    if not clocked:
        for source in cell["nets"]:
            for sink in cell["nets"]:
                if source[0] in "AB" and source[1:].isdigit() and sink[0] == "P" and sink[1:].isdigit():
                    arcs.append((source, sink, database.delay(variant, source[0], "P")))


# ===========================================================================
# Analysis
# ===========================================================================
class Timing:
    def __init__(self, cells, drivers, users, database):
        self.cells = cells
        self.classes = {}
        self.fanout = collections.defaultdict(list)
        self.net_of = {}
        for name, cell in cells.items():
            ports, arcs = cell_timing(name, cell, database)
            for port, entry in ports.items():
                self.classes[(name, port)] = entry
            for source, sink, delay in arcs:
                self.fanout[(name, source)].append(((name, sink), delay, None))
        for net, driver in drivers.items():
            if self.classes.get(driver, ("ignore",))[0] not in ("launch", "comb", "start"):
                continue
            for cell, port, delay in users[net]:
                if self.classes.get((cell, port), ("ignore",))[0] in ("comb", "setup"):
                    self.fanout[driver].append(((cell, port), delay, net))

    def domain(self, node):
        entry = self.classes[node]
        if entry[0] == "start":
            return ("<async>", "")
        return (self.cells[node[0]]["nets"][entry[1]], entry[2])

    # seeds: node -> {domain: ps}, launches that nextpnr does not time
    def propagate(self, seeds=None):
        indegree = collections.Counter()
        for edges in self.fanout.values():
            for target, _, _ in edges:
                indegree[target] += 1
        self.arrival = collections.defaultdict(dict)
        ready = []
        for node, entry in self.classes.items():
            if entry[0] == "launch":
                self.arrival[node][self.domain(node)] = (entry[3], None)
            elif entry[0] == "start":
                self.arrival[node][self.domain(node)] = (0, None)
            if indegree[node] == 0:
                ready.append(node)
        for node, domains in (seeds or {}).items():
            for domain, time in domains.items():
                self.arrival[node][domain] = (time, None)
        done = 0
        while ready:
            node = ready.pop()
            done += 1
            times = self.arrival.get(node)
            for target, delay, _ in self.fanout.get(node, ()):
                if times:
                    slot = self.arrival[target]
                    for domain, (time, _) in times.items():
                        if domain not in slot or slot[domain][0] < time + delay:
                            slot[domain] = (time + delay, node)
                indegree[target] -= 1
                if indegree[target] == 0:
                    ready.append(target)
        looped = [node for node, count in indegree.items() if count > 0]
        if looped:
            fail("combinational loop through %d ports, for example %s.%s" % (len(looped), *looped[0]))

    def endpoints(self, periods):
        results = collections.defaultdict(list)
        skipped = collections.Counter()
        for node, entry in self.classes.items():
            if entry[0] != "setup" or node not in self.arrival:
                continue
            clock, capture_edge = self.domain(node)
            for (launch, launch_edge), (time, _) in self.arrival[node].items():
                if launch != clock:
                    skipped[launch if launch == "<async>" else "other clocks"] += 1
                    continue
                if clock not in periods:
                    fail("clock %s has endpoints but no Fmax in report.json" % clock)
                factor = 1.0 if launch_edge == capture_edge else 0.5
                required = periods[clock] * factor - entry[3]
                results[clock].append({"node": node, "arrival": time, "setup": entry[3],
                                       "slack": required - time, "factor": factor,
                                       "domain": (launch, launch_edge), "edges": (launch_edge, capture_edge)})
        for entries in results.values():
            entries.sort(key=lambda item: (item["slack"], item["node"]))
        return results, skipped

    # Steps back from an endpoint: (kind, source node, sink node, delay, net)
    def trace(self, node, domain):
        steps = []
        while True:
            time, previous = self.arrival[node][domain]
            if previous is None:
                steps.append(("clk-to-q", node, node, time, None))
                break
            for target, delay, net in self.fanout[previous]:
                if target == node:
                    steps.append(("routing" if net else "logic", previous, node, delay, net))
                    break
            node = previous
        steps.reverse()
        return steps


# ===========================================================================
# Checks against nextpnr
# ===========================================================================
# Latest arrival of every endpoint in the report (ns)
def report_arrivals(report):
    theirs = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            key = (endpoint["cell"], endpoint["port"])
            theirs[key] = max(theirs.get(key, -1.0), endpoint["delay"][1])
    return theirs


def check_endpoints(report, timing, problems):
    theirs = report_arrivals(report)
    compared = 0
    differ = []
    for node, entry in timing.classes.items():
        if entry[0] != "setup" or node not in timing.arrival:
            continue
        ours = max(time for time, _ in timing.arrival[node].values()) / 1000.0
        if node not in theirs:
            differ.append((node, ours, None))
            continue
        compared += 1
        if abs(ours - theirs[node]) > 0.0015:
            differ.append((node, ours, theirs[node]))
    print("self-check: %d endpoint arrivals compared with detailed_net_timings, %d differ by more than 1.5 ps"
          % (compared, len(differ)))
    for node, ours, other in differ[:10]:
        problems.append("arrival at %s.%s: %.3f ns here, %s in report.json"
                        % (node[0], node[1], ours, "none" if other is None else "%.3f ns" % other))
    if len(differ) > 10:
        problems.append("%d more endpoint arrivals differ" % (len(differ) - 10))


def report_critical(report):
    totals = {}
    for path in report["critical_paths"]:
        launch, capture = path["from"], path["to"]
        if launch == "<async>" or capture == "<async>" or launch.split(" ", 1)[1] != capture.split(" ", 1)[1]:
            continue
        clock = launch.split(" ", 1)[1]
        totals[clock] = ((launch.split(" ")[0], capture.split(" ")[0]), sum(step["delay"] for step in path["path"]))
    return totals


def check_clock(clock, entries, fmax, critical, totals, problems):
    worst = max((item["arrival"] + item["setup"]) / item["factor"] for item in entries) / 1000.0
    lines = []
    if clock not in fmax:
        problems.append("clock %s: no 'Max frequency' line in nextpnr.log" % clock)
    else:
        theirs = 1000.0 / fmax[clock][0]
        lines.append("log Fmax %.2f MHz (%.3f ns)" % (fmax[clock][0], theirs))
        if abs(worst - theirs) > TOLERANCE * theirs:
            problems.append("clock %s: worst path %.3f ns here, %.3f ns from the log Fmax" % (clock, worst, theirs))
    for source, table in (("log", critical), ("report.json", totals)):
        if clock not in table:
            problems.append("clock %s: no critical path in %s" % (clock, source))
            continue
        edges, total = table[clock]
        same = [item["arrival"] + item["setup"] for item in entries if item["edges"] == edges]
        ours = max(same) / 1000.0 if same else 0.0
        lines.append("%s critical path %.3f ns" % (source, total))
        if abs(ours - total) > TOLERANCE * total:
            problems.append("clock %s: worst %s -> %s path %.3f ns here, %.3f ns in the %s critical path"
                            % (clock, edges[0], edges[1], ours, total, source))
    return worst, lines


# ===========================================================================
# Output
# ===========================================================================
def short(node):
    return "%s.%s" % node


def summarize(timing, item):
    steps = timing.trace(item["node"], item["domain"])
    levels = sum(1 for step in steps if step[0] == "logic")
    routes = [step for step in steps if step[0] == "routing"]
    largest = max(routes, key=lambda step: step[3]) if routes else None
    return steps, levels, largest


def location(timing, node):
    return "(%d,%d)" % timing.cells[node[0]]["location"]


def hierarchy(name, depth):
    parts = name.split(".")[:-1]
    return ".".join(parts[:depth]) if parts else "(top)"


def print_clock(clock, entries, timing, period, worst, lines, count, depth):
    failing = [item for item in entries if item["slack"] < 0]
    print()
    print("=" * 78)
    print("clock %s" % clock)
    print("=" * 78)
    print("target            %8.2f MHz (%.3f ns)" % (1e6 / period, period / 1000.0))
    print("this analysis     %8.2f MHz (%.3f ns)" % (1000.0 / worst, worst))
    for line in lines:
        print("nextpnr           %s" % line)
    print("worst slack       %8.3f ns" % (entries[0]["slack"] / 1000.0))
    print("endpoints         %8d, %d failing" % (len(entries), len(failing)))
    print()
    print("%4s %8s %8s %6s  %s" % ("rank", "slack", "arrival", "levels", "start -> end"))
    for rank, item in enumerate(entries[:count], 1):
        steps, levels, largest = summarize(timing, item)
        print("%4d %8.3f %8.3f %6d  %s -> %s" % (rank, item["slack"] / 1000.0, item["arrival"] / 1000.0, levels,
                                                short(steps[0][1]), short(item["node"])))
        if largest:
            print("%29s largest net %.3f ns %s %s -> %s" % ("", largest[3] / 1000.0, largest[4],
                                                         location(timing, largest[1]), location(timing, largest[2])))
    if failing:
        groups = collections.defaultdict(list)
        for item in failing:
            groups[hierarchy(item["node"][0], depth)].append(item["slack"])
        print()
        print("failing endpoints by hierarchy (first %d name parts)" % depth)
        print("%8s %8s  %s" % ("count", "worst", "prefix"))
        for prefix, slacks in sorted(groups.items(), key=lambda group: (-len(group[1]), min(group[1]))):
            print("%8d %8.3f  %s" % (len(slacks), min(slacks) / 1000.0, prefix))


def print_path(timing, item):
    steps = timing.trace(item["node"], item["domain"])
    print()
    print("path to %s (%s %s -> %s %s), slack %.3f ns" % (short(item["node"]), item["edges"][0], item["domain"][0],
                                                         item["edges"][1], item["domain"][0],
                                                         item["slack"] / 1000.0))
    print("%10s %7s %7s  %s" % ("type", "curr", "total", "name"))
    total = 0
    for kind, source, sink, delay, net in steps:
        total = delay if kind == "clk-to-q" else total + delay
        if kind == "routing":
            print("%10s %7.3f %7.3f  net %s %s -> %s" % (kind, delay / 1000.0, total / 1000.0, net,
                                                      location(timing, source), location(timing, sink)))
            print("%27s sink %s" % ("", short(sink)))
        else:
            print("%10s %7.3f %7.3f  source %s" % (kind, delay / 1000.0, total / 1000.0, short(sink)))
    total += item["setup"]
    print("%10s %7.3f %7.3f  %s" % ("setup", item["setup"] / 1000.0, total / 1000.0, short(item["node"])))


def find_endpoint(results, name):
    matches = [item for entries in results.values() for item in entries
               if short(item["node"]) == name or item["node"][0] == name]
    if not matches:
        fail("no timed endpoint named %s" % name)
    return min(matches, key=lambda item: item["slack"])


# ===========================================================================
# Main
# ===========================================================================
def main():
    parser = argparse.ArgumentParser(description="List the worst setup endpoints of each clock of a nextpnr run")
    parser.add_argument("run", help="folder with routed.json, report.json and nextpnr.log")
    parser.add_argument("--count", type=int, default=40, help="endpoints listed per clock")
    parser.add_argument("--depth", type=int, default=4, help="name parts in the hierarchy grouping")
    parser.add_argument("--path", help="print the full path to this endpoint (cell or cell.port)")
    parser.add_argument("--trellis", default=None, help="Trellis share folder, found from ecppack by default")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "path_report"), help="folder for the route delays read from nextpnr")
    args = parser.parse_args()

    routed = os.path.join(args.run, "routed.json")
    try:
        report = read_report(os.path.join(args.run, "report.json"))
        fmax, critical = read_log(os.path.join(args.run, "nextpnr.log"))
        cells, settings = read_design(routed)
        if not settings["arch.speed"].strip().isdigit():
            fail("%s: speed grade setting %r not understood" % (routed, settings["arch.speed"]))
        database = Database(int(settings["arch.speed"]), args.trellis)
        delays = route_delays(routed, settings, args.work)
        drivers, users = read_delays(delays, cells)
        timing = Timing(cells, drivers, users, database)
        timing.propagate()
        periods = {clock: round(1e6 / entry["constraint"]) for clock, entry in report["fmax"].items()}
        results, skipped = timing.endpoints(periods)
        if not results:
            fail("no same-clock endpoint found")
        problems = []
        check_endpoints(report, timing, problems)
        totals = report_critical(report)
        for clock in sorted(set(fmax) - set(results)):
            problems.append("clock %s has a 'Max frequency' line but no same-clock endpoint here" % clock)
        for clock in sorted(results):
            worst, lines = check_clock(clock, results[clock], fmax, critical, totals, problems)
            print_clock(clock, results[clock], timing, periods[clock], worst, lines, args.count, args.depth)
        print()
        print("not analysed: %s" % ", ".join("%d endpoint arrivals from %s" % (count, source)
                                             for source, count in sorted(skipped.items())) or "nothing")
        if args.path:
            print_path(timing, find_endpoint(results, args.path))
    except Failure as error:
        print("FAIL: %s" % error)
        sys.exit(1)

    print()
    for text in problems:
        print("FAIL: %s" % text)
    if problems:
        print("path report self-check failed: %d problems" % len(problems))
        sys.exit(1)
    print("path report self-check passed")


if __name__ == "__main__":
    main()
