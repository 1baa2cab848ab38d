#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : fit and divider vectors for the fit unit test
# ============================================================================

import math
import os
import random
import sys

import fit_ref as ref

MASK34 = (1 << 34) - 1
DEFAULT_MEANS = [(4 + 8 * k) * 1024 for k in range(8)]
DEFAULT_NOMINAL = [(8 + 8 * k) * 4 for k in range(7)]


def mixture(centres, sigmas, height):
    counts = [0] * 64
    for centre, sigma in zip(centres, sigmas):
        for b in range(64):
            counts[b] += int(height * math.exp(-(b - centre) ** 2 / (2 * sigma * sigma)))
    return [min(c, (1 << 32) - 1) for c in counts]


def example_histogram(height=200000):
    return mixture([5, 13, 20.5, 28, 36, 44.5, 51, 58],
                   [1.5, 1.8, 2.0, 2.0, 2.2, 2.0, 1.9, 2.1], height)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def make_cases(rng):
    cases = []

    def add(name, counts, means=None, var=4096, threshold=64, max_iter=31,
            nominal=None, single=(), double=(), slot=None):
        cases.append(dict(name=name, counts=counts, means=means or DEFAULT_MEANS,
                          var=var, threshold=threshold, max_iter=max_iter,
                          nominal=nominal or DEFAULT_NOMINAL, single=set(single),
                          double=set(double),
                          slot=rng.randrange(32) if slot is None else slot))

    example = example_histogram()
    add("example", example, slot=3)
    add("fixed_iterations", example, threshold=0, max_iter=5)
    add("erased_block", [1000 * (8 - b) if b < 8 else 0 for b in range(64)])
    swapped = list(DEFAULT_MEANS)
    swapped[3], swapped[4] = swapped[4], swapped[3]
    add("no_crossing", example, means=swapped)
    add("narrow_start", example, var=256, threshold=0, max_iter=3)
    add("read_errors", example, single=(5, 20), double=(40,))
    add("max_iter_zero", example, max_iter=0)
    add("full_scale", example_histogram(2 ** 31), threshold=16)
    close = list(DEFAULT_MEANS)
    close[4] = close[3] + 200
    add("iteration_limit", example, means=close)
    add("wide_start", example, var=(1 << 22) - 1, threshold=1000, max_iter=2)

    for i in range(16):
        states = rng.randrange(1, 9)
        centres = [rng.uniform(0, 63) for _ in range(states)]
        sigmas = [rng.uniform(0.4, 6.0) for _ in range(states)]
        counts = mixture(centres, sigmas, rng.choice([40, 3000, 200000, 1 << 25]))
        if i % 5 == 4:
            counts = [rng.randrange(1 << 32) for _ in range(64)]
        means = sorted(rng.randrange(65536) for _ in range(8))
        if i % 4 == 0:
            means = [clampi(m + rng.randrange(-3000, 3000)) for m in DEFAULT_MEANS]
        nominal = [rng.randrange(256) for _ in range(7)]
        single = rng.sample(range(64), rng.randrange(3)) if i % 3 == 0 else ()
        double = rng.sample(range(64), 1) if i % 7 == 1 else ()
        add("random_%d" % i, counts, means=means,
            var=rng.choice([0, 300, 4096, 20000, rng.randrange(1 << 22)]),
            threshold=rng.choice([0, 1, 64, 512]), max_iter=rng.randrange(32),
            nominal=nominal, single=single, double=double)
    return cases


