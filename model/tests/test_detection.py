# ---------------------------------------------------------------------------
# test_detection.py : generated preambles through the detector
# ---------------------------------------------------------------------------
import numpy as np
import pytest

from prach_model import detector, fixed, generator, vectorized
from prach_model.detector import Config
from prach_model.generator import User

NZC = 139
NFFT = 192
SNR_DB = 30.0
SYMBOL_US = 2048 * 64 / (480e3 * 4096) * 1e6


def window_of(config, index):
    per_root = fixed.windows_per_root(config.ncs)
    ordinal, v = divmod(index, per_root)
    origin, start, length = fixed.window(config.ncs, v)
    return ordinal, origin, start, length


def largest_ta(config, index):
    # keep the true peak at least one sample inside the window end
    _, origin, start, length = window_of(config, index)
    return int((start + length - 1 - NFFT * origin / NZC) / 1.5)


def detect_batch(config, cases, seed=0):
    occasions = []
    for number, (index, delay) in enumerate(cases):
        occasion, _ = generator.make_occasion(config, [User(index=index, delay=delay)],
                                              snr_db=SNR_DB, seed=seed + number)
        occasions.append(occasion)
    _, _, found = vectorized.detect_occasions(np.stack(occasions), config)
    return found


def own_root_entries(config, index, entries):
    per_root = fixed.windows_per_root(config.ncs)
    return [(entry["index"], entry["ta"]) for entry in entries
            if entry["index"] // per_root == index // per_root]


# ---------------------------------------------------------------------------
# Shifts and delays
# ---------------------------------------------------------------------------
def test_every_preamble_at_ncs_13_through_fixed_path():
    config = Config(streams=1, repetitions=1, ncs=13, scs=0, mu_ul=0)
    for index in range(10):
        ta = index % 4
        occasion, _ = generator.make_occasion(config, [User(index=index, delay=ta / 128)],
                                              snr_db=SNR_DB, seed=index)
        result = detector.detect_occasion(occasion, config)
        assert own_root_entries(config, index, result["entries"]) == [(index, ta)]


def test_every_preamble_at_ncs_13():
    config = Config(streams=2, repetitions=1, ncs=13, scs=1, mu_ul=1)
    assert config.preamble_count() == 64
    cases = [(index, (3 * index) % (largest_ta(config, index) + 1)) for index in range(64)]
    found = detect_batch(config, [(index, ta / 128) for index, ta in cases], seed=100)
    for (index, ta), entries in zip(cases, found):
        assert own_root_entries(config, index, entries) == [(index, ta)], "index %d" % index


@pytest.mark.parametrize("ncs", [2, 13, 15, 17, 0])
def test_delay_sweep(ncs):
    config = Config(streams=2, repetitions=1, ncs=ncs, scs=0, mu_ul=0)
    per_root = fixed.windows_per_root(ncs)
    last = fixed.windows_searched(ncs, 0) - 1
    indices = sorted({0, 1 % per_root, last, min(3 * per_root + 1, config.preamble_count() - 1)})
    cases = []
    for index in indices:
        cases += [(index, ta) for ta in range(largest_ta(config, index) + 1)]
    assert len(cases) >= 2
    found = detect_batch(config, [(index, ta / 128) for index, ta in cases], seed=ncs * 1000)
    for (index, ta), entries in zip(cases, found):
        assert own_root_entries(config, index, entries) == [(index, ta)], \
            "NCS %d index %d TA %d" % (ncs, index, ta)


# ---------------------------------------------------------------------------
# Uplink spacing
# ---------------------------------------------------------------------------
def spacing_cases():
    cases = []
    for mu_prach in (0, 1):
        for mu_ul in (0, 1, 2):
            if mu_ul < mu_prach - 1:
                continue
            # off-grid delays are exact only while a sample is shorter than a TA step
            grid = 1 if mu_ul <= mu_prach else 2 ** (mu_ul - mu_prach + 1)
            for ta in range(0, 11 * grid, grid):
                cases.append((mu_prach, mu_ul, ta * 2.0 ** (mu_prach - mu_ul) / 128, ta))
    return cases


@pytest.mark.parametrize("mu_prach, mu_ul", [(0, 0), (0, 1), (0, 2), (1, 0), (1, 1), (1, 2)])
def test_ta_in_uplink_steps(mu_prach, mu_ul):
    cases = [case for case in spacing_cases() if case[:2] == (mu_prach, mu_ul)]
    config = Config(streams=2, repetitions=1, ncs=0, scs=mu_prach, mu_ul=mu_ul)
    found = detect_batch(config, [(2, delay) for _, _, delay, _ in cases], seed=7)
    for (_, _, delay, ta), entries in zip(cases, found):
        assert own_root_entries(config, 2, entries) == [(2, ta)], "delay %.5f" % delay


@pytest.mark.parametrize("mu_prach, mu_ul, ta", [(1, 0, 2), (1, 1, 4), (0, 0, 2)])
def test_one_microsecond_round_trip(mu_prach, mu_ul, ta):
    config = Config(streams=2, repetitions=1, ncs=13, scs=mu_prach, mu_ul=mu_ul)
    delay = 1.0 / (SYMBOL_US / 2 ** mu_prach)
    found = detect_batch(config, [(0, delay)], seed=3)
    assert own_root_entries(config, 0, found[0]) == [(0, ta)]


# ---------------------------------------------------------------------------
# NCS = 0
# ---------------------------------------------------------------------------
def test_ncs_zero_one_window_per_root():
    config = Config(streams=2, repetitions=1, ncs=0, scs=0, mu_ul=0)
    assert config.preamble_count() == 8
    assert [fixed.window(0, 0)] == [(0, 0, NFFT)]
    cases = [(ordinal, 100 - 12 * ordinal) for ordinal in range(8)]
    found = detect_batch(config, [(index, ta / 128) for index, ta in cases], seed=50)
    for (index, ta), entries in zip(cases, found):
        assert own_root_entries(config, index, entries) == [(index, ta)]
        assert all(entry["index"] < 8 for entry in entries)


# ---------------------------------------------------------------------------
# Several users
# ---------------------------------------------------------------------------
def test_several_users_on_different_roots_and_shifts():
    config = Config(streams=4, repetitions=2, ncs=13, scs=1, mu_ul=1)
    users = [User(index=3, delay=2 / 128), User(index=17, delay=5 / 128, power_db=-3.0),
             User(index=42, delay=0.0, power_db=2.0), User(index=61, delay=8 / 128)]
    occasion, _ = generator.make_occasion(config, users, snr_db=25.0, seed=12)
    result = detector.detect_occasion(occasion, config)
    found = {entry["index"]: entry["ta"] for entry in result["entries"]}
    for user, ta in zip(users, (2, 5, 0, 8)):
        assert found.get(user.index) == ta, "index %d" % user.index
    assert [entry["index"] for entry in result["entries"]] \
        == sorted(entry["index"] for entry in result["entries"])
