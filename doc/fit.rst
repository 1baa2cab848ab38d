================================
Hameln-RLT Fit Specification
================================

1 Mixture model
===============

The fit engine models a slot's histogram of counts c(b), b = 0 to 63, as a
mixture of eight Gaussian components k = 0 to 7 over the bin index. It runs
expectation-maximization with a fixed-point datapath, and the valley solver
then finds where the weighted densities of adjacent components cross. Every
operation below is exact integer arithmetic, so the reference model and the
RTL give the same bits. ``>>`` is an arithmetic shift to the right (a floor
division by a power of two), and all products are taken at full width.

The log-density of component k at bin b is held in base 2 as the quadratic

    f_k(b) = A_k + B_k * b - Q_k * b * b

in units of 2^-16. With mean m, variance v and weight w it stands for
log2(w) - log2(v) / 2 - 1 - (b - m)^2 / (2 ln 2 v). The constant -1 keeps
f_k at or below 0 for every variance at or above the floor of 1/4 bin^2.

2 Formats
=========

The formats are listed below. Un.m is unsigned with n integer and m fraction
bits, and Sn.m signed.

=================  ==========  ==========================================
Quantity           Format      Range
=================  ==========  ==========================================
Bin count c(b)     U32.0       As stored in the histogram
Mean m_k           U6.10       0 to 65535
Variance v_k       U12.10      256 to 4194303 (1/4 to 4096 bin^2)
A_k                S16.16      Held in 34 bits
B_k                S9.16       Held in 34 bits
Q_k                U3.16       Held in 18 bits
Density p_k(b)     U1.16       0 to 65536
Mixture D(b)       U4.16       Sum of eight densities
Responsibility r   U1.16       0 to 65536
Share n_k(b)       U32.0       At most c(b)
Sums S0, S1, S2    U38, U44,   Over 64 bins
                   U50
=================  ==========  ==========================================

3 Tables and shared functions
=============================

3.1 Exponent table
------------------

EXP2[i] = round(65536 * 2^(-i/256)) for i = 0 to 255, so EXP2[0] = 65536.
Rounding is to the nearest integer, halves up.

3.2 Logarithm
-------------

For an integer x >= 1, let e = floor(log2 x) and j the eight bits below the
leading one: j = (x >> (e - 8)) & 255 when e >= 8, else (x << (8 - e)) & 255.
Then

    LOG2(x) = e * 65536 + LOG2T[j],   LOG2T[j] = round(65536 * log2(1 + j/256)).

3.3 Reciprocal
--------------

The shared divider ``rlt_div`` returns, for an integer x >= 1 of up to 50
bits, a pair (R, e) with e = floor(log2 x) and

    m = x >> (e - 15) when e >= 15, else x << (15 - e)     (32768 <= m <= 65535)
    R = floor(2^31 / m)                                     (32768 <= R <= 65536)

so that 1/x is close to R * 2^(-16 - e). The quotient is exact. The divider
takes one operand in every cycle and returns its result six cycles later.

4 E-step
========

For each bin b in ascending order and each component k:

    t        = -f_k(b) when f_k(b) < 0, else 0
    p_k(b)   = EXP2[(t >> 8) & 255] >> (t >> 16)   when (t >> 16) < 17, else 0
    D(b)     = p_0(b) + ... + p_7(b)

When D(b) = 0 the bin adds nothing. Otherwise, with (R, e) = RECIP(D(b)):

    r_k(b)   = min((p_k(b) * R) >> e, 65536)
    n_k(b)   = (c(b) * r_k(b)) >> 16
    S0_k    += n_k(b)
    S1_k    += n_k(b) * b
    S2_k    += n_k(b) * b * b

The sums start at 0 in every iteration.

5 M-step
========

With N = S0_0 + ... + S0_7, for each component k:

    (R0, e0) = RECIP(max(S0_k, 1))
    m_k      = min((S1_k * R0) >> (6 + e0), 65535)
    E2_k     = (S2_k * R0) >> (6 + e0)
    v_k      = clamp(E2_k - ((m_k * m_k) >> 10), 256, 4194303)
    (Rv, ev) = RECIP(v_k)
    Q_k      = (Rv * 47274) >> (6 + ev)
    C_k      = LOG2(max(S0_k, 1)) - LOG2(max(N, 1)) - ((LOG2(v_k) - 655360) >> 1) - 65536
    A_k      = C_k - ((Q_k * m_k * m_k) >> 20)
    B_k      = (Q_k * m_k) >> 9

47274 is round(65536 / (2 ln 2)). The difference E2_k - ((m_k * m_k) >> 10)
is taken signed before the clamp.

Component k is empty when S0_k < 256. An iteration with an empty component
fails the fit.

6 Fit sequence
==============

6.1 Start
---------

A fit starts with one M-step on loaded sums, which turns the snapshot's
initial means m0_k and variance v0 into parameters with equal weights:

    S0_k = 65536,   S1_k = m0_k << 6,   S2_k = (v0' + ((m0_k * m0_k) >> 10)) << 6

where v0' is v0 clamped to 256 to 4194303. This gives m_k = m0_k, v_k = v0'
and a weight of 1/8 exactly. The start step is not an iteration.

6.2 Iterations
--------------

An iteration is an E-step over the 64 bins followed by an M-step. After
iteration i (from 1):

1. If a component is empty, the fit stops and fails.
2. Otherwise, when ``CONV_THRESHOLD`` is not 0 and |m_k - m_k'| is at most
   ``CONV_THRESHOLD`` for every k, where m_k' is the mean before the M-step,
   the fit stops converged.
3. Otherwise, when i equals ``MAX_ITER`` (0 acts as 1), the fit stops without
   convergence.

The entry records i as its iteration count.

7 Valley solver
===============

The solver works on the parameters of the last M-step, in quarter bins x,
where the scaled log-density is 16 f_k(x/4) = 16 A_k + 4 B_k x - Q_k x^2. For
each valley k = 0 to 6, between components k and k + 1:

    lo       = (m_k + 255) >> 8
    hi       = m_{k+1} >> 8
    h(x)     = 16 (A_{k+1} - A_k) + 4 (B_{k+1} - B_k) x - (Q_{k+1} - Q_k) x^2
    valley_k = the least x with lo <= x <= hi and h(x) >= 0

When lo > hi, or no such x exists, the pair has no crossing and the fit
fails. Otherwise

    offset_k = clamp(valley_k - NOMINAL[k], -128, 127)

as an 8-bit two's complement value.

8 Table entry
=============

The entry of a successful fit holds the seven offsets, valid = 1, converged
as in 6.2, the damaged bit, and the iteration count. A failed fit writes
zero offsets with valid = 0 and the same other fields. The damaged bit is
set when the slot's damage flag was set at the start of the fit, or when a
fit read met an uncorrectable word.
