# ---------------------------------------------------------------------------
# test_vectorized.py : array model against the scalar fixed-point model
# ---------------------------------------------------------------------------
import numpy as np
import pytest

from prach_model import detector, fixed, generator, vectorized
from prach_model.detector import Config
from prach_model.generator import User

NFFT = 192


def random_occasion(rng, config):
    shape = (config.repetitions, config.streams, fixed.NZC, 2)
    return rng.integers(-32768, 32768, size=shape).astype(np.int16)


def preamble_occasion(config, seed):
    last = config.preamble_count() - 1
    users = [User(index=min(3, last), delay=0.02), User(index=last, delay=0.05, power_db=-6.0)]
    occasion, _ = generator.make_occasion(config, users, snr_db=0.0, seed=seed)
    return occasion


def test_stages_equal_on_random_products():
    rng = np.random.default_rng(1)
    products = rng.integers(-46341, 46342, size=(20, fixed.NZC, 2))
    stages = vectorized.idft_stages(products)
    samples = vectorized.idft192(products)
    for row in range(len(products)):
        pairs = [(int(re), int(im)) for re, im in products[row]]
        for stage, (re, im) in zip(fixed.idft_stages(pairs), stages):
            assert [value for value in stage] == list(zip(re[row].tolist(), im[row].tolist()))
        assert fixed.idft192(pairs) == [tuple(pair) for pair in samples[row].tolist()]


def test_correlation_equal_for_every_root():
    rng = np.random.default_rng(2)
    bins = rng.integers(-32768, 32768, size=(fixed.NZC, 2))
    pairs = [(int(re), int(im)) for re, im in bins]
    for u in range(1, fixed.NZC):
        assert vectorized.zc_conjugate(u).tolist() == [list(c) for c in fixed.zc_conjugate(u)]
        assert vectorized.correlate(bins, u).tolist() == [list(p) for p in fixed.correlate(pairs, u)]


@pytest.mark.parametrize("seed", [4, 5])
def test_partials_equal(seed):
    rng = np.random.default_rng(seed)
    vectors = rng.integers(-32768, 32768, size=(17, fixed.NZC, 2))
    pairs = [[(int(re), int(im)) for re, im in vector] for vector in vectors]
    for engines in (7, 8):
        assert (vectorized.partial_profiles(vectors, 136, engines).tolist()
                == fixed.partial_profiles(pairs, 136, engines))


@pytest.mark.parametrize("ncs", [0, 2, 13, 15, 17, 69])
def test_occasions_equal(ncs):
    config = Config(streams=3, repetitions=2, ncs=ncs, scs=1, mu_ul=0)
    rng = np.random.default_rng(ncs + 100)
    occasions = np.stack([random_occasion(rng, config), preamble_occasion(config, ncs)])
    profiles, limits, found = vectorized.detect_occasions(occasions, config)
    for row, occasion in enumerate(occasions):
        result = detector.detect_occasion(occasion, config)
        assert profiles[row].tolist() == result["profiles"]
        assert limits[row].tolist() == result["thresholds"]
        assert sorted(found[row], key=lambda e: e["index"]) == result["entries"]
    assert len(found[1]) >= 1


def crafted_profiles():
    rng = np.random.default_rng(9)
    rows = [np.full(NFFT, 1000), np.zeros(NFFT, dtype=np.int64), np.full(NFFT, 77)]

    # random floors with strong peaks, ties and near-equal neighbours
    for _ in range(30):
        row = rng.integers(0, 5000, size=NFFT)
        for n in rng.choice(NFFT, size=6, replace=False):
            row[n] = rng.integers(10 ** 5, 10 ** 9)
        row[rng.integers(NFFT)] = row.max()
        rows.append(row)
    rows.append(np.where(np.arange(NFFT) % 7 == 0, 10 ** 6, 10))

    # peaks exactly on the leakage boundary, ten samples and one sample apart
    for spikes in ({40: 100 * 65536, 50: 28400}, {47: 10 ** 9, 48: 10 ** 9 * 65535 // 65536}):
        row = np.full(NFFT, 1000)
        for n, power in spikes.items():
            row[n] = power
        rows.append(row)
    return np.array(rows, dtype=np.int64)


@pytest.mark.parametrize("ncs", [0, 2, 13, 15, 17, 69])
def test_search_equal_on_crafted_profiles(ncs):
    profiles = crafted_profiles()
    for ordinal in range(8):
        for c1, c2, mu in ((0x200, 0x180, (0, 0)), (0x080, 0x300, (1, 0)), (0x100, 0xFFFF, (1, 1))):
            search = vectorized.search_roots(profiles, ordinal, ncs, c1, c2, *mu)
            for row, profile in enumerate(profiles.tolist()):
                expected = fixed.search_root(profile, ordinal, ncs, c1, c2, *mu)
                assert int(search["threshold"][row]) == expected["threshold"]
                assert int(search["count"][row]) == expected["count"]
                assert vectorized.entries(search, row) == expected["entries"]
