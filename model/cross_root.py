#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cross_root.py : ripple bound and cross-root rule figures
# ---------------------------------------------------------------------------
import argparse
import json
import math
import multiprocessing
import os
import subprocess
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from figures import NOISE_RMS, TA_TOLERANCE, chunks, run            # noqa: E402
from prach_model import fixed, ripple, vectorized                   # noqa: E402
from prach_model.detector import DEFAULT_ROOTS, Config               # noqa: E402
from prach_model.generator import User, make_occasion, preamble_bins  # noqa: E402

RATIOS = (0x0000, 0x0D00, 0x1000, 0x1400, 0x1800, 0x1A00, 0x1C00, 0x2000, 0x2400, 0x2800, 0x3400)
PAIR_GAPS = (0, 6, 10, 15)

# roots 1 and 132 give q = 21, the worst pair of all
WORST_PAIR = (1, 132)


class Setup:
    def __init__(self, name, streams, repetitions, c2, roots, snrs, pair_snr, count):
        self.name, self.c2, self.roots = name, c2, roots
        self.size = (streams, repetitions)
        self.snrs, self.pair_snr, self.count = snrs, pair_snr, count

    def config(self):
        return Config(streams=self.size[0], repetitions=self.size[1], ncs=13, c2=self.c2,
                      roots=self.roots)


SETUPS = [
    Setup("16 x 12", 16, 12, 0x0180, DEFAULT_ROOTS, list(range(-14, -1)) + [0, 10], 0, 2000),
    Setup("16 x 12, roots 1 and 132", 16, 12, 0x0180, WORST_PAIR, list(range(-14, -1)) + [0, 10],
          0, 2000),
    Setup("2 x 1", 2, 1, 0x0A60, DEFAULT_ROOTS, [-5, 0, 5, 10, 20], 10, 20000),
    Setup("16 x 12, roots 1 and 132", 16, 12, 0x01C0, WORST_PAIR, list(range(-14, -1)) + [0, 10],
          0, 2000),
    Setup("16 x 12, roots 1 and 132", 16, 12, 0x0200, WORST_PAIR, list(range(-14, -1)) + [0, 10],
          0, 2000),
]

# ---------------------------------------------------------------------------
# Ripple bound
# ---------------------------------------------------------------------------
def bound_lines():
    lines = ["Cross-root ripple over own-root peak, full precision, %d offsets per sample"
             % ripple.STEPS]
    rows = []
    for q in range(1, fixed.NZC):
        ratios = ripple.ratio_by_offset(q)
        rows.append((float(ratios.max()), q, float(ratios[0])))
    rows.sort(reverse=True)
    lines.append("| q | worst ratio | dB | on the grid, dB |")
    for ratio, q, on_grid in rows[:6] + rows[-2:]:
        lines.append("| %d | %.5f | %.2f | %.2f |" % (q, ratio, 10 * math.log10(ratio),
                                                      10 * math.log10(on_grid)))
    worst, q, offset = ripple.worst_ratio()
    lines.append("Every pair of roots 1 to 138: %.5f (%.2f dB) at q = %d, offset %.3f"
                 % (worst, 10 * math.log10(worst), q, offset))
    worst, q, offset = ripple.worst_ratio(DEFAULT_ROOTS)
    lines.append("Default roots: %.5f (%.2f dB) at q = %d, offset %.3f"
                 % (worst, 10 * math.log10(worst), q, offset))
    direct = max(ripple.pair_ratio(a, b, lambda u: preamble_bins(u, 0))
                 for a in DEFAULT_ROOTS for b in DEFAULT_ROOTS if a != b)
    lines.append("Default roots from the generator's bins, pair by pair: %.5f" % direct)
    return lines


# ---------------------------------------------------------------------------
# Occasions
# ---------------------------------------------------------------------------
def random_user(config, rng, power_db=0.0, exclude_root=None):
    span = (config.ncs - 2) / fixed.NZC
    per_root = fixed.windows_per_root(config.ncs)
    while True:
        index = int(rng.integers(config.preamble_count()))
        if exclude_root is None or index // per_root != exclude_root:
            return User(index, float(rng.random() * span), power_db)


