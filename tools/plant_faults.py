#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# plant_faults.py : draw planted faults and check that CI catches them
# ---------------------------------------------------------------------------
import argparse
import concurrent.futures
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "tests/planted_faults.txt"
CHECKS = "tests/checks.txt"

# ---------------------------------------------------------------------------
# Fault operators
# ---------------------------------------------------------------------------
OPERATORS = {
    "invert_condition": (r"^(\s*(?:end\s+)?(?:else\s+)?if\s*)\((.*)\)(\s*(?:begin)?\s*)$",
                         lambda m: "%s(!(%s))%s" % (m.group(1), m.group(2), m.group(3))),
    "equal_to_unequal": (r"==", lambda m: "!="),
    "unequal_to_equal": (r"!=", lambda m: "=="),
    "plus_to_minus":    (r"(?<=\w|\))\s\+\s(?=\w|\()", lambda m: " - "),
    "and_to_or":        (r"&&", lambda m: "||"),
    "constant_plus_one": (r"(\d+)'d(\d+)", lambda m: "%s'd%d" % (m.group(1), int(m.group(2)) + 1)),
    "constant_minus_one": (r"(\d+)'d([1-9]\d*)", lambda m: "%s'd%d" % (m.group(1), int(m.group(2)) - 1)),
    "clock_tenth":      (r"(FREQUENCY PORT \"\S+\" )([\d.]+)( MHz;)",
                         lambda m: "%s%g%s" % (m.group(1), float(m.group(2)) / 10, m.group(3))),
    "lvds_to_lvcmos":   (r"IO_TYPE=LVDS DIFFRESISTOR=100", lambda m: "IO_TYPE=LVCMOS33"),
}

FILE_CHECKS = [
    (r"rtl/core/(occasion_store|store_)", "store_tb"),
    (r"rtl/core/dispatcher", "dispatch_tb"),
    (r"rtl/core/(corr_lane|zc_gen|profile_acc|reducer|engine_slice)", "slice_bfm"),
    (r"rtl/core/(peak_search|search_)", "search_tb"),
    (r"rtl/core/report_builder", "report_tb"),
    (r"rtl/(eth|ctrl)/", "eth_ctrl_tb"),
    (r"rtl/cdc/", "cdc_tests"),
    (r"rtl/idft/", "idft_tb"),
    (r"rtl/link/", "link_tests"),
    (r"constraints/", "constraints"),
]


def check_for(path):
    for pattern, check in FILE_CHECKS:
        if re.match(pattern, path):
            return check
    return None


def read_rows():
    rows = []
    if not os.path.exists(TABLE):
        return rows
    for line in open(TABLE):
        if line.startswith("#") or not line.strip():
            continue
        fields = [field.strip() for field in line.rstrip("\n").split(" | ")]
        if len(fields) != 6:
            sys.exit("%s: row needs 6 fields: %s" % (TABLE, line.strip()))
        rows.append(dict(zip(("name", "path", "operator", "check", "status", "anchor"), fields)))
    return rows


def mutate(text, operator, anchor):
    pattern, replace = OPERATORS[operator]
    lines = text.split("\n")
    hits = [index for index, line in enumerate(lines) if line.strip() == anchor]
    if len(hits) != 1:
        return None, "anchor found %d times" % len(hits)
    line = lines[hits[0]]
    match = re.search(pattern, line)
    if not match:
        return None, "operator does not apply"
    lines[hits[0]] = line[:match.start()] + replace(match) + line[match.end():]
    return "\n".join(lines), None


# ---------------------------------------------------------------------------
# Draw
# ---------------------------------------------------------------------------
def draw(args):
    rows = read_rows()
    generator = random.Random(args.seed)
    tracked = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    candidates = [path for path in tracked if check_for(path) and path.endswith((".v", ".lpf"))]
    wanted = {"constraints": args.constraints, "rtl": args.rtl}
    added = []
    for kind, count in wanted.items():
        pool = [path for path in candidates if (path.startswith("constraints/")) == (kind == "constraints")]
        while count > 0:
            path = generator.choice(pool)
            lines = open(path).read().split("\n")
            number = generator.randrange(len(lines))
            anchor = lines[number].strip()
            if not anchor or anchor.startswith("//") or lines.count(lines[number]) != 1:
                continue
            usable = [name for name, (pattern, _) in OPERATORS.items() if re.search(pattern, lines[number])]
            if not usable:
                continue
            operator = generator.choice(sorted(usable))
            name = "F%02d" % (len(rows) + len(added) + 1)
            added.append(dict(name=name, path=path, operator=operator, check=check_for(path),
                              status="drawn", anchor=anchor))
            count -= 1
    with open(TABLE, "a") as handle:
        if not rows:
            handle.write("# name | file | operator | check | status | line the fault is planted in\n")
        for row in added:
            handle.write(" | ".join(row[key] for key in ("name", "path", "operator", "check", "status", "anchor")) + "\n")
    print("drew %d faults into %s" % (len(added), TABLE))


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
def run(args):
    rows = read_rows()
    if not rows:
        sys.exit("plant_faults: %s has no rows" % TABLE)
    checks = {}
    for line in open(CHECKS):
        if "|" in line and not line.lstrip().startswith("#"):
            name, command = [part.strip() for part in line.split("|", 1)]
            checks[name] = command
    tracked = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()

    def plant(row):
        if row["status"] == "equivalent":
            return "waived", "WAIVED %s %s %s: shown equivalent" % (row["name"], row["path"], row["operator"])
        if row["check"] not in checks:
            return "missed", "MISSED %s: no check named %s" % (row["name"], row["check"])
        copy = os.path.join("build", "plant", row["name"])
        shutil.rmtree(copy, ignore_errors=True)
        for path in tracked:
            os.makedirs(os.path.join(copy, os.path.dirname(path)), exist_ok=True)
            shutil.copy2(path, os.path.join(copy, path))
        text, problem = mutate(open(row["path"]).read(), row["operator"], row["anchor"])
        if problem:
            return "missed", "MISSED %s: %s in %s" % (row["name"], problem, row["path"])
        with open(os.path.join(copy, row["path"]), "w") as handle:
            handle.write(text)
        os.makedirs(os.path.join(copy, "build"), exist_ok=True)
        log = os.path.join(copy, "build", "plant.log")
        with open(log, "w") as handle:
            try:
                code = subprocess.run(checks[row["check"]], shell=True, cwd=copy, stdout=handle,
                                      stderr=subprocess.STDOUT, timeout=args.timeout,
                                      env=dict(os.environ, CHECK_FAIL_FAST="1")).returncode
            except subprocess.TimeoutExpired:
                code = "timeout"
        if code == "timeout" or code == 0:
            return "missed", "MISSED %s %s %s: %s passed (%s)" % (row["name"], row["path"], row["operator"],
                                                                row["check"], code)
        return "caught", "CAUGHT %s %s %s by %s" % (row["name"], row["path"], row["operator"], row["check"])

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(plant, rows))
    for _, line in outcomes:
        print(line)
    caught = sum(1 for state, _ in outcomes if state == "caught")
    missed = sum(1 for state, _ in outcomes if state == "missed")
    print("%d passed, %d failed" % (caught, missed))
    sys.exit(1 if missed or caught < 3 else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="mode", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--rtl", type=int, default=3)
    drawing.add_argument("--constraints", type=int, default=1)
    running = sub.add_parser("run")
    running.add_argument("--timeout", type=int, default=900)
    running.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    draw(args) if args.mode == "draw" else run(args)


if __name__ == "__main__":
    main()
