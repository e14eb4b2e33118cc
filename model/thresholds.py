#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# thresholds.py : false entries and detection per search setting
# ---------------------------------------------------------------------------
import argparse
import itertools
import json
import math
import multiprocessing
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cross_root import WORST_PAIR, commit, random_user                     # noqa: E402
from figures import NOISE_RMS, PD_TARGET, PFA_TARGET, TA_TOLERANCE, snr_at       # noqa: E402
from prach_model import fixed, vectorized                                  # noqa: E402
from prach_model.detector import DEFAULT_ROOTS, Config                     # noqa: E402
from prach_model.generator import make_occasion                            # noqa: E402

CONFIDENCE = 0.95
OCCASIONS_PER_TASK = 16

# ---------------------------------------------------------------------------
# Settings swept from one draw
# ---------------------------------------------------------------------------
C1_VALUES = (0x0200, 0x0300, 0x0400)
C2_VALUES = (0x0180, 0x01A0, 0x01C0, 0x01E0, 0x0200, 0x0240)
MARGINS = (3.2, 4.0, 5.0, 6.0, 8.0)
RATIOS = (0x2000, 0x2800, 0x3000, 0x3400, 0x4000)
PREVIOUS_DEFAULTS = (0x0200, 0x0180, 3.2, 0x2000)

# ---------------------------------------------------------------------------
# Cases at 16 x 12, NCS 13, 15 kHz
# ---------------------------------------------------------------------------
BOUND_SNRS = tuple(range(-14, 11))
DETECTION_SNRS = tuple(range(-25, -14))
CASES = (
    ("noise", "default roots", DEFAULT_ROOTS, (None,)),
    ("noise", "roots 1 and 132", WORST_PAIR, (None,)),
    ("user", "default roots", DEFAULT_ROOTS, BOUND_SNRS),
    ("user", "roots 1 and 132", WORST_PAIR, BOUND_SNRS),
    ("detection", "default roots", DEFAULT_ROOTS, DETECTION_SNRS),
)


def default_setting():
    config = Config()
    return config.c1, config.c2, fixed.LEAK_MARGIN, config.cross_root


def setting_name(c1, c2, margin, ratio):
    return "C1 %.3f, C2 %.3f, margin %g, K 0x%04X" % (c1 / 256, c2 / 256, margin, ratio)


# ---------------------------------------------------------------------------
# Binomial bound
# ---------------------------------------------------------------------------
def binomial_cdf(failures, trials, rate):
    if rate <= 0.0:
        return 1.0
    if rate >= 1.0:
        return 0.0 if failures < trials else 1.0
    total = 0.0
    for i in range(failures + 1):
        total += math.exp(math.lgamma(trials + 1) - math.lgamma(i + 1) - math.lgamma(trials - i + 1)
                          + i * math.log(rate) + (trials - i) * math.log1p(-rate))
    return total


def upper_bound(failures, trials, confidence=CONFIDENCE):
    """One-sided Clopper-Pearson upper limit of a rate seen failures times in trials."""
    if trials == 0 or failures >= trials:
        return 1.0
    low, high = failures / trials, 1.0
    for _ in range(64):
        middle = 0.5 * (low + high)
        if binomial_cdf(failures, trials, middle) > 1.0 - confidence:
            low = middle
        else:
            high = middle
    return high


# ---------------------------------------------------------------------------
# Occasions
# ---------------------------------------------------------------------------
def draw(config, snr_db, count, rng):
    """Occasions [N, R, S, 139, 2] with one user at snr_db, or noise alone when snr_db is None."""
    occasions, truths = [], []
    level = NOISE_RMS * 10.0 ** ((snr_db or 0.0) / 20.0)
    for _ in range(count):
        users = [] if snr_db is None else [random_user(config, rng)]
        occasion, found = make_occasion(config, users, snr_db=snr_db or 0.0, signal_rms=level,
                                        rng=rng)
        occasions.append(occasion)
        truths.append(found[0] if found else None)
    return np.stack(occasions), truths


