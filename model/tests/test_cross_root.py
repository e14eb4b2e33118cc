# ---------------------------------------------------------------------------
# test_cross_root.py : cross-root rule and ripple bound
# ---------------------------------------------------------------------------
import dataclasses

import numpy as np
import pytest

from prach_model import detector, ethernet, fixed, generator, ripple, vectorized
from prach_model.detector import DEFAULT_ROOTS, Config
from prach_model.generator import User

K_DEFAULT = 0x2800
NOISE_RMS = 1024.0
WORST_PAIR = (1, 132)


def entry(index, power):
    return {"index": index, "delay": index % 192, "ta": 0, "power": power}


def root_search(entries):
    return {"threshold": 0, "entries": entries}


def other_root_entries(config, truths, entries):
    per_root = fixed.windows_per_root(config.ncs)
    roots = {t["root_ordinal"] for t in truths}
    return [e["index"] for e in entries if e["index"] // per_root not in roots]


def strong_occasions(config, snr_db, count, seed):
    rng = np.random.default_rng(seed)
    span = (config.ncs - 2) / fixed.NZC
    occasions, truths = [], []
    for _ in range(count):
        user = User(int(rng.integers(config.preamble_count())), float(rng.random() * span))
        occasion, found = generator.make_occasion(
            config, [user], snr_db=snr_db, signal_rms=NOISE_RMS * 10.0 ** (snr_db / 20.0), rng=rng)
        occasions.append(occasion)
        truths.append(found)
    return np.stack(occasions), truths


# ---------------------------------------------------------------------------
# Configuration
# ---------------------------------------------------------------------------
def test_default_and_fields():
    config = Config()
    assert config.cross_root == K_DEFAULT
    assert dict(config.registers())[0x0014] == 0x0000080D | K_DEFAULT << 16
    bus = dataclasses.replace(config, cross_root=0xA5C3).bus()
    assert bus >> 188 == 0xA5C3
    assert bus & ((1 << 188) - 1) == dataclasses.replace(config, cross_root=0).bus()


# ---------------------------------------------------------------------------
# Rule on crafted entries
# ---------------------------------------------------------------------------
@pytest.mark.parametrize("strongest", [65536 * 45678901, 3 * 10 ** 12 + 7])
def test_boundary_is_exact(strongest):
    ratio = 0x1357
    boundary = -(-ratio * strongest // 65536)
    kept = fixed.cross_root_rule([[entry(0, strongest)],
                                  [entry(10, boundary), entry(11, boundary - 1)]], ratio)
    assert [e["index"] for e in kept[1]] == [10]
    assert (boundary << 16) >= ratio * strongest > ((boundary - 1) << 16)


def test_own_root_never_counts():
    kept = fixed.cross_root_rule([[entry(0, 10 ** 9), entry(1, 10 ** 5)], [entry(10, 1000)]],
                                 0x0100)
    assert [e["index"] for e in kept[0]] == [0, 1]
    assert kept[1] == []


def test_zero_ratio_and_lone_root_remove_nothing():
    roots = [[entry(0, 10 ** 12)], [entry(10, 1)], [], [entry(30, 0)]]
    assert fixed.cross_root_rule(roots, 0) == roots
    lone = [[entry(0, 5), entry(3, 1)], [], []]
    assert fixed.cross_root_rule(lone, 0xFFFF) == lone


def test_strongest_entry_always_stays():
    for power in (1, 2, 10 ** 6, (1 << 47) - 1):
        roots = [[entry(0, power)], [entry(10, power)], [entry(20, power - 1)]]
        kept = fixed.cross_root_rule(roots, 0xFFFF)
        assert [e["index"] for root in kept for e in root][:2] == [0, 10]


def test_cap_after_rule_and_count():
    searches = [root_search([entry(20 * r + v, 1000) for v in range(20)]) for r in range(8)]
    searches[1]["entries"][0]["power"] = 1
    result = detector.result_from_searches([], searches, 0x0100)
    assert len(result["entries"]) == fixed.MAX_ENTRIES
    assert result["removed"] == 1
    indices = [e["index"] for e in result["entries"]]
    assert indices == sorted(indices) and 20 not in indices and indices[-1] == 128
    payload = detector.report_payload(result, 5, Config())
    assert ethernet.parse_report(payload)["entry_count"] == fixed.MAX_ENTRIES


def crafted_roots(rng, roots):
    profiles = rng.integers(0, 3000, size=(40, roots, 192))
    for row in profiles:
        for _ in range(4):
            row[rng.integers(roots), rng.integers(192)] = rng.integers(10 ** 4, 10 ** 9)
    return profiles.astype(np.int64)


@pytest.mark.parametrize("ratio", [0, 0x0800, K_DEFAULT, 0xFFFF])
def test_vectorized_rule_equals_fixed(ratio):
    profiles = crafted_roots(np.random.default_rng(ratio), 8)

    # one entry exactly on the boundary and one just below it
    if ratio:
        profiles[0] = 1000
        profiles[0, 0, 60] = 65536 * 1000
        profiles[0, 1, 5], profiles[0, 1, 100] = ratio * 1000, ratio * 1000 - 1
    searches = [vectorized.search_roots(profiles[:, r], r, 13, 0x200, 0x180, 0, 0)
                for r in range(8)]
    kept = vectorized.cross_root_keep(searches, ratio)
    for row, rows in enumerate(profiles.tolist()):
        expected = fixed.cross_root_rule(
            [fixed.search_root(rows[r], r, 13, 0x200, 0x180, 0, 0)["entries"] for r in range(8)],
            ratio)
        assert [vectorized.entries(s, row, k) for s, k in zip(searches, kept)] == expected


# ---------------------------------------------------------------------------
# Ripple bound
# ---------------------------------------------------------------------------
def test_ripple_bound_values():
    worst, q, offset = ripple.worst_ratio()
    assert (round(worst, 4), q in (21, 118), offset) == (0.0512, True, 0.5)
    assert round(ripple.worst_ratio(DEFAULT_ROOTS)[0], 4) == 0.0353
    assert ripple.worst_ratio(WORST_PAIR)[:2] == (worst, 21)


def test_ripple_reduction_matches_pairs():
    for u1, u2 in ((1, 138), (2, 135), (WORST_PAIR[0], WORST_PAIR[1]), (137, 3)):
        direct = ripple.pair_ratio(u1, u2, lambda u: generator.preamble_bins(u, 0), steps=64)
        assert direct == pytest.approx(ripple.ratio_by_offset(ripple.pair_q(u1, u2), 64).max(),
                                       rel=1e-9)


def test_fixed_path_meets_bound_at_worst_delay():
    config = Config(streams=1, repetitions=1, roots=WORST_PAIR)
    occasion, _ = generator.make_occasion(config, [User(0, 0.5 / 192)], signal_rms=8000.0)
    bins = generator.occasion_vectors(occasion)[0]
    own, cross = fixed.vector_profile(bins, 1), fixed.vector_profile(bins, 132)
    assert max(cross) / max(own) == pytest.approx(ripple.worst_ratio(WORST_PAIR)[0], rel=1e-3)


# ---------------------------------------------------------------------------
# One strong user
# ---------------------------------------------------------------------------
STRONG_CASES = [
    # streams, repetitions, C2, roots, SNR, occasions
    (16, 12, 0x0180, DEFAULT_ROOTS, 0.0, 24),
    (16, 12, 0x0180, DEFAULT_ROOTS, 10.0, 24),
    (16, 12, 0x0180, WORST_PAIR, 0.0, 32),
    (2, 1, 0x0A60, DEFAULT_ROOTS, 20.0, 400),
]


@pytest.mark.parametrize("case", STRONG_CASES)
def test_strong_user_gives_no_entry_on_other_roots(case):
    streams, repetitions, c2, roots, snr_db, count = case
    config = Config(streams=streams, repetitions=repetitions, c2=c2, roots=roots)
    occasions, truths = strong_occasions(config, snr_db, count, seed=streams * 100 + int(snr_db))
    _, _, found = vectorized.detect_occasions(occasions, config)
    for entries, truth in zip(found, truths):
        assert other_root_entries(config, truth, entries) == []
        assert truth[0]["index"] in [e["index"] for e in entries]

    # the same occasions without the rule
    _, _, before = vectorized.detect_occasions(occasions, dataclasses.replace(config, cross_root=0))
    affected = sum(1 for entries, truth in zip(before, truths)
                   if other_root_entries(config, truth, entries))
    if streams * repetitions > 2:
        assert affected == count


# ---------------------------------------------------------------------------
# Two users on different roots
# ---------------------------------------------------------------------------
def pair_occasions(config, gap_db, count, seed):
    rng = np.random.default_rng(seed)
    per_root = fixed.windows_per_root(config.ncs)
    span = (config.ncs - 2) / fixed.NZC
    occasions, pairs = [], []
    for _ in range(count):
        first = int(rng.integers(config.preamble_count()))
        while True:
            second = int(rng.integers(config.preamble_count()))
            if second // per_root != first // per_root:
                break
        users = [User(first, float(rng.random() * span)),
                 User(second, float(rng.random() * span), -gap_db)]
        occasion, truths = generator.make_occasion(config, users, snr_db=20.0,
                                                   signal_rms=NOISE_RMS * 10.0, rng=rng)
        occasions.append(occasion)
        pairs.append(truths)
    return np.stack(occasions), pairs


def reported(truth, entries):
    return any(e["index"] == truth["index"] and abs(e["ta"] - truth["ta"]) <= 1.0
               for e in entries)


@pytest.mark.parametrize("gap_db", [0, 6, 10, 15])
def test_two_users_near_far(gap_db, record_property):
    config = Config(streams=4, repetitions=2, c2=0x03E0)
    per_root = fixed.windows_per_root(config.ncs)
    occasions, pairs = pair_occasions(config, gap_db, 48, seed=300 + gap_db)
    _, _, found = vectorized.detect_occasions(occasions, config)
    _, _, before = vectorized.detect_occasions(occasions, dataclasses.replace(config, cross_root=0))
    detected, lost = 0, 0
    for entries, old, (strong, weak) in zip(found, before, pairs):
        assert reported(strong, entries)
        if not reported(weak, old):
            assert not reported(weak, entries)
            continue
        detected += 1
        power = {e["index"]: e["power"] for e in old}
        others = max(e["power"] for e in old if e["index"] // per_root != weak["root_ordinal"])
        above = power[weak["index"]] << 16 >= K_DEFAULT * others
        assert reported(weak, entries) == above
        lost += not above
    record_property("weaker_user", "%d of %d detected without the rule, %d of them removed"
                    % (detected, len(pairs), lost))
    if gap_db <= 6:
        assert (detected, lost) == (len(pairs), 0)


# ---------------------------------------------------------------------------
# K = 0 keeps the previous behaviour
# ---------------------------------------------------------------------------
def test_zero_ratio_is_previous_behaviour():
    config = Config(streams=4, repetitions=2, c2=0x0180, cross_root=0)
    users = [User(5, 0.01), User(33, 0.03, -12.0)]
    occasion, _ = generator.make_occasion(config, users, snr_db=20.0, signal_rms=NOISE_RMS * 10.0,
                                          seed=21)
    result = detector.detect_occasion(occasion, config)
    previous = sorted((e for s in result["searches"] for e in s["entries"]),
                      key=lambda e: e["index"])
    assert result["entries"] == previous and result["removed"] == 0
    assert len(previous) > 2
    payload = ethernet.detection_payload(7, config, result["thresholds"], previous)
    assert detector.report_payload(result, 7, config) == payload
    _, _, found = vectorized.detect_occasions(occasion[None], config)
    assert found[0] == previous


# ---------------------------------------------------------------------------
# Ghosts on the strong user's own root
# ---------------------------------------------------------------------------
# S at +10 dB leaves 49 ghost entries on roots 1 to 7. The strongest ghost
# (index 48) must not set Pmax for root 0, where W lies 25 dB below S.
GHOST_USERS = [User(0, 4.5 / 192), User(5, 3 / 139, -26.0)]
GHOST_RMS = 3238.0


def test_ghosts_do_not_remove_a_user_on_the_strong_root():
    config = Config()
    occasion, _ = generator.make_occasion(config, GHOST_USERS, signal_rms=GHOST_RMS, seed=5)
    result = detector.detect_occasion(occasion, config)
    assert [(e["index"], e["power"]) for e in result["entries"]] == [(0, 1511600844),
                                                                      (5, 4530480)]
    _, _, unruled = vectorized.detect_occasions(occasion[None], dataclasses.replace(
        config, cross_root=0))
    ghosts = [e for e in unruled[0] if e["index"] >= 10]
    assert len(unruled[0]) == 46 and len(ghosts) == 44
    strongest_ghost = max(e["power"] for e in ghosts)
    assert strongest_ghost == 49731612
    assert 4530480 << 16 < K_DEFAULT * strongest_ghost
    assert (strongest_ghost << 16) < K_DEFAULT * 1511600844
    _, _, found = vectorized.detect_occasions(occasion[None], config)
    assert found[0] == result["entries"]


def test_ghosts_with_noise_keep_the_weaker_user():
    # S at +10 dB and W at -18 dB per bin
    config = Config()
    rng = np.random.default_rng(51)
    occasions = []
    for _ in range(40):
        users = [User(0, float(rng.random() * 11 / 139)),
                 User(5, float(rng.random() * 11 / 139), -28.0)]
        occasion, _ = generator.make_occasion(config, users, snr_db=10.0,
                                              signal_rms=NOISE_RMS * 10.0 ** 0.5, rng=rng)
        occasions.append(occasion)
    occasions = np.stack(occasions)
    _, _, found = vectorized.detect_occasions(occasions, config)
    _, _, before = vectorized.detect_occasions(occasions, dataclasses.replace(config,
                                                                              cross_root=0))
    weak = [5 in [e["index"] for e in entries] for entries in found]
    weak_before = [5 in [e["index"] for e in entries] for entries in before]
    assert weak == weak_before and sum(weak) >= 28


# ---------------------------------------------------------------------------
# Ghosts of two users add
# ---------------------------------------------------------------------------
# The ripple bound holds per user. The ghosts of two users on a third root
# add in amplitude, and in this case their sum stands at 0.151 of the
# stronger entry, above K = 0x2000 and below the default K.
def test_two_users_on_two_roots_leave_a_ghost_above_k():
    config = Config(streams=1, repetitions=12, c2=0x03E0, cross_root=0x2000)
    users = [User(11, 9.7734 / 139, gains=[1.0]),
             User(60, 6.8776 / 139, gains=[np.exp(2.618j)])]
    occasion, _ = generator.make_occasion(config, users, signal_rms=8000.0)
    result = detector.detect_occasion(occasion, config)
    power = {e["index"]: e["power"] for e in result["entries"]}
    assert power == {11: 484890672, 54: 74436540, 60: 492126300}
    assert power[54] * 65536 >= config.cross_root * power[60]
    assert round(power[54] / power[60], 4) == 0.1513

    result = detector.detect_occasion(occasion, dataclasses.replace(config, cross_root=K_DEFAULT))
    assert [e["index"] for e in result["entries"]] == [11, 60]


@pytest.mark.parametrize("streams, c2", [(1, 0x03E0), (2, 0x02C0)])
def test_two_equal_users_rarely_leave_a_ghost(streams, c2, record_property):
    config = Config(streams=streams, repetitions=12, c2=c2)
    rng = np.random.default_rng(400 + streams)
    span = (config.ncs - 2) / fixed.NZC
    per_root = fixed.windows_per_root(config.ncs)
    occasions, truths = [], []
    for _ in range(400):
        first, second = rng.choice(config.preamble_count(), size=2, replace=False)
        users = [User(int(first), float(rng.random() * span)),
                 User(int(second), float(rng.random() * span))]
        occasion, found = generator.make_occasion(config, users, snr_db=10.0,
                                                  signal_rms=NOISE_RMS * 10.0 ** 0.5, rng=rng)
        occasions.append(occasion)
        truths.append(found)
    _, _, found = vectorized.detect_occasions(np.stack(occasions), config)
    ghosts = 0
    for entries, truth in zip(found, truths):
        roots = {t["root_ordinal"] for t in truth}
        ghosts += any(e["index"] // per_root not in roots for e in entries)
    record_property("ghost_rate", "%d of %d" % (ghosts, len(truths)))
    assert ghosts <= 2
