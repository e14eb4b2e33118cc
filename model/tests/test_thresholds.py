# ---------------------------------------------------------------------------
# test_thresholds.py : setting sweep against the fixed-point search
# ---------------------------------------------------------------------------
import math
import os
import sys

import numpy as np
import pytest

from prach_model import detector, fixed, generator
from prach_model.detector import Config

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import thresholds  # noqa: E402

GRID = ((0x0200, 0x0400), (0x0300, 0x0500, 0x0A60), (3.2, 6.0), (0x0000, 0x2000, 0x4000))


# ---------------------------------------------------------------------------
# Binomial bound
# ---------------------------------------------------------------------------
def test_bound_of_no_failure_is_closed_form():
    for trials in (60, 2996, 10000):
        assert thresholds.upper_bound(0, trials) == pytest.approx(1 - 0.05 ** (1 / trials),
                                                                  rel=1e-9)


def test_bound_at_the_target():
    assert thresholds.upper_bound(0, 2995) <= 1e-3 < thresholds.upper_bound(0, 2994)
    assert thresholds.upper_bound(1, 4742) <= 1e-3 < thresholds.upper_bound(1, 4741)
    assert thresholds.upper_bound(5, 5) == 1.0


def test_bound_meets_its_confidence():
    rate = thresholds.upper_bound(3, 200)
    assert thresholds.binomial_cdf(3, 200, rate) == pytest.approx(0.05, abs=1e-9)
    assert math.isclose(thresholds.binomial_cdf(0, 10, 0.1), 0.9 ** 10)


# ---------------------------------------------------------------------------
# Tallies against the fixed-point path, setting by setting
# ---------------------------------------------------------------------------
def fixed_tally(profiles, truth, config, margin, monkeypatch):
    monkeypatch.setattr(fixed, "LEAK_TABLE", fixed.leak_table(margin))
    searches = [fixed.search_root(profile, ordinal, config.ncs, config.c1, config.c2,
                                  config.mu_prach, config.mu_ul)
                for ordinal, profile in enumerate(profiles)]
    entries = detector.result_from_searches(profiles, searches, config.cross_root)["entries"]
    mine = [e for e in entries if truth is not None and e["index"] == truth["index"]
            and abs(e["ta"] - truth["ta"]) <= thresholds.TA_TOLERANCE]
    return len(mine) > 0, len(entries) > len(mine)


@pytest.mark.parametrize("snr_db", [None, 10.0])
def test_tally_equals_fixed_search(snr_db, monkeypatch):
    config = Config(streams=2, repetitions=1)
    occasions, truths = thresholds.draw(config, snr_db, 6, np.random.default_rng(41))
    counts = thresholds.tally(occasions, truths, config, GRID)
    profiles = [[fixed.root_profile(generator.occasion_vectors(occasion), u) for u in config.roots]
                for occasion in occasions]
    c1_values, c2_values, margins, ratios = GRID
    seen = np.zeros(2, dtype=np.int64)
    for a, c1 in enumerate(c1_values):
        for b, margin in enumerate(margins):
            for c, ratio in enumerate(ratios):
                for d, c2 in enumerate(c2_values):
                    setting = Config(streams=2, repetitions=1, c1=c1, c2=c2, cross_root=ratio)
                    expected = np.zeros(2, dtype=np.int64)
                    for occasion_profiles, truth in zip(profiles, truths):
                        expected += fixed_tally(occasion_profiles, truth, setting, margin,
                                                monkeypatch)
                    assert counts[a, b, c, d].tolist() == expected.tolist()
                    seen += expected
    assert seen[1] > 0 and (snr_db is None) == (seen[0] == 0)


# ---------------------------------------------------------------------------
# Release check on planted tallies
# ---------------------------------------------------------------------------
def clean_tallies(count=3000):
    tallies = {}
    for case, (kind, _, _, snrs) in enumerate(thresholds.CASES):
        for snr_db in snrs:
            found = 0 if kind == "noise" else count
            tallies[(case, snr_db)] = (np.array([[[[[found, 0]]]]], dtype=np.int64), count)
    return tallies


SETTING = (0x0200, 0x01C0, 6.0, 0x2800)
ONE = tuple((value,) for value in SETTING)


def test_release_check_passes_clean_points():
    lines, failed = thresholds.release_check(clean_tallies(), ONE, SETTING)
    assert failed == 0 and lines[-1].endswith("PASS")


@pytest.mark.parametrize("plant", ["false entry", "missing point", "short count", "missed user",
                                   "other setting"])
def test_release_check_fails_planted_faults(plant):
    tallies = clean_tallies()
    case = 3
    counted, count = tallies[(case, -9)]
    if plant == "false entry":
        counted[..., 1] = 2
    elif plant == "missing point":
        del tallies[(case, -9)]
    elif plant == "short count":
        tallies[(case, -9)] = (counted * 2994 // 3000, 2994)
    elif plant == "missed user":
        counted[..., 0] = int(0.98 * count)
    setting = SETTING if plant != "other setting" else (0x0200, 0x0180, 6.0, 0x2800)
    lines, failed = thresholds.release_check(tallies, ONE, setting)
    assert failed >= 1 and lines[-1].endswith("FAIL")