def allowed_entries(config, truths, ordinal, peak_n, origins):
    """The one entry of root ordinal that is no false entry: the user's window with TA in reach."""
    count, windows = peak_n.shape
    allowed = np.zeros((count, windows), dtype=bool)
    ta = vectorized.timing_advance(peak_n, origins, config.mu_prach, config.mu_ul)
    for row, truth in enumerate(truths):
        if truth is None or truth["root_ordinal"] != ordinal or truth["window"] >= windows:
            continue
        window = truth["window"]
        allowed[row, window] = abs(ta[row, window] - truth["ta"]) <= TA_TOLERANCE
    return allowed


def tally(occasions, truths, config, grid):
    """Detections and occasions with a false entry, int64 [C1, margin, K, C2, 2]."""
    c1_values, c2_values, margins, ratios = grid
    ordinals = [r for r in range(len(config.roots)) if fixed.windows_searched(config.ncs, r)]
    profiles = vectorized.root_profiles(occasions, [config.roots[r] for r in ordinals])

    # window peaks do not depend on the setting
    peaks, allowed = [], []
    for column, ordinal in enumerate(ordinals):
        peak_n, peak_p, origins = vectorized.window_peaks(profiles[:, column], config.ncs, ordinal)
        peaks.append((peak_n, peak_p))
        allowed.append(allowed_entries(config, truths, ordinal, peak_n, origins))

    counts = np.zeros((len(c1_values), len(margins), len(ratios), len(c2_values), 2),
                      dtype=np.int64)
    for a, c1 in enumerate(c1_values):
        limits = []
        for column in range(len(ordinals)):
            _, below, below_sum = vectorized.floor_stats(profiles[:, column], c1)
            limits.append(np.stack([vectorized.thresholds(below, below_sum, c2)
                                    for c2 in c2_values]))
        for b, margin in enumerate(margins):
            table = np.array(fixed.leak_table(margin), dtype=np.int64)
            searches = [{"keep": vectorized.survivors(peak_n, peak_p, limit, table),
                         "peak_p": peak_p} for (peak_n, peak_p), limit in zip(peaks, limits)]
            for c, ratio in enumerate(ratios):
                kept = vectorized.cross_root_keep(searches, ratio)
                detected = np.zeros((len(c2_values), len(truths)), dtype=bool)
                false = np.zeros((len(c2_values), len(truths)), dtype=bool)
                for keep, mine in zip(kept, allowed):
                    detected |= (keep & mine).any(axis=-1)
                    false |= (keep & ~mine).any(axis=-1)
                counts[a, b, c, :, 0] = detected.sum(axis=-1)
                counts[a, b, c, :, 1] = false.sum(axis=-1)
    return counts


def occasion_task(task):
    case, snr_db, count, seed, grid = task
    config = Config(roots=CASES[case][2])
    occasions, truths = draw(config, snr_db, count, np.random.default_rng(seed))
    return case, snr_db, tally(occasions, truths, config, grid), count


# ---------------------------------------------------------------------------
# Summaries
# ---------------------------------------------------------------------------
def bound_points(tallies, index):
    """(case, SNR, false, occasions, bound, detected) of every point the target applies to."""
    points = []
    for (case, snr_db), (counted, count) in sorted(tallies.items(), key=lambda item: (
            item[0][0], -999 if item[0][1] is None else item[0][1])):
        if CASES[case][0] == "detection":
            continue
        false = int(counted[index][1])
        points.append((case, snr_db, false, count, upper_bound(false, count),
                       int(counted[index][0])))
    return points


def detection_point(tallies, index):
    """SNR of 99 % detection with the default roots, interpolated over both SNR ranges."""
    curve = sorted((snr_db, counted[index][0] / count)
                   for (case, snr_db), (counted, count) in tallies.items()
                   if CASES[case][0] in ("detection", "user") and CASES[case][1] == "default roots")
    if not curve:
        return float("nan")
    return snr_at([snr for snr, _ in curve], [rate for _, rate in curve], PD_TARGET)


def meets(points):
    """Every false-entry bound at or below the target, and every user detected at 99 % or more."""
    return all(bound <= PFA_TARGET for _, _, _, _, bound, _ in points) and all(
        detected >= PD_TARGET * count for case, _, _, count, _, detected in points
        if CASES[case][0] == "user")


def point_lines(tallies, index):
    lines = ["| Case | SNR dB | occasions | false | rate | 95 % bound | detected |"]
    for case, snr_db, false, count, bound, detected in bound_points(tallies, index):
        kind, roots = CASES[case][:2]
        lines.append("| %s, %s | %s | %d | %d | %.4f | %.6f | %.4f |"
                     % (kind, roots, "-" if snr_db is None else "%d" % snr_db, count, false,
                        false / count, bound, detected / count))
    return lines


