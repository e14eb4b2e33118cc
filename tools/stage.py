#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stage.py : rerun a flow stage when its inputs' content changes
# ---------------------------------------------------------------------------
import argparse
import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    total = hashlib.sha256()
    total.update(command.encode())
    for path in sorted(set(paths)):
        total.update(path.encode())
        with open(path, "rb") as handle:
            total.update(hashlib.sha256(handle.read()).digest())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("-i", "--inputs", nargs="*", default=[])
    parser.add_argument("-f", "--filelist", action="append", default=[])
    parser.add_argument("-o", "--outputs", nargs="*", default=[])
    argv = sys.argv[1:]
    if "--" not in argv:
        sys.exit("stage: no command after --")
    split = argv.index("--")
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        sys.exit("stage: no command")
    inputs = list(args.inputs)
    for listing in args.filelist:
        inputs.append(listing)
        with open(listing) as handle:
            inputs += [line.split("#")[0].strip() for line in handle if line.split("#")[0].strip()]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        sys.exit("stage: missing input " + " ".join(missing))

    key = digest(inputs, " ".join(command))
    outputs_present = all(os.path.exists(path) for path in args.outputs)
    if outputs_present and os.path.exists(args.stamp):
        with open(args.stamp) as handle:
            if handle.read().strip() == key:
                print("stage: %s is up to date" % args.stamp)
                return

    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(result.returncode)
    for path in args.outputs:
        if not os.path.exists(path):
            sys.exit("stage: %s did not produce %s" % (command[0], path))
    with open(args.stamp, "w") as handle:
        handle.write(key + "\n")


if __name__ == "__main__":
    main()
