# ---------------------------------------------------------------------------
# case_table.py : common steps of the tool test cases
# ---------------------------------------------------------------------------
import json
import os
import subprocess


def write_trellis(cells, folder, grade):
    speed = os.path.join(folder, "database", "ECP5", "timing", "speed_%d" % grade)
    os.makedirs(speed, exist_ok=True)
    json.dump(cells, open(os.path.join(speed, "cells.json"), "w"))
    return folder


def run_command(command, root):
    return subprocess.run(command, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


# cases: (name, command or finished result, expected exit status, expected line)
def run_table(cases, root, work):
    passed = failed = 0
    for name, command, want, expected in cases:
        result = run_command(command, root) if isinstance(command, list) else command
        with open(os.path.join(work, name + ".log"), "w") as log:
            log.write(result.stdout)
        found = [line for line in result.stdout.splitlines() if expected in line]
        if result.returncode == want and found and "Traceback" not in result.stdout:
            passed += 1
            print("PASS %s: %s" % (name, found[0].strip()))
        else:
            failed += 1
            print("FAIL %s: exit %d, expected %d and '%s', see %s"
                  % (name, result.returncode, want, expected, log.name))
    return passed, failed
