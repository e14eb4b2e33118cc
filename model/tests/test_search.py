# ---------------------------------------------------------------------------
# test_search.py : floor, windows and leakage rules of the peak search
# ---------------------------------------------------------------------------
import numpy as np
import pytest

from prach_model import fixed, generator, vectorized
from prach_model.detector import Config
from prach_model.generator import User

NFFT = 192
NO_DETECT = (1 << 48) - 1
C1_DEFAULT = 0x200
C2_DEFAULT = 0x180


def search(profile, ordinal=0, ncs=13, c1=C1_DEFAULT, c2=C2_DEFAULT, mu_prach=0, mu_ul=0):
    return fixed.search_root(profile, ordinal, ncs, c1, c2, mu_prach, mu_ul)


def spiked(spikes, floor=1000):
    profile = [floor] * NFFT
    for n, power in spikes.items():
        profile[n] = power
    return profile


def reported(result):
    return [(entry["index"], entry["delay"]) for entry in result["entries"]]


# ---------------------------------------------------------------------------
# Floor and threshold
# ---------------------------------------------------------------------------
FLOOR_CASES = [
    # profile, C1, C2, T1, K, B, threshold
    ([10] * 190 + [1000, 2000], 0x200, 0x180, 51, 190, 1900, 15),
    ([7] * 191 + [100], 0x200, 0x180, 14, 191, 1337, 10),
    ([100] * 192, 0x080, 0x180, 50, 0, 0, NO_DETECT),
    ([0] * 192, 0x200, 0x180, 0, 192, 0, 0),
    ([1 << 46] * 192, 0x100, 0xFFFF, 1 << 46, 192, 192 << 46, NO_DETECT),
    ([1000] * 190 + [1500, 1501], 0x100, 0x180, 1005, 190, 190000, 1500),
]


@pytest.mark.parametrize("case", FLOOR_CASES)
def test_floor_and_threshold(case):
    profile, c1, c2, t1, count, below_sum, threshold = case
    assert fixed.floor_threshold(profile, c1, c2) == (t1, count, below_sum, threshold)
    result = search(profile, c1=c1, c2=c2)
    assert (result["t1"], result["count"], result["below_sum"], result["threshold"]) \
        == (t1, count, below_sum, threshold)


def test_no_entry_when_k_is_zero():
    profile = [100] * NFFT
    profile[5] = 101
    result = search(profile, c1=0x040)
    assert result["count"] == 0
    assert result["threshold"] == NO_DETECT
    assert result["entries"] == []


def test_candidate_must_exceed_threshold():
    # threshold is exactly 1500 here, see the last floor case
    profile = spiked({8: 1500, 110: 1501})
    result = search(profile, c1=0x100)
    assert result["threshold"] == 1500
    assert reported(result) == [(5, 110)]


# ---------------------------------------------------------------------------
# Windows
# ---------------------------------------------------------------------------
WINDOW_CASES = [
    # NCS, v, origin, start, length
    (0, 0, 0, 0, 192),
    (2, 0, 0, 0, 2), (2, 1, 137, 189, 3), (2, 68, 3, 4, 2),
    (13, 0, 0, 0, 17), (13, 1, 126, 174, 18), (13, 9, 22, 30, 18),
    (15, 0, 0, 0, 20), (15, 1, 124, 171, 21), (15, 8, 19, 26, 20),
    (17, 0, 0, 0, 23), (17, 1, 122, 168, 24), (17, 7, 20, 27, 24),
    (69, 0, 0, 0, 95), (69, 1, 70, 96, 96),
]

WINDOWS_PER_ROOT = {0: 1, 2: 69, 13: 10, 15: 9, 17: 8, 69: 2}

SEARCHED = {
    0: [1] * 8,
    2: [64, 0, 0, 0, 0, 0, 0, 0],
    13: [10, 10, 10, 10, 10, 10, 4, 0],
    15: [9, 9, 9, 9, 9, 9, 9, 1],
    17: [8] * 8,
    69: [2] * 8,
}


@pytest.mark.parametrize("case", WINDOW_CASES)
def test_window_start_and_length(case):
    ncs, v, origin, start, length = case
    assert fixed.window(ncs, v) == (origin, start, length)


def test_windows_per_root_and_cut():
    for ncs, per_root in WINDOWS_PER_ROOT.items():
        assert fixed.windows_per_root(ncs) == per_root
        assert [fixed.windows_searched(ncs, r) for r in range(8)] == SEARCHED[ncs]


def covering_window(ncs, n, ordinal):
    if ncs == 0:
        return 0
    for v in range(SEARCHED[ncs][ordinal]):
        origin = (139 - v * ncs) % 139
        if 192 * origin // 139 <= n < 192 * (origin + ncs) // 139:
            return v
    return None


@pytest.mark.parametrize("ncs", sorted(WINDOWS_PER_ROOT))
def test_single_peak_lands_in_its_window(ncs):
    for ordinal in (0, 6):
        for n in range(NFFT):
            result = search(spiked({n: 10 ** 6}), ordinal=ordinal, ncs=ncs)
            v = covering_window(ncs, n, ordinal)
            if v is None:
                assert result["entries"] == [], "NCS %d sample %d" % (ncs, n)
            else:
                index = ordinal * WINDOWS_PER_ROOT[ncs] + v
                assert reported(result) == [(index, n)], "NCS %d sample %d" % (ncs, n)


