#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_checks.py : run the CI checks and summarize them
# ---------------------------------------------------------------------------
import argparse
import concurrent.futures
import os
import shlex
import subprocess
import sys
import time

MANIFEST = "tests/checks.txt"
KNOWN = "tests/known_failures.txt"


def read_table(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip() if not line.lstrip().startswith("#") else ""
            if not text:
                continue
            if "|" not in text:
                sys.exit("%s:%d: no '|' separator" % (path, number))
            name, rest = [part.strip() for part in text.split("|", 1)]
            rows.append((name, rest))
    return rows


def run_one(name, command, timeout):
    log = "build/checks/%s.log" % name
    start = time.time()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return code, time.time() - start, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--jobs", type=int, default=6)
    args = parser.parse_args()

    checks = read_table(MANIFEST)
    known = dict(read_table(KNOWN)) if os.path.exists(KNOWN) else {}
    unknown = [name for name in known if name not in dict(checks)]
    if unknown:
        sys.exit("run_checks: known failure without a check: " + " ".join(unknown))

    os.makedirs("build/checks", exist_ok=True)
    selected = [(name, command) for name, command in checks if args.only is None or name in args.only]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, name, command, args.timeout) for name, command in selected]
        results = [future.result() for future in futures]

    passed, failed, expected, surprises = [], [], [], []
    for (name, _), (code, seconds, log) in zip(selected, results):
        ok = code == 0
        if name in known:
            state = "XPASS" if ok else "XFAIL"
            (surprises if ok else expected).append(name)
        else:
            state = "PASS" if ok else "FAIL"
            (passed if ok else failed).append(name)
        print("%-6s %-32s %7.1f s  %s" % (state, name, seconds, "" if ok else "(exit %s, log %s)" % (code, log)),
              flush=True)
        if not ok and name not in known:
            with open(log) as handle:
                tail = handle.read().splitlines()[-25:]
            print("\n".join("    " + line for line in tail), flush=True)

    for name in expected:
        print("known failure %s: %s" % (name, known[name]))
    for name in surprises:
        print("known failure %s now passes; take it off %s" % (name, KNOWN))
    total_failed = len(failed) + len(surprises)
    print("%d passed, %d failed, %d skipped" % (len(passed), total_failed, len(expected)))
    sys.exit(1 if total_failed else 0)


if __name__ == "__main__":
    main()