def clampi(x):
    return max(0, min(65535, x))


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def case_words(case):
    failed, converged, iterations, params = ref.fit(
        case["counts"], case["means"], case["var"], case["threshold"], case["max_iter"])
    valley_failed, offsets = (False, [0] * 7)
    if not failed:
        valley_failed, offsets = ref.valley(params, case["nominal"])
    damaged = len(case["double"]) > 0

    words = [case["var"] | (case["threshold"] << 22) | (case["max_iter"] << 38)
             | (case["slot"] << 43)]
    words += case["means"]
    words += case["nominal"]
    for b, count in enumerate(case["counts"]):
        flags = (1 if b in case["single"] else 0) | (2 if b in case["double"] else 0)
        words.append(count | (flags << 32))
    words.append(int(failed) | (int(converged) << 1) | (iterations << 2)
                 | (int(damaged) << 7) | (int(valley_failed) << 8)
                 | (len(case["single"]) << 16) | (len(case["double"]) << 24))
    words += [p[0] for p in params]
    words += [p[2] & MASK34 for p in params]
    words += [p[3] & MASK34 for p in params]
    words += [p[4] for p in params]
    words.append(sum((o & 255) << (8 * k) for k, o in enumerate(offsets)))
    outcome = "failed" if failed else ("no crossing" if valley_failed else "ok")
    return words, "%-16s %-11s iterations %2d converged %d" % (
        case["name"], outcome, iterations, int(converged))


def divider_words(rng):
    operands = [m << rng.randrange(0, 35) for m in range(32768, 65536)]
    operands += [rng.randrange(1, 1 << rng.randrange(1, 51)) for _ in range(20000)]
    operands += [1, 2, 3, (1 << 50) - 1, 1 << 49, 524288, 65536]
    words = []
    for x in operands:
        r, e = ref.recip(x)
        words += [x, r | (e << 17) | (ref.log2_fixed(x) << 23)]
    return words


def valley_words(rng):
    words = []
    for i in range(400):
        means = sorted(rng.randrange(65536) for _ in range(8))
        if i % 4 == 0:
            # exact crossings: dQ = 0, dB = 4 and dA = -x0 put h(x0) at 0
            a = [rng.randrange(-(1 << 20), 1 << 20)]
            b = [rng.randrange(0, 1 << 20)]
            for k in range(7):
                lo = (means[k] + 255) >> 8
                hi = means[k + 1] >> 8
                x0 = rng.randrange(lo, hi + 1) if lo <= hi else 0
                a.append(a[-1] - x0)
                b.append(b[-1] + 4)
            q = [rng.randrange(1 << 18)] * 8
        elif i % 4 == 1:
            a = [rng.randrange(-(1 << 33), 1 << 33) for _ in range(8)]
            b = [rng.randrange(-(1 << 33), 1 << 33) for _ in range(8)]
            q = [rng.randrange(1 << 18) for _ in range(8)]
        else:
            a = [rng.randrange(-(1 << 31), 1 << 24) for _ in range(8)]
            b = [rng.randrange(0, 1 << 25) for _ in range(8)]
            q = [rng.randrange(1 << 18) for _ in range(8)]
        if i % 10 == 9:
            means[3], means[4] = means[4], means[3]
        nominal = [rng.randrange(256) for _ in range(7)]
        params = [(means[k], 0, a[k], b[k], q[k]) for k in range(8)]
        failed, offsets = ref.valley(params, nominal)
        words += means
        words += [x & MASK34 for x in a]
        words += [x & MASK34 for x in b]
        words += q
        words.append(sum(n << (8 * k) for k, n in enumerate(nominal)))
        words.append(sum((o & 255) << (8 * k) for k, o in enumerate(offsets)) | (int(failed) << 56))
    return words


def write_hex(path, words, width):
    with open(path, "w") as out:
        for w in words:
            out.write("%0*x\n" % (width // 4, w))
        out.write("f" * (width // 4) + "\n")


def main():
    out_dir = sys.argv[1] if len(sys.argv) > 1 else "."
    os.makedirs(out_dir, exist_ok=True)
    rng = random.Random(2024)
    words = []
    with open(os.path.join(out_dir, "fit_cases.txt"), "w") as listing:
        for index, case in enumerate(make_cases(rng)):
            case_w, line = case_words(case)
            words += case_w
            listing.write("%2d %s\n" % (index, line))
    write_hex(os.path.join(out_dir, "fit_cases.hex"), words, 64)
    write_hex(os.path.join(out_dir, "div_cases.hex"), divider_words(rng), 64)
    write_hex(os.path.join(out_dir, "valley_cases.hex"), valley_words(rng), 64)


if __name__ == "__main__":
    main()
