#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_cdc_fifo.py : formal proof of cdc_fifo and its planted faults
# ---------------------------------------------------------------------------
import argparse
import glob
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
WORK = os.path.join(ROOT, "build", "formal")
FIFO = os.path.join(ROOT, "rtl", "cdc", "cdc_fifo.v")
HARNESS = os.path.join(HERE, "cdc_fifo_formal.sv")
TIMEOUT = 600

# Words held beyond 2^ADDR_BITS, which must match the depth that the
# clock-crossing README gives for cdc_fifo
EXTRA_WORDS = 0

# name, WIDTH, ADDR_BITS. The proofs are k-induction over the port
# properties together with the invariants of the harness, which are
# inductive in one step. Each size also has its cover job.
PROOFS = [
    ("proof_w2_a2", 2, 2),
    ("proof_w3_a3", 3, 3),
    ("proof_w3_a4", 3, 4),
]
INDUCTION_DEPTH = 1

# Release runs, too long for CI: PDR on the port properties alone, without
# the invariants, and the induction at a larger size
RELEASE_PROOFS = [
    ("ports_w2_a2", "port", 2, 2),
    ("proof_w4_a5", "induction", 4, 5),
]
RELEASE_TIMEOUT = 3600

# Each fault is run twice at WIDTH 2, ADDR_BITS 2. PDR on the port
# properties alone must find it, and the proof setup with its invariants
# must fail in a bounded run of FAULT_DEPTH steps.
FAULT_DEPTH = 30

# name, what it breaks, list of (pattern in cdc_fifo.v, replacement), every
# pattern matching at least once
FAULTS = [
    ("binary_crossing", "both synchronizers take the binary pointers",
     [(r"\.d(\s*)\((\s*)wr_gray(\s*)\)", r".d\1(\2wr_bin\3)"),
      (r"\.d(\s*)\((\s*)rd_gray(\s*)\)", r".d\1(\2rd_bin_inc - 1'b1\3)")]),
    ("full_msb_only", "full inverts only the top bit of the read pointer",
     [(r"\{~rd_gray_sync\[PTR-1:PTR-2\],\s*rd_gray_sync\[PTR-3:0\]\}",
       "{~rd_gray_sync[PTR-1], rd_gray_sync[PTR-2:0]}")]),
    ("read_reset_alone", "the read side is cleared by its own reset only",
     [(r"(u_rd_reset\s*\([^;]*\.rst_in\s*\(\s*)flush", r"\1rd_rst")]),
]

# Harness probes whose flattened name is not dut.<name>, and memories, whose
# entries are connected one by one with entry 0 in the low bits
PROBE_PATHS = [
    (r"(\w+)_meta", r"\\dut.u_\1.flops.sync_meta_q"),
    (r"(\w+)_(d_past|before_past|recent_past|clk_past)", r"\\dut.u_\1.\2"),
    (r"(wr|rd)_reset_chain", r"\\dut.u_\1_reset.single.rst_meta_chain"),
    (r"(\w+)", r"\\dut.\1"),
]
PROBE_MEMORIES = {
    "mem":   lambda address: 1 << address,
    "spare": lambda address: 3,
}

# kind: mode, depth, engine, invariants
KINDS = {
    "cover":     ("cover", 40, "smtbmc yices", False),
    "port":      ("prove", None, "abc pdr", False),
    "induction": ("prove", INDUCTION_DEPTH, "smtbmc yices", True),
    "bounded":   ("prove", FAULT_DEPTH, "smtbmc yices", True),
}

SCRIPT = """[options]
mode {mode}
{depth}timeout {timeout}

[engines]
{engine}

[script]
read_verilog -formal cdc_sync.v
rename cdc_sync cdc_sync_flops
read_verilog -formal -noautowire {library}
read_verilog -formal cdc_sync_arrival.v
read_verilog -formal -sv {defines}cdc_fifo_formal.sv
chparam -set WIDTH {width} -set ADDR_BITS {address} -set EXTRA_WORDS {extra} cdc_fifo_formal
{keep}prep -top cdc_fifo_formal
flatten
memory_map
{probes}opt_clean
dffunmap
techmap -map clock_ticks.v
select -assert-none t:$dff t:$dffe t:$adff t:$adffe t:$sdff t:$sdffe t:$aldff t:$dffsr t:$dlatch t:$adlatch
opt_clean

[files]
{files}
"""


# Every fifo_ wire of the harness is driven from the FIFO it probes. A name
# missing from the FIFO stops yosys, so the job ends in an error.
def probes(width, address):
    names = re.findall(r"^\s*wire\s*(?:\[[^\]]*\])?\s*fifo_(\w+);", open(HARNESS).read(), re.M)
    if not names:
        sys.exit("run_cdc_fifo: no probe wires in %s" % HARNESS)
    lines = ["cd cdc_fifo_formal"]
    for name in names:
        if name in PROBE_MEMORIES:
            for entry in range(PROBE_MEMORIES[name](address)):
                lines.append("connect -set fifo_%s[%d:%d] \\dut.%s[%d]" %
                             (name, (entry + 1) * width - 1, entry * width, name, entry))
        else:
            path = next(re.sub(pattern, target, name) for pattern, target in PROBE_PATHS
                        if re.fullmatch(pattern, name))
            lines.append("connect -set fifo_%s %s" % (name, path))
    return "\n".join(lines + ["cd", ""])


