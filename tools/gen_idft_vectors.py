#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_idft_vectors.py : IDFT engine test vectors from the model
# ---------------------------------------------------------------------------
import argparse
import cmath
import filecmp
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))
from prach_model import fixed  # noqa: E402

PRODUCT_MAX = 46341
WORD_BITS = 18


def word(value):
    re, im = value
    mask = (1 << WORD_BITS) - 1
    return ((re & mask) << WORD_BITS) | (im & mask)


def clamp(x):
    return max(-PRODUCT_MAX, min(PRODUCT_MAX, x))


def preamble_products(rng):
    # Received copy of the root with a delay and a little noise, then the
    # model correlator, so the transform sees one strong coherent peak.
    u = rng.randrange(1, fixed.NZC)
    delay = rng.uniform(0, 30)
    scale = rng.choice((32000, 20000, 4000))
    bins = []
    for k, (c_re, c_im) in enumerate(fixed.zc_conjugate(u)):
        z = complex(c_re, -c_im) / 32767 * cmath.exp(-2j * cmath.pi * k * delay / fixed.NZC)
        z = z * scale + complex(rng.gauss(0, 200), rng.gauss(0, 200))
        bins.append((max(-32768, min(32767, round(z.real))), max(-32768, min(32767, round(z.imag)))))
    return fixed.correlate(bins, u)


def jobs(rng):
    n = fixed.NZC
    yield [(PRODUCT_MAX, 0)] + [(0, 0)] * (n - 1)
    yield [(0, 0)] * 70 + [(-PRODUCT_MAX, PRODUCT_MAX)] + [(0, 0)] * (n - 71)
    yield [(PRODUCT_MAX, -PRODUCT_MAX)] * n
    yield [(-PRODUCT_MAX, -PRODUCT_MAX)] * n
    yield [((-1) ** k * PRODUCT_MAX, (-1) ** (k // 2) * PRODUCT_MAX) for k in range(n)]
    yield [(0, 0)] * n
    for _ in range(10):
        yield [(rng.randint(-PRODUCT_MAX, PRODUCT_MAX), rng.randint(-PRODUCT_MAX, PRODUCT_MAX))
               for _ in range(n)]
    for _ in range(8):
        yield [(rng.randint(-8, 8), rng.randint(-8, 8)) for _ in range(n)]
    for _ in range(8):
        bins = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(n)]
        yield fixed.correlate(bins, rng.randrange(1, fixed.NZC))
    for _ in range(8):
        yield preamble_products(rng)
    for _ in range(8):
        size = rng.choice((2, 64, 2048, PRODUCT_MAX))
        yield [(clamp(rng.randint(-size, size)), clamp(rng.randint(-size, size))) for _ in range(n)]


def check_files(folder, generate):
    # Regenerate into a scratch folder and compare file by file
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch)
        stale = [name for name in sorted(os.listdir(scratch))
                 if not os.path.exists(os.path.join(folder, name))
                 or not filecmp.cmp(os.path.join(scratch, name), os.path.join(folder, name), shallow=False)]
    for name in stale:
        print("%s: %s differs from the generated file" % (os.path.basename(sys.argv[0]), name))
    return 1 if stale else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=192)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..",
                                                      "tests", "cases", "idft"))
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing them")
    args = parser.parse_args()
    if args.check:
        sys.exit(check_files(args.out, lambda folder: generate(folder, args.seed)))
    generate(args.out, args.seed)


def generate(folder, seed):
    rng = random.Random(seed)

    inputs, outputs, peak = [], [], 0
    for products in jobs(rng):
        assert len(products) == fixed.NZC
        assert all(abs(x) <= PRODUCT_MAX for p in products for x in p)
        for stage in fixed.idft_stages(products):
            peak = max(peak, max(abs(x) for value in stage for x in value))
        inputs.append(products)
        outputs.append(fixed.idft192(products))
    if peak >= 1 << (WORD_BITS - 1):
        sys.exit("gen_idft_vectors: stage value %d overflows %d bits" % (peak, WORD_BITS))

    os.makedirs(folder, exist_ok=True)
    banner = "// " + "-" * 75 + "\n// %s : written by tools/gen_idft_vectors.py, do not edit\n// " + "-" * 75 + "\n"
    with open(os.path.join(folder, "idft_in.hex"), "w") as handle:
        handle.write(banner % "idft_in.hex")
        handle.write("// %d jobs of 139 products, {re, im} 18 bits each\n" % len(inputs))
        for products in inputs:
            handle.writelines("%09x\n" % word(p) for p in products)
    with open(os.path.join(folder, "idft_out.hex"), "w") as handle:
        handle.write(banner % "idft_out.hex")
        handle.write("// %d jobs of 192 samples in natural order, {re, im} 18 bits each\n" % len(outputs))
        for samples in outputs:
            handle.writelines("%09x\n" % word(s) for s in samples)
    print("%d jobs, largest stage value %d" % (len(inputs), peak))


if __name__ == "__main__":
    main()
