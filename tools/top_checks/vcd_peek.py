#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# vcd_peek.py : value changes of chosen signals in a VCD
# ---------------------------------------------------------------------------
import sys


def main():
    path, patterns = sys.argv[1], sys.argv[2:]
    limit = 40
    codes, scope = {}, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope + [words[4]])
                if any(p in name for p in patterns):
                    codes.setdefault(words[3], []).append(name)
            elif words[0] == "$enddefinitions":
                break
        counts = {}
        time = 0
        for line in handle:
            if line.startswith("#"):
                time = int(line[1:])
                continue
            if line[0] in "01xz":
                value, code = line[0], line[1:].strip()
            elif line[0] == "b":
                value, code = line.split()
                value = value[1:]
            else:
                continue
            if code in codes:
                for name in codes[code]:
                    counts[name] = counts.get(name, 0) + 1
                    if counts[name] <= limit:
                        print("%12.3f ns %-50s %s" % (time / 1000.0, name, value))


if __name__ == "__main__":
    main()
