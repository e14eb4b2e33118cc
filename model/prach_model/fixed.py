# ---------------------------------------------------------------------------
# fixed.py : fixed-point detector arithmetic, stage by stage
# ---------------------------------------------------------------------------
import math

# ---------------------------------------------------------------------------
# Sizes
# ---------------------------------------------------------------------------
NZC = 139
NFFT = 192
INV2 = 70                       # 2^-1 mod 139
PROFILE_BITS = 48
NO_DETECT = (1 << PROFILE_BITS) - 1
LEAK_MARGIN = 6.0
CROSS_ROOT_DEFAULT = 0x2800
MAX_ENTRIES = 128


def rshift_round(x, s):
    return (x + (1 << (s - 1))) >> s


def inverse_mod(u):
    return pow(u, -1, NZC)


# ---------------------------------------------------------------------------
# ZC conjugate generator
# ---------------------------------------------------------------------------
def zc_table():
    table = []
    for i in range(NZC):
        angle = 2.0 * math.pi * i / NZC
        table.append((round(32767 * math.cos(angle)), -round(32767 * math.sin(angle))))
    return table


ZC_TABLE = zc_table()


def zc_phases(u):
    u_inv = inverse_mod(u)
    phase = 0
    step = (INV2 * (u_inv + 1)) % NZC
    phases = []
    for _ in range(NZC):
        phases.append(phase)
        phase = (phase + step) % NZC
        step = (step + u_inv) % NZC
    return phases


def zc_conjugate(u):
    return [ZC_TABLE[p] for p in zc_phases(u)]


# ---------------------------------------------------------------------------
# Correlator product
# ---------------------------------------------------------------------------
def product(bin_re, bin_im, c_re, c_im):
    re = rshift_round(bin_re * c_re - bin_im * c_im, 15)
    im = rshift_round(bin_re * c_im + bin_im * c_re, 15)
    return re, im


def correlate(bins, u):
    conj = zc_conjugate(u)
    return [product(b[0], b[1], c[0], c[1]) for b, c in zip(bins, conj)]


# ---------------------------------------------------------------------------
# 192-point IDFT, radix 3 then three radix-4 stages, decimation in frequency
# ---------------------------------------------------------------------------
K3 = round(math.sqrt(3) * 2 ** 15)
STAGES = ((3, 192), (4, 64), (4, 16), (4, 4))


def twiddle(k, span):
    angle = 2.0 * math.pi * k / span
    return round(65536 * math.cos(angle)), round(65536 * math.sin(angle))


def twiddle_multiply(value, w):
    re = rshift_round(value[0] * w[0] - value[1] * w[1], 16)
    im = rshift_round(value[0] * w[1] + value[1] * w[0], 16)
    return re, im


def butterfly3(a):
    (a0r, a0i), (a1r, a1i), (a2r, a2i) = a
    sr, si = a1r + a2r, a1i + a2i
    dr, di = a1r - a2r, a1i - a2i
    ur, ui = 2 * a0r - sr, 2 * a0i - si
    vr, vi = rshift_round(dr * K3, 16), rshift_round(di * K3, 16)
    return [
        (rshift_round(2 * (a0r + sr), 2), rshift_round(2 * (a0i + si), 2)),
        (rshift_round(ur - 2 * vi, 2), rshift_round(ui + 2 * vr, 2)),
        (rshift_round(ur + 2 * vi, 2), rshift_round(ui - 2 * vr, 2)),
    ]


def butterfly4(a):
    (a0r, a0i), (a1r, a1i), (a2r, a2i), (a3r, a3i) = a
    sums = (
        (a0r + a1r + a2r + a3r, a0i + a1i + a2i + a3i),
        (a0r - a1i - a2r + a3i, a0i + a1r - a2i - a3r),
        (a0r - a1r + a2r - a3r, a0i - a1i + a2i - a3i),
        (a0r + a1i - a2r - a3i, a0i - a1r - a2i + a3r),
    )
    return [(rshift_round(r, 2), rshift_round(i, 2)) for r, i in sums]


def idft_stages(products):
    data = list(products) + [(0, 0)] * (NFFT - len(products))
    history = []
    for radix, span in STAGES:
        stride = span // radix
        out = [None] * NFFT
        for base in range(0, NFFT, span):
            for j in range(stride):
                a = [data[base + j + stride * r] for r in range(radix)]
                b = butterfly3(a) if radix == 3 else butterfly4(a)
                for q in range(radix):
                    value = b[q]
                    if q and j:
                        value = twiddle_multiply(value, twiddle(q * j, span))
                    out[base + j + stride * q] = value
        data = out
        history.append(data)
    return history


def digit_reverse(position):
    q1, rest = divmod(position, 64)
    q2, rest = divmod(rest, 16)
    q3, q4 = divmod(rest, 4)
    return q1 + 3 * q2 + 12 * q3 + 48 * q4


def idft192(products):
    last = idft_stages(products)[-1]
    out = [None] * NFFT
    for position, value in enumerate(last):
        out[digit_reverse(position)] = value
    return out