def searched(config, occasions):
    profiles = vectorized.root_profiles(np.stack(occasions), config.roots)
    return [vectorized.search_roots(profiles[:, ordinal], ordinal, config.ncs, config.c1,
                                    config.c2, config.mu_prach, config.mu_ul)
            for ordinal in range(len(config.roots))]


def hits(searches, kept, truth):
    """Occasions where the user's own window is kept with a TA within one step, bool [N]."""
    rows = np.arange(len(truth))
    found = np.zeros(len(truth), dtype=bool)
    for ordinal, (search, keep) in enumerate(zip(searches, kept)):
        mine = np.array([t["root_ordinal"] == ordinal for t in truth])
        if not mine.any():
            continue
        window = np.minimum([t["window"] for t in truth], keep.shape[1] - 1)
        ta = np.array([t["ta"] for t in truth])
        ok = np.abs(search["ta"][rows, window] - ta) <= TA_TOLERANCE
        found |= mine & keep[rows, window] & ok
    return found


def others(kept, truths, root=None):
    """Occasions with a kept entry that no user sent, on any root or only on or off the given one."""
    false = np.zeros(kept[0].shape[0], dtype=bool)
    for ordinal, keep in enumerate(kept):
        keep = keep.copy()
        for truth in truths:
            mine = np.array([t["root_ordinal"] == ordinal for t in truth])
            window = np.minimum([t["window"] for t in truth], max(keep.shape[1] - 1, 0))
            if keep.shape[1]:
                keep[mine, window[mine]] = False
        if root is not None:
            on_root = np.array([t["root_ordinal"] == ordinal for t in truths[0]])
            keep &= (on_root if root else ~on_root)[:, None]
        false |= keep.any(axis=-1)
    return false


def strong_task(task):
    setup, snr_db, count, seed = task
    rng = np.random.default_rng(seed)
    config = SETUPS[setup].config()
    occasions, truth = [], []
    for _ in range(count):
        occasion, found = make_occasion(config, [random_user(config, rng)], snr_db=snr_db,
                                        signal_rms=NOISE_RMS * 10.0 ** (snr_db / 20.0), rng=rng)
        occasions.append(occasion)
        truth.append(found[0])
    searches = searched(config, occasions)
    tallies = np.zeros((len(RATIOS), 3), dtype=np.int64)
    for k, ratio in enumerate(RATIOS):
        kept = vectorized.cross_root_keep(searches, ratio)
        tallies[k] = [hits(searches, kept, truth).sum(),
                      others(kept, [truth], root=False).sum(),
                      others(kept, [truth], root=True).sum()]
    return "strong", setup, snr_db, tallies, count