def write_job(name, kind, width, address, fifo, timeout=TIMEOUT):
    mode, depth, engine, invariants = KINDS[kind]
    if invariants and EXTRA_WORDS:
        sys.exit("run_cdc_fifo: the invariants describe a FIFO of exactly 2^ADDR_BITS words")

    # Every library file is read, so a new module used by cdc_fifo is found
    library = [path for path in sorted(glob.glob(os.path.join(ROOT, "rtl", "cdc", "*.v")))
               if os.path.basename(path) not in ("cdc_sync.v", "cdc_fifo.v")] + [fifo]
    files = [os.path.join(ROOT, "rtl", "cdc", "cdc_sync.v")] + library + \
            [os.path.join(HERE, name) for name in ("cdc_sync_arrival.v", "cdc_fifo_formal.sv", "clock_ticks.v")]
    names = [os.path.basename(path) for path in files]
    if len(set(names)) != len(names):
        sys.exit("run_cdc_fifo: two source files share a name: %s" % " ".join(names))
    # With the invariants every wire is kept, so a planted fault that leaves
    # a probed register unused does not remove its name
    text = SCRIPT.format(mode=mode, depth="depth %d\n" % depth if depth else "", timeout=timeout,
                         engine=engine, library=" ".join(os.path.basename(path) for path in library),
                         width=width, address=address, extra=EXTRA_WORDS, files="\n".join(files),
                         defines="-DINVARIANTS " if invariants else "",
                         probes=probes(width, address) if invariants else "",
                         keep="hierarchy -top cdc_fifo_formal\nsetattr -set keep 1 w:*\n" if invariants else "")
    path = os.path.join(WORK, name + ".sby")
    open(path, "w").write(text)
    return path


def planted(name, changes):
    text = open(FIFO).read()
    for pattern, replacement in changes:
        text, count = re.subn(pattern, replacement, text)
        if count == 0:
            return None
    folder = os.path.join(WORK, "planted", name)
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "cdc_fifo.v")
    open(path, "w").write(text)
    return path


# Status word of a finished job and its first failed property
def outcome(name):
    folder = os.path.join(WORK, name)
    status = "NONE"
    if os.path.isfile(os.path.join(folder, "status")):
        status = open(os.path.join(folder, "status")).read().split() or ["NONE"]
        status = status[0]
    failed = None
    log = os.path.join(folder, "logfile.txt")
    if os.path.isfile(log):
        for line in open(log, errors="replace"):
            match = re.search(r"Assert failed in \S+ (.*)$", line)
            if match and failed is None:
                failed = match.group(1).strip()
    return status, failed


def main():
    parser = argparse.ArgumentParser(description="Prove cdc_fifo with sby, and see the planted faults fail")
    parser.add_argument("part", nargs="?", choices=("proof", "faults", "release", "all"), default="all")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    os.makedirs(WORK, exist_ok=True)

    # name, sby file, expected status, description
    jobs = []
    problems = []
    if args.part in ("proof", "all"):
        for name, width, address in PROOFS:
            cover = name.replace("proof", "cover")
            jobs.append((cover, write_job(cover, "cover", width, address, FIFO), "PASS", "every cover reached"))
        for name, width, address in PROOFS:
            jobs.append((name, write_job(name, "induction", width, address, FIFO), "PASS",
                         "WIDTH %d, ADDR_BITS %d proved" % (width, address)))
    if args.part == "release":
        for name, kind, width, address in RELEASE_PROOFS:
            jobs.append((name, write_job(name, kind, width, address, FIFO, RELEASE_TIMEOUT), "PASS",
                         "WIDTH %d, ADDR_BITS %d proved (%s)" % (width, address, KINDS[kind][2])))
    if args.part in ("faults", "all"):
        for name, what, changes in FAULTS:
            fifo = planted(name, changes)
            if fifo is None:
                problems.append("planted fault %s: a pattern is not found in %s" % (name, FIFO))
                continue
            for kind, suffix in (("port", ""), ("bounded", "_invariants")):
                job = "fault_" + name + suffix
                jobs.append((job, write_job(job, kind, 2, 2, fifo), "FAIL", what))

    running = []
    waiting = list(jobs)
    started = {}
    while waiting or running:
        while waiting and len(running) < args.jobs:
            name, path, _, _ = waiting.pop(0)
            log = open(os.path.join(WORK, name + ".log"), "w")
            started[name] = time.time()
            try:
                running.append((name, subprocess.Popen(["sby", "-f", path], cwd=WORK, stdout=log,
                                                       stderr=subprocess.STDOUT), log))
            except OSError as error:
                log.close()
                sys.exit("run_cdc_fifo: cannot run sby: %s" % error)
        for entry in list(running):
            name, process, log = entry
            if process.poll() is not None:
                log.close()
                running.remove(entry)
                started[name] = time.time() - started[name]
        time.sleep(0.5)

    for name, _, want, what in jobs:
        status, failed = outcome(name)
        if want == "FAIL":
            good = status == "FAIL" and failed is not None
            detail = "fails at %s" % failed if failed else "status %s" % status
        else:
            good = status == "PASS"
            detail = "status %s" % status
        print("%-4s %-34s %6.1f s  %s: %s" % ("PASS" if good else "FAIL", name, started[name], what, detail))
        if not good:
            problems.append("%s: expected %s, got %s (see %s)" % (name, want, status,
                                                                os.path.join(WORK, name, "logfile.txt")))
    for text in problems:
        print("FAIL: " + text)
    print("%d jobs, %d problems" % (len(jobs), len(problems)))
    sys.exit(1 if problems or not jobs else 0)


if __name__ == "__main__":
    main()
