#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_reset_copies.py : core reset copies in the synthesized netlist
# ---------------------------------------------------------------------------
import argparse
import collections
import json
import re
import sys

TOP = "prach_top"
STAGE = "cdc_reset_stage"
LAST_STAGE = re.compile(r"^core_reset\.tree\.last\[(\d+)\]\.stage$")

# Copies of core_rst, named after their units in rtl/core/prach_core.v and
# rtl/top/prach_top.v. Slice e has its own copy of slice_rst[e].
UNIT_COPIES = [
    "core.store_reset", "core.dispatch_reset", "core.reduce_reset", "core.build_reset",
    "core.capture_reset", "core.search[0].reset_copy", "core.search[1].reset_copy",
    "link_core_reset", "capture_core_reset", "eth_core_reset", "ctrl_core_reset",
]


def bit(cell, port):
    bits = cell["connections"].get(port, [])
    return bits[0] if len(bits) == 1 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="Yosys JSON of prach_top")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
        cells = design["modules"][TOP]["cells"]
    except (OSError, ValueError, KeyError) as error:
        print("check_reset_copies: cannot read %s: %s" % (args.netlist, error))
        return 1

    # Loads of every net bit in the top module
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port, "input") == "input":
                for value in bits:
                    loads[value].append((name, port))

    problems = []
    stages = {name: cell for name, cell in cells.items() if cell["type"] == STAGE}
    last = {}
    for name, cell in stages.items():
        match = LAST_STAGE.match(name)
        if match:
            last[int(match.group(1))] = bit(cell, "rst_meta_chain")
    engines = len(last) - 1
    if engines not in (7, 8) or sorted(last) != list(range(engines + 1)):
        print("check_reset_copies: expected 8 or 9 synchronizer stages, found %s" % sorted(last))
        return 1

    expected = {copy: last[0] for copy in UNIT_COPIES}
    expected.update({"core.slice[%d].reset_copy" % index: last[index + 1] for index in range(engines)})

    # Each copy is a stage of its own on one synchronizer output
    outputs = {}
    for copy, source in sorted(expected.items()):
        cell = stages.get(copy)
        if cell is None:
            problems.append("%s is missing or merged" % copy)
            continue
        if bit(cell, "rst_in") != source or bit(cell, "rst_d") != source:
            problems.append("%s is not fed by its synchronizer output alone" % copy)
        output = bit(cell, "rst_meta_chain")
        outputs[copy] = output
        if not loads.get(output):
            problems.append("%s drives nothing" % copy)
        chained = [user for user, port in loads.get(output, []) if user in stages]
        if chained:
            problems.append("%s feeds another reset stage (%s)" % (copy, ", ".join(sorted(chained))))

    # Every load of a synchronizer output is one of its copies, so no
    # register leaves reset one edge ahead of the rest of the core
    for index, source in sorted(last.items()):
        for user, port in loads.get(source, []):
            if expected.get(user) != source or port not in ("rst_in", "rst_d"):
                problems.append("synchronizer output %d reaches %s.%s past the copies" % (index, user, port))

    print("%-30s %8s" % ("copy", "loads"))
    for copy in sorted(outputs):
        print("%-30s %8d" % (copy, len(loads.get(outputs[copy], []))))
    for problem in problems:
        print("FAIL " + problem)
    print("%d copies at E = %d, %d problems" % (len(outputs), engines, len(problems)))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
