#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_cdc_delays.py : routed delay of every clock-domain crossing
# ---------------------------------------------------------------------------
import argparse
import collections
import json
import math
import os
import re
import sys
import threading

from check_timing import Problems, trellis_cells
from path_report import (ROOT, Database, Failure, Timing, design_cells, edge, read_delays, report_arrivals,
                         route_delays)

# Clock net of each domain named in the specification
DOMAIN_CLOCKS = {
    "link":   "link_sclk",
    "core":   "core_clk",
    "ctrl":   "osc_50m",
    "eth_rx": "rgmii_rxc",
    "eth_tx": "eth_tx_clk",
    "sram":   "sram_domain_clk",
    "PLLs":   "async",
    "pin":    "async",
}

FIRST_STAGE = re.compile(r"^(.*)\.sync_meta_q_TRELLIS_FF_Q(_\d+)?$")
RESET_STAGE = re.compile(r"^(.*?)\.(?:single|tree(?:\.last\[\d+\]\.stage)?)\.rst_meta_chain_TRELLIS_FF_Q(_\d+)?$")
SPEC_ROW = re.compile(r"^(\S.*?)\s{2,}(\S+)\s+(\S+)\s+(cdc_\w+.*?)\s{2,}(\d+)\s+(none|[0-9.]+ ns)\s*$")

# Input pins sampled in step with a clock that the design itself drives
# out, so they are timed by their interface budget and cross no domain.
# MISO changes after the falling SCK edge that the flash master makes from
# the ctrl clock (doc/interface_timing.rst, Section 7).
SYNCHRONOUS_PINS = {
    "flash_miso$tr_io": "osc_50m",
}

# Register input pins and the clock pin that samples them
REGISTER_INPUTS = {
    "TRELLIS_FF":   (("DI", "M", "CE", "LSR"), "CLK"),
    "TRELLIS_COMB": (("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"), "WCK"),
}


def clock_name(cell_name):
    name = cell_name[len("$gbuf$"):] if cell_name.startswith("$gbuf$") else cell_name
    return name[:-len("$TRELLIS_IO_IN")] if name.endswith("$TRELLIS_IO_IN") else name


# ===========================================================================
# Specification
# ===========================================================================
def read_crossings(path, problems):
    text = open(path).read()
    match = re.search(r"^10\. Clock-Domain Crossings\n=+\n(.*?)^11\. ", text, re.S | re.M)
    if not match:
        problems.add("%s: no Section 10 'Clock-Domain Crossings'" % path)
        return []
    rows = []
    inside = 0
    for line in match.group(1).splitlines():
        if line.startswith("====="):
            inside += 1
            continue
        if inside != 2 or not line.strip():
            continue
        row = SPEC_ROW.match(line)
        if not row:
            problems.add("%s: crossing table row not understood: %s" % (path, line.strip()))
            continue
        signal, source, target, kind, width, bound = row.groups()
        count = re.search(r"\((\d+)\)", signal)
        for domain in (source, target):
            if domain not in DOMAIN_CLOCKS:
                problems.add("%s: domain %s of '%s' has no clock in this tool" % (path, domain, signal))
        rows.append({"signal": signal, "from": source, "to": target, "kind": kind.split(",")[0],
                     "detail": kind, "width": int(width), "count": int(count.group(1)) if count else 1,
                     "bound": None if bound == "none" else float(bound.split()[0])})
    if not rows:
        problems.add("%s: Section 10 holds no crossing table" % path)
    return rows