@pytest.mark.parametrize("ncs", sorted(WINDOWS_PER_ROOT))
def test_sixty_four_preamble_cut_across_roots(ncs):
    # equal peaks at every window start can never suppress one another
    per_root = WINDOWS_PER_ROOT[ncs]
    profile = [1000] * NFFT
    for v in range(per_root):
        profile[fixed.window(ncs, v)[1]] = 10 ** 7
    indices = []
    for ordinal in range(8):
        result = search(profile, ordinal=ordinal, ncs=ncs)
        assert result["threshold"] < 10 ** 7
        found = [entry["index"] for entry in result["entries"]]
        assert found == [ordinal * per_root + v for v in range(SEARCHED[ncs][ordinal])]
        indices += found
    assert len(indices) == sum(SEARCHED[ncs])
    assert len(indices) == (64 if ncs in (2, 13, 15, 17) else 16 if ncs == 69 else 8)
    assert max(indices) < 64


def test_root_without_window_still_has_threshold():
    result = search(spiked({40: 10 ** 6}), ordinal=7, ncs=13)
    assert result["entries"] == []
    assert result["threshold"] == 1500


# ---------------------------------------------------------------------------
# Ties
# ---------------------------------------------------------------------------
def test_tie_in_window_takes_lowest_sample():
    result = search(spiked({3: 50000, 9: 50000, 12: 49999}))
    assert reported(result) == [(0, 3)]


def test_equal_peaks_in_neighbouring_windows_are_both_kept():
    # L(1) is 65535, so equal power never suppresses even one sample away
    result = search(spiked({0: 50000, 191: 50000}))
    assert reported(result) == [(0, 0), (1, 191)]


def test_tie_with_equal_power_far_apart():
    result = search(spiked({16: 80000, 174: 80000}))
    assert reported(result) == [(0, 16), (1, 174)]


# ---------------------------------------------------------------------------
# Leakage table and test
# ---------------------------------------------------------------------------
LEAK_SPOTS = {0: 65535, 1: 65535, 2: 33792, 3: 12170, 10: 850, 48: 42, 96: 21}


def test_leak_table():
    assert len(fixed.LEAK_TABLE) == 97
    for d, value in LEAK_SPOTS.items():
        assert fixed.LEAK_TABLE[d] == value
    for d in range(2, 97):
        envelope = 1.0 / (139 * np.sin(np.pi * (d - 0.5) / 192)) ** 2
        assert fixed.LEAK_TABLE[d] == min(65535, int(np.ceil(65536 * 6.0 * envelope)))
    assert all(a >= b for a, b in zip(fixed.LEAK_TABLE, fixed.LEAK_TABLE[1:]))


def test_leak_boundary():
    # q L(10) / 65536 = 85000 exactly
    strong = 100 * 65536
    kept = search(spiked({40: strong, 50: 85001}), c1=0x100)
    dropped = search(spiked({40: strong, 50: 85000}), c1=0x100)
    assert reported(kept) == [(8, 50), (9, 40)]
    assert reported(dropped) == [(9, 40)]


def test_leak_boundary_one_sample_apart():
    strong = 10 ** 9
    weak = strong * 65535 // 65536
    assert reported(search(spiked({47: strong, 48: weak}))) == [(9, 47)]
    assert reported(search(spiked({47: strong, 48: weak + 1}))) == [(8, 48), (9, 47)]


def test_leak_distance_is_circular():
    strong = 10 ** 9
    weak = strong * fixed.LEAK_TABLE[6] // 65536
    assert reported(search(spiked({188: strong, 2: weak}))) == [(1, 188)]
    assert reported(search(spiked({188: strong, 2: weak + 1}))) == [(0, 2), (1, 188)]


def test_dropped_candidate_still_suppresses():
    # B is dropped by A one sample away, and C, out of reach of A, is dropped by B
    a = 10 ** 12
    b = a * 65535 // 65536
    c = b * fixed.LEAK_TABLE[22] // 65536
    assert c * 65536 > a * fixed.LEAK_TABLE[23]
    assert reported(search(spiked({47: a, 48: b, 70: c}))) == [(9, 47)]
    assert reported(search(spiked({47: a, 70: c}))) == [(7, 70), (9, 47)]


@pytest.mark.parametrize("index", [0, 1, 21, 43])
def test_single_strong_user_reports_only_its_own_preamble(index):
    config = Config(streams=16, repetitions=12, ncs=17, scs=1, mu_ul=1)
    ordinal, v = divmod(index, 8)
    occasion, _ = generator.make_occasion(config, [User(index=index)], snr_db=0.0, seed=index)
    profile = vectorized.root_profiles(occasion, config.roots)[ordinal].tolist()
    result = fixed.search_root(profile, ordinal, config.ncs, config.c1, config.c2,
                               config.mu_prach, config.mu_ul)

    # the sidelobes reach above the threshold in the next window, so the leak test must act
    _, start, length = fixed.window(config.ncs, (v + 1) % 8)
    assert max(profile[start:start + length]) > result["threshold"]
    assert [(entry["index"], entry["ta"]) for entry in result["entries"]] == [(index, 0)]
