#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_constraints.py : LPF against the top ports and the package
# ---------------------------------------------------------------------------
import argparse
import re
import sys

import gen_lpf

CLOCKS = {"osc_50m": 50.0, "link_clk_p": 240.0, "rgmii_rxc": 125.0}
LVDS_BANKS = {6}


def top_ports(path):
    text = open(path).read()
    start = text.index("module prach_top")
    header = text[start:text.index(");", start)]
    ports = []
    for line in header.splitlines():
        match = re.match(r"\s*(input|output|inout)\s+wire\s*(\[\d+:\d+\])?\s*(\w+)\s*,?\s*$", line)
        if not match:
            continue
        width, name = match.group(2), match.group(3)
        if width:
            high, low = map(int, width[1:-1].split(":"))
            ports += ["%s[%d]" % (name, bit) for bit in range(low, high + 1)]
        else:
            ports.append(name)
    if not ports:
        raise SystemExit("check_constraints: no ports found in " + path)
    return ports


def parse_lpf(path):
    sites, standards, frequencies = {}, {}, {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.match(r'LOCATE COMP "([^"]+)" SITE "(\w+)";$', line)
        if match:
            sites[match.group(1)] = match.group(2)
            continue
        match = re.match(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+)(.*);$', line)
        if match:
            standards[match.group(1)] = match.group(2)
            continue
        match = re.match(r'FREQUENCY PORT "([^"]+)" ([\d.]+) MHz;$', line)
        if match:
            frequencies[match.group(1)] = float(match.group(2))
            continue
        if re.match(r"SYSCONFIG [\w=]+;$", line):
            continue
        raise SystemExit("%s:%d: line not understood: %s" % (path, number, line))
    return sites, standards, frequencies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", default="constraints/prach_top.lpf")
    parser.add_argument("--top", default="rtl/top/prach_top.v")
    args = parser.parse_args()

    balls = gen_lpf.load_balls()
    ports = top_ports(args.top)
    sites, standards, frequencies = parse_lpf(args.lpf)
    errors = []

    for port in ports:
        if port not in sites:
            errors.append("%s has no ball" % port)
        if port not in standards:
            errors.append("%s has no I/O standard" % port)
    for port in set(sites) | set(standards):
        if port not in ports:
            errors.append("%s is constrained but is not a port" % port)

    used = {}
    for port, ball in sites.items():
        if ball not in balls:
            errors.append("%s on %s, which is not a ball of the package" % (port, ball))
            continue
        if ball in used:
            errors.append("%s and %s share ball %s" % (port, used[ball], ball))
        used[ball] = port

    bank_standards = {}
    for port, standard in standards.items():
        ball = sites.get(port)
        if ball not in balls:
            continue
        bank = balls[ball]["bank"]
        if standard == "LVDS":
            if bank not in LVDS_BANKS:
                errors.append("%s is LVDS in bank %d" % (port, bank))
            if balls[ball]["pio"] not in ("A", "C"):
                errors.append("%s is LVDS on a complement pin %s" % (port, ball))
            partner = gen_lpf.complement(balls, ball)
            if partner in used:
                errors.append("%s complement %s is used by %s" % (port, partner, used[partner]))
        voltage = "2.5" if standard in ("LVDS", "LVCMOS25") else "3.3" if standard == "LVCMOS33" else standard
        bank_standards.setdefault(bank, set()).add(voltage)
    for bank, voltages in sorted(bank_standards.items()):
        if len(voltages) > 1:
            errors.append("bank %d mixes VCCIO %s" % (bank, ", ".join(sorted(voltages))))

    for clock, mhz in CLOCKS.items():
        if frequencies.get(clock) != mhz:
            errors.append("%s constrained at %s MHz, expected %s" % (clock, frequencies.get(clock), mhz))

    for error in errors:
        print("FAIL " + error)
    print("%d passed, %d failed" % (0 if errors else 1, 1 if errors else 0))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