def sweep_lines(tallies, grid):
    lines = ["| C1 | C2 | margin | K | worst false, noise | worst false, default roots "
             "| worst false, roots 1 and 132 | 99 % detection dB | meets |"]
    c1_values, c2_values, margins, ratios = grid
    for a, b, c, d in itertools.product(range(len(c1_values)), range(len(margins)),
                                        range(len(ratios)), range(len(c2_values))):
        index = (a, b, c, d)
        points = bound_points(tallies, index)
        cells = []
        for kind, roots in (("noise", None), ("user", "default roots"),
                            ("user", "roots 1 and 132")):
            group = [p for p in points if CASES[p[0]][0] == kind
                     and (roots is None or CASES[p[0]][1] == roots)]
            if not group:
                cells.append("-")
                continue
            worst = max(group, key=lambda p: (p[2] / p[3], p[1] or 0))
            at = "" if worst[1] is None or not worst[2] else " at %d dB" % worst[1]
            cells.append("%d in %d%s" % (worst[2], worst[3], at))
        lines.append("| %.3f | %.3f | %g | 0x%04X | %s | %.1f | %s |"
                     % (c1_values[a] / 256, c2_values[d] / 256, margins[b], ratios[c],
                        " | ".join(cells), detection_point(tallies, index),
                        "yes" if meets(points) else "no"))
    return lines


def locate(grid, setting):
    """Index of a setting (C1, C2, margin, K) in the grid, or None."""
    c1_values, c2_values, margins, ratios = grid
    c1, c2, margin, ratio = setting
    if c1 in c1_values and c2 in c2_values and margin in margins and ratio in ratios:
        return (c1_values.index(c1), margins.index(margin), ratios.index(ratio),
                c2_values.index(c2))
    return None


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def number(text):
    return int(text, 0)


def main():
    parser = argparse.ArgumentParser(description="false entries and detection per search setting")
    parser.add_argument("--workers", type=int, default=6)
    parser.add_argument("--seed", type=int, default=20260)
    parser.add_argument("--count", type=int, default=3000,
                        help="occasions per noise and per one-user point from -14 to +10 dB")
    parser.add_argument("--detection-count", type=int, default=2000,
                        help="occasions per point from -25 to -15 dB")
    parser.add_argument("--scale", type=float, default=1.0, help="multiplies both counts")
    parser.add_argument("--output", default="build/model/thresholds.json")
    parser.add_argument("--check", action="store_true",
                        help="one setting against the target, exit 1 when a bound fails")
    parser.add_argument("--c1", type=number)
    parser.add_argument("--c2", type=number)
    parser.add_argument("--margin", type=float)
    parser.add_argument("--ratio", type=number, help="cross-root ratio K")
    parser.add_argument("--tallies", help="report from the output of an earlier sweep, no draw")
    args = parser.parse_args()

    chosen = default_setting()
    chosen = tuple(value if override is None else override for value, override in
                   zip(chosen, (args.c1, args.c2, args.margin, args.ratio)))
    if args.check:
        # the previous defaults ride along at no extra draw, for comparison
        grid = tuple(tuple(sorted({value, previous})) for value, previous in zip(
            (chosen[0], chosen[1], chosen[2], chosen[3]), PREVIOUS_DEFAULTS))
    else:
        grid = (C1_VALUES, C2_VALUES, MARGINS, RATIOS)

    if args.tallies:
        return report(args, chosen, *load(args.tallies))

    # every case draws its seeds, so a case gives the same occasions in either mode
    seeds = iter(np.random.SeedSequence(args.seed).generate_state(100000))
    tasks = []
    for case, (kind, _, _, snrs) in enumerate(CASES):
        total = args.detection_count if kind == "detection" else args.count
        total = max(1, int(round(total * args.scale)))
        for snr_db in snrs:
            for start in range(0, total, OCCASIONS_PER_TASK):
                seed = int(next(seeds))
                if args.check and kind == "detection":
                    continue
                tasks.append((case, snr_db, min(OCCASIONS_PER_TASK, total - start), seed, grid))

    # the cheap root pair first, so that an interrupted run holds whole points
    tasks.sort(key=lambda task: (CASES[task[0]][2] != WORST_PAIR, task[0]))
    started, revision = time.time(), commit()
    tallies = {}
    with multiprocessing.Pool(args.workers) as pool:
        for done, (case, snr_db, counted, count) in enumerate(
                pool.imap(occasion_task, tasks, chunksize=1), 1):
            old = tallies.get((case, snr_db), (0, 0))
            tallies[(case, snr_db)] = (old[0] + counted, old[1] + count)
            if done % 100 == 0:
                print("%d of %d tasks, %.0f s" % (done, len(tasks), time.time() - started),
                      file=sys.stderr)
                save(args.output + ".partial", grid, tallies, "partial run, %d of %d tasks"
                     % (done, len(tasks)))
    run_line = ("Run: commit %s, seed %d, scale %g, %d workers, %d tasks, %.0f s"
                % (revision, args.seed, args.scale, args.workers, len(tasks), time.time() - started))
    return report(args, chosen, grid, tallies, run_line)


