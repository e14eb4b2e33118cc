#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# latency_check.py : report latency of the full-size run against 500 us
# ---------------------------------------------------------------------------
import re
import sys

LIMIT_US = 500.0


def main():
    with open(sys.argv[1]) as handle:
        text = handle.read()
    latencies = [float(v) for v in re.findall(r"last bin to report start ([0-9.]+) us", text)]
    processing = [float(v) for v in re.findall(r"processing ([0-9.]+) us", text)]
    if len(latencies) < 2 or len(processing) < 2:
        print("latency: fewer than two occasions measured")
        return 1
    worst = max(latencies)
    print("latency: worst %.1f us against %.0f us, processing %s us"
          % (worst, LIMIT_US, ", ".join("%.1f" % p for p in processing)))
    return 0 if worst <= LIMIT_US else 1


if __name__ == "__main__":
    sys.exit(main())