def pair_task(task):
    setup, gap_db, count, seed = task
    rng = np.random.default_rng(seed)
    config = SETUPS[setup].config()
    per_root = fixed.windows_per_root(config.ncs)
    snr_db = SETUPS[setup].pair_snr
    occasions, strong, weak = [], [], []
    for _ in range(count):
        first = random_user(config, rng)
        second = random_user(config, rng, -gap_db, exclude_root=first.index // per_root)
        occasion, found = make_occasion(config, [first, second], snr_db=snr_db,
                                        signal_rms=NOISE_RMS * 10.0 ** (snr_db / 20.0), rng=rng)
        occasions.append(occasion)
        strong.append(found[0])
        weak.append(found[1])
    searches = searched(config, occasions)
    tallies = np.zeros((len(RATIOS), 4), dtype=np.int64)
    for k, ratio in enumerate(RATIOS):
        kept = vectorized.cross_root_keep(searches, ratio)
        first, second = hits(searches, kept, strong), hits(searches, kept, weak)
        tallies[k] = [first.sum(), second.sum(), (first & second).sum(),
                      others(kept, [strong, weak]).sum()]
    return "pair", setup, gap_db, tallies, count


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def commit():
    try:
        return subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def table(heading, key, tallies, columns, cell):
    lines = [heading, "| %s | occasions | " % key
             + " | ".join("K 0x%04X" % ratio for ratio in RATIOS) + " |"]
    for point in sorted(tallies):
        counted, count = tallies[point]
        lines.append("| %d | %d | " % (point, count)
                     + " | ".join(cell(row, count) for row in counted[:, columns]) + " |")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="cross-root ripple bound and rule figures")
    parser.add_argument("--workers", type=int, default=6)
    parser.add_argument("--seed", type=int, default=20250)
    parser.add_argument("--scale", type=float, default=1.0, help="multiplies every occasion count")
    parser.add_argument("--setups", default=",".join(str(n) for n in range(len(SETUPS))),
                        help="setup numbers to run, comma separated")
    parser.add_argument("--output", default="build/model/cross_root.json")
    args = parser.parse_args()
    selected = [int(number) for number in args.setups.split(",")]

    seeds = iter(np.random.SeedSequence(args.seed).generate_state(100000))
    started = time.time()
    lines = bound_lines() + [""]

    tasks_strong, tasks_pair = [], []
    for number, setup in enumerate(SETUPS):
        total = max(1, int(setup.count * args.scale))
        for snr in setup.snrs:
            tasks_strong += [(number, snr, n, int(next(seeds))) for n in chunks(total, setup.size)]
        for gap in PAIR_GAPS:
            tasks_pair += [(number, gap, n, int(next(seeds))) for n in chunks(total, setup.size)]

    # every setup draws its seeds, so a setup gives the same occasions alone or with others
    tasks_strong = [task for task in tasks_strong if task[0] in selected]
    tasks_pair = [task for task in tasks_pair if task[0] in selected]
    with multiprocessing.Pool(args.workers) as pool:
        results = run(pool, tasks_strong, strong_task) + run(pool, tasks_pair, pair_task)
    tallies = {}
    for kind, setup, point, counted, count in results:
        old = tallies.get((kind, setup, point), (0, 0))
        tallies[(kind, setup, point)] = (old[0] + counted, old[1] + count)

    lines.insert(0, "Run: commit %s, seed %d, scale %g, setups %s, %d workers, %.0f s"
                 % (commit(), args.seed, args.scale, ",".join(str(n) for n in selected),
                    args.workers,
                    time.time() - started))
    lines.insert(1, "")
    rate = lambda row, count: "%.4f" % (row[0] / count)               # noqa: E731
    summary = {}
    for number in selected:
        setup = SETUPS[number]
        name = "%s, C1 2.0, C2 %.3f" % (setup.name, setup.c2 / 256)
        strong = {point: value for (kind, where, point), value in tallies.items()
                  if kind == "strong" and where == number}
        pair = {point: value for (kind, where, point), value in tallies.items()
                if kind == "pair" and where == number}
        lines += table("One user, %s: false alarms on other roots" % name, "SNR dB", strong,
                       [1], rate)
        lines += table("One user, %s: false alarms on its own root" % name, "SNR dB", strong,
                       [2], rate)
        lines += table("One user, %s: detection" % name, "SNR dB", strong, [0], rate)
        heading = "Two users on different roots, %s, stronger at %d dB" % (name, setup.pair_snr)
        lines += table(heading + ": stronger detected", "gap dB", pair, [0], rate)
        lines += table(heading + ": weaker detected", "gap dB", pair, [1], rate)
        lines += table(heading + ": false alarms", "gap dB", pair, [3], rate)
        for (kind, where, point), (counted, count) in tallies.items():
            if where == number:
                summary["%s, setup %d, %d" % (kind, number, point)] = {
                    "count": int(count), "tallies": counted.tolist()}

    text = "\n".join(lines)
    print(text)
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        json.dump({"text": text, "ratios": list(RATIOS), "summary": summary}, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
