# ============================================================================
# fit_ref.py : fit arithmetic for the fit unit test
# ============================================================================

import math

EXP2 = [int(math.floor(65536 * 2 ** (-i / 256) + 0.5)) for i in range(256)]
LOG2T = [int(math.floor(65536 * math.log2(1 + j / 256) + 0.5)) for j in range(256)]


def clamp(x, lo, hi):
    return max(lo, min(hi, x))


def log2_fixed(x):
    e = x.bit_length() - 1
    j = ((x >> (e - 8)) if e >= 8 else (x << (8 - e))) & 255
    return e * 65536 + LOG2T[j]


def recip(x):
    e = x.bit_length() - 1
    m = (x >> (e - 15)) if e >= 15 else (x << (15 - e))
    return (1 << 31) // m, e


# ----------------------------------------------------------------------------
# M-step and E-step
# ----------------------------------------------------------------------------

def mstep(s0, s1, s2):
    total = sum(s0)
    params = []
    empty = False
    for k in range(8):
        r0, e0 = recip(max(s0[k], 1))
        m = min((s1[k] * r0) >> (6 + e0), 65535)
        e2 = (s2[k] * r0) >> (6 + e0)
        v = clamp(e2 - ((m * m) >> 10), 256, 4194303)
        rv, ev = recip(v)
        q = (rv * 47274) >> (6 + ev)
        c = (log2_fixed(max(s0[k], 1)) - log2_fixed(max(total, 1))
             - ((log2_fixed(v) - 655360) >> 1) - 65536)
        a = c - ((q * m * m) >> 20)
        b = (q * m) >> 9
        if s0[k] < 256:
            empty = True
        params.append((m, v, a, b, q))
    return params, empty


def estep(params, counts):
    s0 = [0] * 8
    s1 = [0] * 8
    s2 = [0] * 8
    for b in range(64):
        dens = []
        for (m, v, a, bb, q) in params:
            f = a + bb * b - q * b * b
            t = -f if f < 0 else 0
            dens.append(0 if (t >> 16) >= 17 else EXP2[(t >> 8) & 255] >> (t >> 16))
        d = sum(dens)
        if d == 0:
            continue
        r, e = recip(d)
        for k in range(8):
            resp = min((dens[k] * r) >> e, 65536)
            n = (counts[b] * resp) >> 16
            s0[k] += n
            s1[k] += n * b
            s2[k] += n * b * b
    return s0, s1, s2


# ----------------------------------------------------------------------------
# Fit sequence and valley solver
# ----------------------------------------------------------------------------

def fit(counts, init_mean, init_var, threshold, max_iter):
    """Returns failed, converged, iterations and the last parameters."""
    v0 = clamp(init_var, 256, 4194303)
    s0 = [65536] * 8
    s1 = [m << 6 for m in init_mean]
    s2 = [(v0 + ((m * m) >> 10)) << 6 for m in init_mean]
    params, _ = mstep(s0, s1, s2)
    iteration = 0
    while True:
        iteration += 1
        old = [p[0] for p in params]
        params, empty = mstep(*estep(params, counts))
        if empty:
            return True, False, iteration, params
        change = max(abs(params[k][0] - old[k]) for k in range(8))
        if threshold and change <= threshold:
            return False, True, iteration, params
        if iteration >= max(max_iter, 1):
            return False, False, iteration, params


def valley(params, nominal):
    """Returns failed and the seven offsets."""
    offsets = []
    for k in range(7):
        lo = (params[k][0] + 255) >> 8
        hi = params[k + 1][0] >> 8
        found = None
        for x in range(lo, hi + 1):
            h = (16 * (params[k + 1][2] - params[k][2])
                 + 4 * (params[k + 1][3] - params[k][3]) * x
                 - (params[k + 1][4] - params[k][4]) * x * x)
            if h >= 0:
                found = x
                break
        if found is None:
            return True, [0] * 7
        offsets.append(clamp(found - nominal[k], -128, 127))
    return False, offsets