def save(path, grid, tallies, text):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        json.dump({"text": text, "grid": grid, "cases": [case[:2] for case in CASES],
                   "tallies": {"%d %s" % (case, snr_db): {"count": count,
                                                          "tallies": counted.tolist()}
                               for (case, snr_db), (counted, count) in tallies.items()}},
                  handle, indent=1)


def load(path):
    with open(path) as handle:
        saved = json.load(handle)
    grid = tuple(tuple(values) for values in saved["grid"])
    tallies = {}
    for key, value in saved["tallies"].items():
        case, snr_db = key.split()
        tallies[(int(case), None if snr_db == "None" else int(snr_db))] = (
            np.array(value["tallies"], dtype=np.int64), value["count"])
    return grid, tallies, saved["text"].splitlines()[0] + " (tallies of %s)" % path


def report(args, chosen, grid, tallies, run_line):
    lines = [run_line, ""]
    shown = [chosen] if chosen == PREVIOUS_DEFAULTS else [PREVIOUS_DEFAULTS, chosen]
    for setting in shown:
        index = locate(grid, setting)
        if index is None:
            lines += ["%s: not in the grid" % setting_name(*setting), ""]
            continue
        detection = "" if args.check else ", 99 %% detection at %.1f dB" % detection_point(
            tallies, index)
        lines.append("Points at %s%s" % (setting_name(*setting), detection))
        lines += point_lines(tallies, index) + [""]
    if not args.check:
        lines.append("Every setting, worst occasion count with a false entry and its SNR")
        lines += sweep_lines(tallies, grid) + [""]

    failed = 0
    if args.check:
        check_lines, failed = release_check(tallies, grid, chosen)
        lines += check_lines
    text = "\n".join(lines)
    print(text)
    if args.tallies:
        return 1 if failed else 0
    save(args.output, grid, tallies, text)
    return 1 if failed else 0


def release_check(tallies, grid, setting):
    """Every expected point present, its false-entry bound within the target and the user found."""
    index = locate(grid, setting)
    if index is None:
        return ["%s: not in the tallies, FAIL" % setting_name(*setting)], 1
    lines, failed = [], 0
    for case, (kind, roots, _, snrs) in enumerate(CASES):
        if kind == "detection":
            continue
        for snr_db in snrs:
            where = "%s, %s%s" % (kind, roots, "" if snr_db is None else ", %d dB" % snr_db)
            if (case, snr_db) not in tallies:
                lines.append("%s: no result, FAIL" % where)
                failed += 1
                continue
            counted, count = tallies[(case, snr_db)]
            detected, false = (int(value) for value in counted[index])
            bound = upper_bound(false, count)
            ok = bound <= PFA_TARGET and (kind == "noise" or detected >= PD_TARGET * count)
            failed += not ok
            lines.append("%s: %d false in %d, bound %.6f against %.4f, detected %d: %s"
                         % (where, false, count, bound, PFA_TARGET, detected,
                            "PASS" if ok else "FAIL"))
    lines.append("%s: %d points failed, %s" % (setting_name(*setting), failed,
                                               "FAIL" if failed else "PASS"))
    return lines, failed


if __name__ == "__main__":
    sys.exit(main())
