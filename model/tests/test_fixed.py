# ---------------------------------------------------------------------------
# test_fixed.py : fixed-point stages against floating point
# ---------------------------------------------------------------------------
import cmath
import math
import random

import numpy as np
import pytest

from prach_model import fixed

NZC = 139
NFFT = 192
PRODUCT_LIMIT = 46342
STAGE_LIMIT = 69521
IDFT_ERROR_BOUND = 2.0


def zc_38211(u):
    n = np.arange(NZC)
    return np.exp(-1j * np.pi * u * n * (n + 1) / NZC)


def full_scale_products(rng, count=NZC):
    magnitude = (PRODUCT_LIMIT - 1) * np.sqrt(rng.random(count))
    angle = 2 * np.pi * rng.random(count)
    re = np.trunc(magnitude * np.cos(angle)).astype(int)
    im = np.trunc(magnitude * np.sin(angle)).astype(int)
    return [(int(a), int(b)) for a, b in zip(re, im)]


def reference_idft(products):
    padded = np.zeros(NFFT, dtype=complex)
    padded[:len(products)] = [complex(re, im) for re, im in products]
    return np.fft.ifft(padded) * NFFT / 128


# ---------------------------------------------------------------------------
# Conjugate sequence
# ---------------------------------------------------------------------------
def test_conjugate_table():
    assert len(fixed.ZC_TABLE) == NZC
    assert fixed.ZC_TABLE[0] == (32767, 0)
    for i, (re, im) in enumerate(fixed.ZC_TABLE):
        angle = 2 * math.pi * i / NZC
        assert re == round(32767 * math.cos(angle))
        assert im == -round(32767 * math.sin(angle))


def test_inverses():
    for u in range(1, NZC):
        assert u * fixed.inverse_mod(u) % NZC == 1


def test_phase_recursion_closed_form():
    for u in range(1, NZC):
        v = pow(u, -1, NZC)
        expected = [70 * (v * k * k + k) % NZC for k in range(NZC)]
        assert fixed.zc_phases(u) == expected, "root %d" % u


@pytest.mark.parametrize("u", range(1, NZC))
def test_conjugate_matches_fft_of_root_sequence(u):
    spectrum = np.fft.fft(zc_38211(u))
    assert np.allclose(np.abs(spectrum), math.sqrt(NZC))

    # the product of the true spectrum and the generated conjugate must be one constant phase
    conj = np.array([complex(re, im) for re, im in fixed.zc_conjugate(u)]) / 32767
    rotation = spectrum * conj / math.sqrt(NZC)
    assert np.allclose(np.abs(rotation), 1.0, atol=1e-4)
    drift = np.angle(rotation * np.conj(rotation[0]))
    assert np.max(np.abs(drift)) < 1e-3


# ---------------------------------------------------------------------------
# Product
# ---------------------------------------------------------------------------
def test_product_rounds_half_up():
    assert fixed.product(16384, 0, 1, 0) == (1, 0)
    assert fixed.product(16383, 0, 1, 0) == (0, 0)
    assert fixed.product(-16384, 0, 1, 0) == (0, 0)
    assert fixed.product(-16385, 0, 1, 0) == (-1, 0)
    assert fixed.product(0, 16385, 0, 1) == (-1, 0)
    assert fixed.product(0, 16384, 1, 0) == (0, 1)


def test_product_against_float():
    rng = random.Random(11)
    for _ in range(5000):
        y = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        c = fixed.ZC_TABLE[rng.randrange(NZC)]
        pi, pq = fixed.product(y[0], y[1], c[0], c[1])
        exact = complex(*y) * complex(*c) / 32768
        assert abs(pi - exact.real) <= 0.5
        assert abs(pq - exact.imag) <= 0.5
        assert pi == math.floor((y[0] * c[0] - y[1] * c[1]) / 32768 + 0.5)
        assert pq == math.floor((y[0] * c[1] + y[1] * c[0]) / 32768 + 0.5)


def test_product_range():
    corners = [(-32768, -32768), (-32768, 32767), (32767, -32768), (32767, 32767)]
    largest = 0
    for y in corners:
        for c in fixed.ZC_TABLE:
            pi, pq = fixed.product(y[0], y[1], c[0], c[1])
            largest = max(largest, abs(pi), abs(pq))
    assert largest < PRODUCT_LIMIT
    assert largest > 46000


def test_correlate_uses_root_conjugate():
    rng = random.Random(5)
    bins = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(NZC)]
    conj = fixed.zc_conjugate(17)
    expected = [fixed.product(b[0], b[1], c[0], c[1]) for b, c in zip(bins, conj)]
    assert fixed.correlate(bins, 17) == expected


# ---------------------------------------------------------------------------
# IDFT
# ---------------------------------------------------------------------------
def test_twiddles_and_k3():
    assert fixed.K3 == 56756
    assert fixed.twiddle(0, 192) == (65536, 0)
    assert fixed.twiddle(48, 192) == (0, 65536)
    assert fixed.twiddle(1, 4) == (0, 65536)
    assert fixed.twiddle(2, 4) == (-65536, 0)
    assert fixed.twiddle(16, 192) == (56756, 32768)