# ===========================================================================
# Routed design
# ===========================================================================
class Design:
    def __init__(self, routed):
        module = list(routed["modules"].values())[0]
        self.cells = module["cells"]
        self.drivers = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"].get(port, []):
                        self.drivers[bit] = (name, port)
        self.memo = {}

    def constant(self, name):
        return self.cells[name]["type"] == "TRELLIS_COMB" and not self.inputs(name)

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and not isinstance(bits[0], str) else None

    def clock_of(self, cell, port):
        bit = self.bit(cell, port)
        source = self.drivers.get(bit) if bit is not None else None
        return clock_name(source[0]) if source else None

    def register_clock(self, name, port):
        cell = self.cells[name]
        kind = cell["type"]
        if kind == "DP16KD":
            wide = int(str(cell["parameters"].get("DATA_WIDTH_B", "0")), 2) == 36
            return self.clock_of(name, "CLKB" if wide or port.rstrip("0123456789").endswith("B") else "CLKA")
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return self.clock_of(name, "CLK")
        if kind in ("MULT18X18D", "ALU54B"):
            return self.clock_of(name, "CLK0")
        return self.clock_of(name, REGISTER_INPUTS[kind][1])

    def inputs(self, name):
        cell = self.cells[name]
        return [port for port, direction in cell.get("port_directions", {}).items()
                if direction == "input" and self.bit(name, port) is not None]

    # Clocks (and 'async' for pins and PLL outputs) that launch the value of a net bit
    def sources(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = frozenset()
        driver = self.drivers.get(bit)
        found = set()
        if driver is not None:
            name, port = driver
            cell = self.cells[name]
            kind = cell["type"]
            if kind == "TRELLIS_FF":
                found.add(self.clock_of(name, "CLK"))
            elif kind == "TRELLIS_COMB":
                for other in self.inputs(name):
                    if other != "WCK" and other not in REGISTER_INPUTS["TRELLIS_COMB"][0]:
                        found |= self.sources(self.bit(name, other))
                if self.bit(name, "WCK") is not None:
                    found.add(self.clock_of(name, "WCK"))
            elif kind == "TRELLIS_RAMW":
                for other in self.inputs(name):
                    found |= self.sources(self.bit(name, other))
            elif kind == "DP16KD":
                found.add(self.register_clock(name, port))
            elif kind in ("MULT18X18D", "ALU54B"):
                if self.bit(name, "CLK0") is not None:
                    found.add(self.clock_of(name, "CLK0"))
                else:
                    for other in self.inputs(name):
                        found |= self.sources(self.bit(name, other))
            elif kind in ("IOLOGIC", "SIOLOGIC") and port != "INDD":
                found.add(self.clock_of(name, "CLK"))
            elif name in SYNCHRONOUS_PINS:
                found.add(SYNCHRONOUS_PINS[name])
            else:
                found.add("async")
        self.memo[bit] = frozenset(found)
        return self.memo[bit]

    # Cells that launch a value of a foreign clock into a net bit
    def origins(self, bit, foreign, seen):
        driver = self.drivers.get(bit)
        if driver is None or bit in seen or not (self.sources(bit) & foreign):
            return set()
        seen.add(bit)
        name, _ = driver
        kind = self.cells[name]["type"]
        result = set()
        if kind == "TRELLIS_COMB" and self.bit(name, "WCK") is not None and self.clock_of(name, "WCK") in foreign:
            result.add(name)
        if kind in ("TRELLIS_COMB", "TRELLIS_RAMW") or (kind == "MULT18X18D" and self.bit(name, "CLK0") is None):
            for other in self.inputs(name):
                if other != "WCK" and other not in REGISTER_INPUTS["TRELLIS_COMB"][0]:
                    result |= self.origins(self.bit(name, other), foreign, seen)
        else:
            result.add(name)
        return result

    def crossings(self):
        found = []
        for name, cell in self.cells.items():
            if cell["type"] not in REGISTER_INPUTS:
                continue
            ports, clock_port = REGISTER_INPUTS[cell["type"]]
            if self.bit(name, clock_port) is None:
                continue
            capture = self.clock_of(name, clock_port)
            for port in ports:
                bit = self.bit(name, port)
                if bit is None:
                    continue
                foreign = set(self.sources(bit)) - {capture}
                if foreign:
                    found.append({"cell": name, "port": port, "capture": capture, "launch": foreign,
                                  "origins": self.origins(bit, foreign, set())})
        return found


# ===========================================================================
# Crossing instances
# ===========================================================================
ROLES = {
    "u_wr_gray": ("cdc_fifo", "pointer"), "u_rd_gray": ("cdc_fifo", "pointer"),
    "u_rd_alive": ("cdc_fifo", "control"), "u_request": ("cdc_handshake", "control"),
    "u_acknowledge": ("cdc_handshake", "control"), "u_dst_alive": ("cdc_handshake", "control"),
    "u_gray": ("cdc_gray", "count"),
}
INNER_RESETS = ("u_wr_reset", "u_rd_reset", "u_src_reset", "u_dst_reset")


def reset_synchronizers(design, crossings, problems):
    # Flops on one foreign LSR net that form a shift chain from a constant
    chains = collections.defaultdict(list)
    for crossing in crossings:
        if crossing["port"] == "LSR":
            chains[(design.bit(crossing["cell"], "LSR"), crossing["capture"])].append(crossing)
    found = []
    for members in chains.values():
        names = {member["cell"] for member in members}
        for member in members:
            data = design.bit(member["cell"], "DI") or design.bit(member["cell"], "M")
            source = design.drivers.get(data) if data is not None else None
            if source is not None and source[0] not in names and not design.constant(source[0]):
                problems.add("asynchronous reset from %s into %s, which is not a reset synchronizer"
                             % (", ".join(sorted(member["launch"])), member["cell"]))
        named = [RESET_STAGE.match(name).group(1) for name in sorted(names) if RESET_STAGE.match(name)]
        found.append((named[0] if named else sorted(names)[0], members))
    return found


def attribute(design, crossings, problems):
    groups = collections.defaultdict(list)
    owners = {}
    for crossing in crossings:
        first = FIRST_STAGE.match(crossing["cell"])
        if first and crossing["port"] in ("DI", "M"):
            path = first.group(1)
            parent, _, leaf = path.rpartition(".")
            kind, role = ROLES.get(leaf, ("cdc_sync", "level"))
            owner = parent if leaf in ROLES else path
            owners[owner] = kind
            crossing["role"] = role
            groups[(kind, owner)].append(crossing)

    for path, members in reset_synchronizers(design, crossings, problems):
        parent, _, leaf = path.rpartition(".")
        for member in members:
            member["role"] = "reset"
        if leaf in INNER_RESETS and parent in owners:
            groups[(owners[parent], parent)].extend(members)
        else:
            groups[("cdc_reset_sync", path)].extend(members)

    for crossing in crossings:
        if "role" in crossing:
            continue
        owner = None
        for origin in crossing["origins"]:
            for path, kind in owners.items():
                if kind == "cdc_fifo" and origin.startswith(path + ".mem") or \
                        kind == "cdc_handshake" and origin.startswith(path + "."):
                    owner = path
        if owner is None:
            problems.add("crossing outside the clock-crossing library: %s.%s (%s) from %s"
                         % (crossing["cell"], crossing["port"], crossing["capture"],
                            ", ".join(sorted(crossing["origins"]))[:200]))
            continue
        crossing["role"] = "data"
        groups[(owners[owner], owner)].append(crossing)
    return groups


# Launch clocks, capture clock and width of one crossing instance
def describe(kind, members):
    def clocks(chosen, field):
        values = set()
        for member in chosen:
            values |= member[field] if field == "launch" else {member[field]}
        return values

    if kind == "cdc_fifo":
        # The write side samples the read pointer and the read side the write pointer
        read_pointer = [member for member in members if ".u_rd_gray." in member["cell"]]
        write_pointer = [member for member in members if ".u_wr_gray." in member["cell"]]
        return clocks(read_pointer, "capture"), clocks(write_pointer, "capture"), len(write_pointer)
    if kind == "cdc_handshake":
        data = [member for member in members if member["role"] == "data"]
        request = [member for member in members if ".u_request." in member["cell"]]
        return clocks(request, "launch"), clocks(request, "capture"), len(data)
    chosen = [member for member in members if member["role"] != "reset" or kind == "cdc_reset_sync"]
    width = len(chosen) if kind != "cdc_reset_sync" else 1
    return clocks(chosen, "launch"), clocks(chosen, "capture"), width


# ===========================================================================
# Source paths
# ===========================================================================
# Inputs behind each output of a TRELLIS_COMB
COMB_INPUTS = {
    "F":   ("A", "B", "C", "D", "FCI"),
    "FCO": ("A", "B", "C", "D", "FCI"),
    "OFX": ("A", "B", "C", "D", "M", "F1", "FXA", "FXB"),
}
LAUNCHING = ("TRELLIS_FF", "DP16KD", "IOLOGIC", "SIOLOGIC")


class SourcePaths:
    def __init__(self, design, timing, drivers, write_to_output):
        self.design = design
        self.timing = timing
        self.drivers = drivers
        self.arcs = {(source, target) for source, edges in timing.fanout.items() for target, _, _ in edges}
        # nextpnr times no path from the write clock of a distributed RAM to
        # its output, so each RAM output is launched here on its write clock
        self.seeds = {}
        for name, cell in timing.cells.items() if write_to_output is not None else ():
            if cell["type"] == "TRELLIS_COMB" and "WCK" in cell["nets"] and "F" in cell["nets"]:
                domain = (cell["nets"]["WCK"], edge(cell["parameters"], "WCKMUX"), "memory")
                self.seeds[(name, "F")] = {domain: write_to_output}
        timing.propagate(self.seeds)

    def clock(self, domain):
        driver = self.drivers.get(domain[0])
        return clock_name(driver[0]) if driver else domain[0]

    # Cells of one clock behind an endpoint, and the arcs that no figure covers
    def walk(self, endpoint, source):
        design = self.design
        launches = set()
        missing = []
        stack = [endpoint]
        seen = set()
        while stack:
            sink = stack.pop()
            if sink in seen:
                continue
            seen.add(sink)
            bit = design.bit(*sink)
            if bit is None or source not in design.sources(bit) or bit not in design.drivers:
                continue
            driver = design.drivers[bit]
            if (driver, sink) not in self.arcs:
                missing.append("no routed delay from %s.%s to %s.%s" % (driver + sink))
            name, port = driver
            kind = design.cells[name]["type"]
            clocked_mult = kind in ("MULT18X18D", "ALU54B") and design.bit(name, "CLK0") is not None
            if kind in LAUNCHING or clocked_mult:
                launches.add(name)
                if self.timing.classes.get(driver, ("none",))[0] != "launch":
                    missing.append("no clock-to-output figure for %s.%s" % driver)
                continue
            if kind == "TRELLIS_COMB":
                if design.bit(name, "WCK") is not None and design.clock_of(name, "WCK") == source:
                    launches.add(name)
                    if driver not in self.seeds:
                        missing.append("no write-clock-to-output figure for %s.%s" % driver)
                inputs = COMB_INPUTS.get(port, ())
            elif kind in ("MULT18X18D", "ALU54B"):
                inputs = [other for other in design.inputs(name) if other[0] in "AB" and other[1:].isdigit()]
            else:
                missing.append("%s.%s (%s) on the path has no timing rule here" % (name, port, kind))
                continue
            for other in inputs:
                node = (name, other)
                bit = design.bit(*node)
                if bit is None or source not in design.sources(bit):
                    continue
                if (node, driver) not in self.arcs:
                    missing.append("no cell delay from %s.%s to %s.%s" % (node + driver))
                stack.append(node)
        return launches, missing

    # Worst path from a launch of one clock with setup, and the worst
    # arrival from the endpoint's own clock (ns)
    def delays(self, endpoint, source, capture):
        entry = self.timing.classes.get(endpoint)
        if entry is None or entry[0] != "setup":
            return None, None, None
        worst = None
        other = None
        for domain, (time, _) in self.timing.arrival.get(endpoint, {}).items():
            if self.clock(domain) == source:
                if worst is None or time > worst[0]:
                    worst = (time, domain)
            elif self.clock(domain) == capture and (other is None or time > other):
                other = time
        if worst is None:
            return None, None, None if other is None else other / 1000.0
        steps = self.timing.trace(endpoint, worst[1])
        return (worst[0] + entry[3]) / 1000.0, steps, None if other is None else other / 1000.0


# ===========================================================================
# Bounds
# ===========================================================================
# Kinds whose crossing paths start at registers of the library itself
OWN_LAUNCH = ("cdc_fifo", "cdc_handshake", "cdc_gray")


def check_instance(row, entry, target, periods, paths, owners, problems):
    bounded = [member for member in entry["members"] if member["role"] in ("pointer", "count", "level", "data")]
    worst = None
    figures = []
    buses = collections.defaultdict(list)
    for member in bounded if row["bound"] is not None else []:
        endpoint = (member["cell"], member["port"])
        for source in sorted(member["launch"]):
            launches, missing = paths.walk(endpoint, source)
            for text in missing:
                problems.add("'%s' at %s: %s" % (row["signal"], entry["owner"], text))
            for launch in sorted(launches) if entry["kind"] in OWN_LAUNCH else []:
                # Synthesis may merge equal source registers of two instances
                if not any(launch.startswith(owner + ".") for owner in owners[entry["kind"]]):
                    problems.add("'%s' at %s: %s.%s is launched by %s, outside the clock-crossing library"
                                 % (row["signal"], entry["owner"], member["cell"], member["port"], launch))
            delay, steps, other = paths.delays(endpoint, source, member["capture"])
            if delay is None:
                problems.add("'%s' at %s: no path from %s traced to %s.%s"
                             % (row["signal"], entry["owner"], source, member["cell"], member["port"]))
                continue
            figures.append((delay, steps, other, endpoint))
            buses[(member["capture"], member["role"])].append(delay)
            if worst is None or delay > worst[0]:
                worst = (delay, steps, other, endpoint)
    spread = max((max(bus) - min(bus) for (_, role), bus in buses.items() if role != "data"), default=0.0)
    spread = max((max(bus) - min(bus) for bus in buses.values()), default=0.0)

    source = DOMAIN_CLOCKS.get(row["from"])
    bound = None
    if row["bound"] is not None:
        faster = [periods[clock] for clock in (source, target) if clock in periods]
        if not faster:
            problems.add("'%s': no clock constraint for %s or %s" % (row["signal"], source, target))
        else:
            bound = min(faster)
    result = "no bound"
    if bound is not None:
        if worst is None:
            result = "FAIL"
        else:
            result = "PASS" if worst[0] < bound else "FAIL"
            if worst[0] >= bound:
                problems.add("'%s' at %s: %.3f ns against %.3f ns" % (row["signal"], entry["owner"], worst[0], bound))
    print("%-26s %-34s %-7s %-7s %5d %5d %8s %8.3f %8s  %s"
          % (row["signal"][:26], entry["owner"][-34:], row["from"], row["to"], row["width"], len(bounded),
             "%.3f" % worst[0] if worst else "none", spread, "%.3f" % bound if bound else "none", result))
    if worst:
        delay, steps, other, endpoint = worst
        levels = sum(1 for step in steps if step[0] == "logic")
        print("%-26s   from %s.%s, %d levels, to %s.%s" % ("", steps[0][1][0], steps[0][1][1], levels, *endpoint))
        others = [figure[2] for figure in figures if figure[2] is not None]
        if others:
            print("%-26s   same-clock paths into these endpoints reach %.3f ns and are not part of the crossing"
                  % ("", max(others)))
    if row["kind"] == "cdc_handshake" and target in periods:
        print("%-26s   data held two destination cycles, %.3f ns" % ("", 2 * periods[target]))
    if row["kind"] == "cdc_fifo" and row["bound"] is not None and not any(member["role"] == "data" for member in bounded):
        block_ram(row, entry, source, target, paths.design, problems)


# A FIFO without fabric data paths must keep its words in block RAM
# written on the source clock and read on the destination clock
def block_ram(row, entry, source, target, design, problems):
    blocks = [name for name, cell in design.cells.items()
              if cell["type"] == "DP16KD" and name.startswith(entry["owner"] + ".")]
    reads = set()
    clocks = set()
    for name in blocks:
        for port in ("CLKA", "CLKB"):
            if design.bit(name, port) is not None:
                clocks.add(design.clock_of(name, port))
        for port, direction in design.cells[name].get("port_directions", {}).items():
            if direction == "output" and design.bit(name, port) is not None:
                reads.add(design.register_clock(name, port))
    if not blocks or reads != {target} or clocks != {source, target}:
        problems.add("'%s' at %s: data path not traced (%d block RAMs, clocks %s, read on %s)"
                     % (row["signal"], entry["owner"], len(blocks), "/".join(sorted(map(str, clocks))) or "none",
                        "/".join(sorted(map(str, reads))) or "none"))
        return
    print("%-26s   data in %d block RAMs, written on %s and read on %s" % ("", len(blocks), source, target))


# Arrivals here against nextpnr's own, at every bounded endpoint
def self_check(instances, paths, report, problems):
    theirs = report_arrivals(report)
    compared = 0
    for entry in instances:
        for member in entry["members"]:
            node = (member["cell"], member["port"])
            times = [time for domain, (time, _) in paths.timing.arrival.get(node, {}).items() if len(domain) == 2]
            if not times:
                continue
            compared += 1
            ours = max(times) / 1000.0
            if node not in theirs:
                problems.add("arrival at %s.%s: %.3f ns here, none in the report" % (node[0], node[1], ours))
            elif abs(ours - theirs[node]) > 0.0015:
                problems.add("arrival at %s.%s: %.3f ns here, %.3f ns in the report"
                             % (node[0], node[1], ours, theirs[node]))
    print("self-check: %d crossing endpoint arrivals compared with the report" % compared)


# ===========================================================================
# Main
# ===========================================================================
def main():
    parser = argparse.ArgumentParser(description="Bound the routed delay of every clock-domain crossing")
    parser.add_argument("report", help="report.json written with --report and --detailed-timing-report")
    parser.add_argument("routed", help="routed design written with --write")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--grade", type=int, default=8)
    parser.add_argument("--trellis", default=None, help="Trellis share folder, found from ecppack by default")
    parser.add_argument("--delays", default=None, help="route delay table of path_report.py, read from nextpnr by default")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "path_report"), help="folder for the route delays")
    args = parser.parse_args()

    problems = Problems()
    rows = read_crossings(args.spec, problems)
    cells = trellis_cells(args.grade, args.trellis, problems)
    if cells is None:
        return 1
    # The slower edge of the RAM's write clock to its output, in ps
    write_to_output = max((max(entry["rising"][2], entry["falling"][2]) for entry in cells.get("SDPRAME", [])
                           if entry["type"] == "IOPath" and entry["from_pin"] == "WCK"), default=None)
    for path in (args.report, args.routed):
        if not os.path.isfile(path):
            problems.add("%s: missing" % path)
            return 1
    report = json.load(open(args.report))
    for section in ("fmax", "detailed_net_timings"):
        if section not in report:
            problems.add("%s: no '%s' section" % (args.report, section))
            return 1
    periods = {clock_name(name.replace("$glbnet$", "$gbuf$")): 1000.0 / figures["constraint"]
               for name, figures in report["fmax"].items()}

    routed = json.load(open(args.routed))
    try:
        timed, settings = design_cells(routed, args.routed)
        if settings["arch.speed"].strip() != str(args.grade):
            problems.add("%s: routed at speed %s, checked at grade %d" % (args.routed, settings["arch.speed"].strip(), args.grade))
            return 1
        table = args.delays or route_delays(args.routed, settings, args.work)
        if not os.path.isfile(table):
            problems.add("%s: missing" % table)
            return 1
        drivers, users = read_delays(table, timed)
        timing = Timing(timed, drivers, users, Database(args.grade, args.trellis))
        design = Design(routed)
        paths = SourcePaths(design, timing, drivers, write_to_output)
    except Failure as error:
        problems.add(str(error))
        return 1
    del routed

    crossings = design.crossings()
    groups = attribute(design, crossings, problems)
    instances = []
    for (kind, owner), members in sorted(groups.items()):
        launch, capture, width = describe(kind, members)
        instances.append({"kind": kind, "owner": owner, "launch": launch, "capture": capture,
                          "width": width, "members": members})

    print("%-26s %-34s %-7s %-7s %5s %5s %8s %8s %8s  %s" % ("Signal", "Instance", "From", "To", "Width",
                                                             "Paths", "Max ns", "Spread", "Bound", "Result"))
    owners = collections.defaultdict(set)
    for entry in instances:
        owners[entry["kind"]].add(entry["owner"])
    used = set()
    for row in rows:
        source, target = DOMAIN_CLOCKS.get(row["from"]), DOMAIN_CLOCKS.get(row["to"])
        candidates = [entry for entry in instances if entry["owner"] not in used and entry["kind"] == row["kind"]
                      and source in entry["launch"] and entry["capture"] == {target}]
        candidates.sort(key=lambda entry: len(entry["launch"]))
        if row["kind"] == "cdc_fifo":
            depth = int(re.search(r"(\d+) words", row["detail"]).group(1))
            candidates = [entry for entry in candidates if entry["width"] == int(math.log2(depth)) + 1]
        elif row["kind"] in ("cdc_gray", "cdc_sync"):
            candidates = sorted([entry for entry in candidates if 0 < entry["width"] <= row["width"]],
                                key=lambda entry: -entry["width"])
        if len(candidates) < row["count"]:
            problems.add("'%s' (%s, %s to %s) is not found in the routed design (%d of %d)"
                         % (row["signal"], row["kind"], row["from"], row["to"], len(candidates), row["count"]))
            continue
        for entry in candidates[:row["count"]]:
            used.add(entry["owner"])
            check_instance(row, entry, target, periods, paths, owners, problems)

    for entry in instances:
        if entry["owner"] not in used:
            problems.add("crossing %s (%s, %s to %s) is not listed in the specification"
                         % (entry["owner"], entry["kind"], "/".join(sorted(entry["launch"])),
                            "/".join(sorted(entry["capture"]))))
    self_check(instances, paths, report, problems)

    if problems:
        print("crossing check failed: %d problems" % len(problems))
        return 1
    print("crossing check passed")
    return 0


# The fan-in walk recurses along carry chains, so it runs with a deep stack
if __name__ == "__main__":
    sys.setrecursionlimit(1000000)
    threading.stack_size(1 << 29)
    status = [1]
    worker = threading.Thread(target=lambda: status.__setitem__(0, main()))
    worker.start()
    worker.join()
    sys.exit(status[0])
