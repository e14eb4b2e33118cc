# ---------------------------------------------------------------------------
# generator.py : short-format PRACH occasions with delay and noise
# ---------------------------------------------------------------------------
from dataclasses import dataclass

import numpy as np

from . import fixed

NZC = fixed.NZC
NFFT = fixed.NFFT


# ---------------------------------------------------------------------------
# Sequences
# ---------------------------------------------------------------------------
def zc_sequence(u):
    """Time-domain root sequence x_u(n) = exp(-j pi u n (n+1) / 139), n = 0..138."""
    n = np.arange(NZC)
    return np.exp(-1j * np.pi * u * n * (n + 1) / NZC)


def preamble_sequence(u, shift):
    """Cyclically shifted sequence x_u((n + shift) mod 139) for shift Cv in samples."""
    return np.roll(zc_sequence(u), -shift)


def preamble_bins(u, shift, delay=0.0):
    """Demapped bins of root u and cyclic shift Cv, delayed by a fraction of the symbol."""
    bins = np.fft.fft(preamble_sequence(u, shift)) / np.sqrt(NZC)
    return bins * np.exp(-2j * np.pi * np.arange(NZC) * delay)


def expected_sample(origin, delay):
    """Profile sample where a preamble with window origin cv and delay peaks (fractional)."""
    return (NFFT * (origin / NZC + delay)) % NFFT


def expected_ta(delay, mu_prach, mu_ul):
    """Timing advance in uplink steps for a delay in fractions of the symbol."""
    return 128.0 * delay * 2.0 ** (mu_ul - mu_prach)


# ---------------------------------------------------------------------------
# Users and truths
# ---------------------------------------------------------------------------
@dataclass
class User:
    """One transmitted preamble: preamble index, delay in symbols, power in dB, stream gains."""
    index: int
    delay: float = 0.0
    power_db: float = 0.0
    gains: object = None


def preamble_root_shift(config, index):
    """Root ordinal r, window v and cyclic shift Cv = v NCS of a preamble index."""
    per_root = fixed.windows_per_root(config.ncs)
    ordinal, v = divmod(index, per_root)
    if ordinal >= len(config.roots) or v >= fixed.windows_searched(config.ncs, ordinal):
        raise ValueError("preamble index %d is not configured" % index)
    return ordinal, v, v * config.ncs


def truth(config, user):
    """Expected report fields of a user: index, root ordinal, window, delay, sample, TA."""
    ordinal, v, shift = preamble_root_shift(config, user.index)
    origin = (NZC - shift) % NZC
    return {
        "index": user.index,
        "root_ordinal": ordinal,
        "window": v,
        "delay": user.delay,
        "sample": expected_sample(origin, user.delay),
        "ta": expected_ta(user.delay, config.scs, config.mu_ul),
        "power_db": user.power_db,
    }


# ---------------------------------------------------------------------------
# Occasion
# ---------------------------------------------------------------------------
def quantize(values):
    """Round complex bins to int16 I and Q with saturation, shape [..., 2]."""
    parts = np.stack([np.rint(values.real), np.rint(values.imag)], axis=-1)
    return np.clip(parts, -32768, 32767).astype(np.int16)


def make_occasion(config, users, snr_db=None, signal_rms=4096.0, seed=0, rng=None):
    """Occasion bins int16 [R][S][139][2] and the list of user truths.

    Every user's bins have rms signal_rms * 10^(power_db / 20) per stream before
    its stream gain. AWGN of complex rms signal_rms * 10^(-snr_db / 20) is added
    per bin when snr_db is given. Gains default to unit magnitude with a random
    phase per stream, held over the repetitions.
    """
    if rng is None:
        rng = np.random.default_rng(seed)
    streams, repetitions = config.streams, config.repetitions
    field = np.zeros((repetitions, streams, NZC), dtype=complex)
    truths = []

    # users
    for user in users:
        ordinal, _, shift = preamble_root_shift(config, user.index)
        bins = preamble_bins(config.roots[ordinal], shift, user.delay)
        if user.gains is None:
            gains = np.exp(2j * np.pi * rng.random(streams))
        else:
            gains = np.asarray(user.gains, dtype=complex)
        amplitude = signal_rms * 10.0 ** (user.power_db / 20.0)
        field += amplitude * gains[None, :, None] * bins[None, None, :]
        truths.append(truth(config, user))

    # noise
    if snr_db is not None:
        sigma = signal_rms * 10.0 ** (-snr_db / 20.0) / np.sqrt(2.0)
        field += sigma * (rng.standard_normal(field.shape) + 1j * rng.standard_normal(field.shape))

    return quantize(field), truths


def occasion_vectors(occasion):
    """Vectors j = p S + s of an occasion array as lists of (I, Q) integer pairs."""
    repetitions, streams = occasion.shape[:2]
    vectors = []
    for p in range(repetitions):
        for s in range(streams):
            vectors.append([(int(i), int(q)) for i, q in occasion[p, s]])
    return vectors