def test_digit_reverse_spot_values():
    expected = {0: 0, 1: 48, 2: 96, 3: 144, 4: 12, 5: 60, 16: 3, 64: 1, 128: 2, 191: 191,
                100: 1 + 3 * 2 + 12 * 1 + 0}
    for position, sample in expected.items():
        assert fixed.digit_reverse(position) == sample


def test_digit_reverse_is_permutation():
    samples = [fixed.digit_reverse(p) for p in range(NFFT)]
    assert sorted(samples) == list(range(NFFT))
    for q1 in range(3):
        for q2 in range(4):
            for q3 in range(4):
                for q4 in range(4):
                    position = 64 * q1 + 16 * q2 + 4 * q3 + q4
                    assert fixed.digit_reverse(position) == q1 + 3 * q2 + 12 * q3 + 48 * q4


def test_idft_single_bins_in_natural_order():
    # one bin at k gives exp(+j 2 pi k n / 192) scaled by 1/128
    for k in (0, 1, 7, 64, 138):
        products = [(0, 0)] * NZC
        products[k] = (25600, 0)
        samples = fixed.idft192(products)
        for n in range(NFFT):
            expected = 200 * cmath.exp(2j * math.pi * k * n / NFFT)
            assert abs(samples[n][0] - expected.real) <= IDFT_ERROR_BOUND
            assert abs(samples[n][1] - expected.imag) <= IDFT_ERROR_BOUND


def test_idft_against_numpy_random_full_scale():
    rng = np.random.default_rng(3)
    worst = 0.0
    for _ in range(200):
        products = full_scale_products(rng)
        samples = np.array([complex(re, im) for re, im in fixed.idft192(products)])
        error = samples - reference_idft(products)
        worst = max(worst, np.max(np.abs(error.real)), np.max(np.abs(error.imag)))
    assert worst <= IDFT_ERROR_BOUND


def adversarial_inputs():
    amplitude = PRODUCT_LIMIT - 1
    cases = [[(amplitude, 0)] * NZC, [(0, -amplitude)] * NZC,
             [(32767, 32767)] * NZC, [(-32768, 32767)] * NZC]

    # tones that add up coherently at one output sample
    for n0 in range(0, NFFT, 5):
        tone = []
        for k in range(NZC):
            value = amplitude * cmath.exp(-2j * math.pi * k * n0 / NFFT)
            tone.append((int(value.real), int(value.imag)))
        cases.append(tone)

    # phases that align the three inputs of every radix-3 butterfly
    for q in range(3):
        aligned = []
        for k in range(NZC):
            value = amplitude * cmath.exp(2j * math.pi * q * (k // 64) / 3)
            aligned.append((int(value.real), int(value.imag)))
        cases.append(aligned)
    return cases


def test_stage_values_stay_in_range():
    rng = np.random.default_rng(8)
    cases = adversarial_inputs() + [full_scale_products(rng) for _ in range(50)]
    largest = 0
    for products in cases:
        for stage in fixed.idft_stages(products):
            largest = max(largest, max(max(abs(re), abs(im)) for re, im in stage))
    assert largest < STAGE_LIMIT
    assert largest < 1 << 17
    assert largest > 69000


# ---------------------------------------------------------------------------
# Squares and accumulation
# ---------------------------------------------------------------------------
def test_square_is_exact():
    assert fixed.square((STAGE_LIMIT - 1, -(STAGE_LIMIT - 1))) == 2 * 69520 ** 2
    assert fixed.square((-131071, 131071)) == 2 * 131071 ** 2
    assert fixed.square((STAGE_LIMIT - 1, STAGE_LIMIT - 1)) < 1 << 34
    products = adversarial_inputs()[4]
    samples = fixed.idft192(products)
    profile = [re * re + im * im for re, im in samples]
    assert [fixed.square(s) for s in samples] == profile


def test_partials_follow_engine_assignment():
    rng = random.Random(21)
    vectors = [[(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(NZC)]
               for _ in range(11)]
    squares = [fixed.vector_profile(v, 3) for v in vectors]
    for engines in (5, 7, 8):
        partials = fixed.partial_profiles(vectors, 3, engines)
        assert len(partials) == engines
        for engine in range(engines):
            expected = [0] * NFFT
            for j in range(engine, len(vectors), engines):
                expected = [a + b for a, b in zip(expected, squares[j])]
            assert partials[engine] == expected
        total = [sum(column) for column in zip(*squares)]
        assert fixed.root_profile(vectors, 3, engines) == total


def aligned_bins(u, n0):
    # bins that the conjugate of root u turns into a full-scale tone peaking at sample n0
    bins = []
    for k, (re, im) in enumerate(fixed.zc_conjugate(u)):
        value = 32767 * cmath.exp(-2j * math.pi * k * n0 / NFFT) * complex(re, -im) / 32767
        bins.append((int(round(value.real)), int(round(value.imag))))
    return bins


def test_full_occasion_profile_is_exact():
    single = fixed.vector_profile(aligned_bins(1, 40), 1)
    assert max(range(NFFT), key=lambda n: single[n]) == 40
    profile = fixed.root_profile([aligned_bins(1, 40)] * 192, 1, 7)
    assert profile == [192 * value for value in single]
    assert all(isinstance(value, int) for value in profile)
    assert fixed.partial_profiles([aligned_bins(1, 40)] * 192, 1, 1) == [profile]
    assert max(profile) > 1 << 37
    assert max(profile) < 1 << 41