# ---------------------------------------------------------------------------
# Squares, partial profiles and reduction
# ---------------------------------------------------------------------------
def square(value):
    return value[0] * value[0] + value[1] * value[1]


def vector_profile(bins, u):
    return [square(v) for v in idft192(correlate(bins, u))]


def engine_vectors(num_vectors, engines, engine):
    return [j for j in range(num_vectors) if j % engines == engine]


def partial_profiles(vectors, u, engines):
    partials = []
    for engine in range(engines):
        acc = [0] * NFFT
        for j in engine_vectors(len(vectors), engines, engine):
            acc = [a + s for a, s in zip(acc, vector_profile(vectors[j], u))]
        partials.append(acc)
    return partials


def root_profile(vectors, u, engines=7):
    total = [0] * NFFT
    for partial in partial_profiles(vectors, u, engines):
        total = [t + p for t, p in zip(total, partial)]
    return total


# ---------------------------------------------------------------------------
# Noise floor and threshold
# ---------------------------------------------------------------------------
def floor_threshold(profile, c1, c2):
    total = sum(profile)
    t1 = (c1 * total) // (NFFT * 256)
    below = [p for p in profile if p <= t1]
    if not below:
        return t1, 0, 0, NO_DETECT
    count, below_sum = len(below), sum(below)
    return t1, count, below_sum, min(NO_DETECT, (c2 * below_sum) // (256 * count))


# ---------------------------------------------------------------------------
# Windows, preamble indices and timing advance
# ---------------------------------------------------------------------------
def windows_per_root(ncs):
    return 1 if ncs == 0 else NZC // ncs


def windows_searched(ncs, root_ordinal):
    per_root = windows_per_root(ncs)
    return max(0, min(per_root, 64 - root_ordinal * per_root))


def window(ncs, v):
    if ncs == 0:
        return 0, 0, NFFT
    origin = (NZC - v * ncs) % NZC
    start = (NFFT * origin) // NZC
    end = (NFFT * (origin + ncs)) // NZC
    return origin, start, end - start


def timing_advance(n, origin, mu_prach, mu_ul):
    numerator = 278 * n - 384 * origin
    shift = mu_ul - mu_prach + 1
    return max(0, ((numerator << shift) + 417) // 834)


def leak_table(margin=LEAK_MARGIN):
    table = [65535, 65535]
    for d in range(2, NFFT // 2 + 1):
        env = 1.0 / (NZC * math.sin(math.pi * (d - 0.5) / NFFT)) ** 2
        table.append(min(65535, math.ceil(65536 * margin * env)))
    return table


LEAK_TABLE = leak_table()


def float_field(value):
    exponent = max(0, value.bit_length() - 24)
    return (exponent << 24) | (value >> exponent)


def search_root(profile, root_ordinal, ncs, c1, c2, mu_prach, mu_ul):
    t1, count, below_sum, threshold = floor_threshold(profile, c1, c2)
    per_root = windows_per_root(ncs)
    candidates = []
    for v in range(windows_searched(ncs, root_ordinal)):
        origin, start, length = window(ncs, v)
        best_n, best_p = None, -1
        for offset in range(length):
            n = (start + offset) % NFFT
            if profile[n] > best_p:
                best_n, best_p = n, profile[n]
        if best_p > threshold:
            candidates.append((v, best_n, best_p, origin))

    entries = []
    for v, n, p, origin in candidates:
        suppressed = False
        for w, m, q, _ in candidates:
            if w == v:
                continue
            stronger = q > p or (q == p and w < v)
            distance = min(abs(n - m), NFFT - abs(n - m))
            if stronger and (p << 16) <= q * LEAK_TABLE[distance]:
                suppressed = True
                break
        if not suppressed:
            entries.append({
                "index": root_ordinal * per_root + v,
                "delay": n,
                "ta": timing_advance(n, origin, mu_prach, mu_ul),
                "power": p,
            })
    return {"t1": t1, "count": count, "below_sum": below_sum,
            "threshold": threshold, "entries": entries}


# ---------------------------------------------------------------------------
# Cross-root rule
# ---------------------------------------------------------------------------
def cross_root_rule(entries_per_root, ratio):
    """Entries of each root ordinal that stay under the cross-root rule with ratio K.

    M(s) is the strongest entry of root s. It counts towards Pmax only when it would
    itself stay, M(s) * 2^16 >= K * M(t) for every other root t, so the ghosts that a
    strong user leaves on other roots never set Pmax for the user's own root.
    """
    strongest = [max((entry["power"] for entry in entries), default=0)
                 for entries in entries_per_root]

    def others(root, values):
        return max((value for s, value in enumerate(values) if s != root), default=0)

    counted = [value if (value << 16) >= ratio * others(root, strongest) else 0
               for root, value in enumerate(strongest)]
    kept = []
    for ordinal, entries in enumerate(entries_per_root):
        limit = ratio * others(ordinal, counted)
        kept.append([entry for entry in entries if (entry["power"] << 16) >= limit])
    return kept
