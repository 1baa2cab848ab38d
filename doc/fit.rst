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
Q_k                U2.16       Held in 18 bits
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

9 Cycle table
=============

9.1 E-step
----------

Bin b is presented to all lanes for S = 8/LANES consecutive cycles, and lane
j evaluates component j + LANES * s in slot s of the bin. Cycle 0 is the
first slot of bin 0, so slot s of bin b is issued in cycle S * b + s. Each
lane holds -f_k(b) for its components and steps it by forward differences,
with a first difference of Q_k - B_k at bin 0 and a second difference of
2 Q_k, so the log-density needs adders only.

The stages of a lane and of the shared units are listed below, as cycles
after the issue of a slot.

=======  ======================================================================
Cycle    Step
=======  ======================================================================
0        Select -f_k(b) of the slot, step the differences
1        Exponent table, shift count and range check
2        Density p_k(b)
3        Density sum over the lanes. After the last slot of the bin, D(b)
         enters the divider, and R and e return six cycles later.
S + 9    Product p_k(b) * R, first stage
S + 11   Responsibility r_k(b), shift by e and limit
S + 12   Product c(b) * r_k(b), first stage
S + 14   Running sums
=======  ======================================================================

The count of bin b is requested in cycle S * b + S + 7 and answered four
cycles later. Each lane holds the answer until the next one, which covers
the S cycles in which it forms the shares of that bin.

The lanes keep the running sums T, U and V of each component instead of S0,
S1 and S2. At bin 0 they are set to n, 0 and 0, and at every later bin T
gains n, U gains the previous T and V the previous U. After bin 63 the
M-step forms

    S0 = T,   S1 = 63 S0 - U,   S2 = 2 V - 125 U + 3969 S0

which are exactly the sums of section 4, so no lane multiplies by b.

9.2 M-step
----------

The M-step handles one component per cycle, in the order 0 to 7, and uses
the divider twice for each component. Its steps are listed below, as cycles
after the selection of component k, which happens in cycle k of the M-step.

=======  ======================================================================
Cycle    Step
=======  ======================================================================
0        Empty check, max(S0_k, 1) to the divider
3 to 6   S1 and S2 formed, aligned to S1 << (43 - e0) and S2 << (37 - e0)
7 to 9   Products with R0, mean m_k = bits 65:49 and E2_k = bits 65:43
10, 11   m_k * m_k, mean change against the threshold
12       Variance v_k to the divider
19, 20   Q_k from Rv, and C_k
21, 22   Q_k * m_k and Q_k * m_k * m_k
23       A_k, B_k and Q_k written, lane differences loaded
=======  ======================================================================

max(N, 1) enters the divider in cycle 8. The alignment puts the
variable shift of section 5 ahead of the products, where it is off the
path from the divider. The start step of section 6.1 enters at cycle 9 with
m_k = m0_k and v_k = v0', and takes LOG2(S0) - LOG2(N) as -3 * 65536, which
is what its loaded sums give.

9.3 Iteration period
--------------------

The next E-step starts as soon as the lanes of its last slot are loaded,
which is 32 - S cycles after the M-step starts. The period of one iteration,
from a count read of bin 0 to the next one, is given below.

==============================  =======  =======  =======
Phase (cycles)                  LANES 2  LANES 4  LANES 8
==============================  =======  =======  =======
E-step issue, 64 S              256      128      64
E-step drain after the issue    15       15       15
M-step to the next issue        28       30       31
Iteration period                299      173      110
Limit, 512/LANES + 48           304      176      112
==============================  =======  =======  =======

The M-step starts 16 cycles after the last issue, which is the lane
pipeline (3), the density sum (1), the divider (6), the responsibility (3),
the share (2) and the sums (1) of slot 0 of the last bin. Its other slots
finish in the first cycles of the M-step, before their components are
selected.

9.4 Divider
-----------

``rlt_div`` takes one operand in every cycle and returns R, e and LOG2(x)
six cycles later. The results are held until the next operand completes.

=======  ======================================================================
Stage    Function
=======  ======================================================================
1        Leading one e and the 16-bit mantissa m
2        Table of 128 segments on m[14:8]: 16-bit base and 9-bit slope
3        Guess y = base - ((slope * m[7:0]) >> 8)
4, 5     Remainder 2^31 - y * m, formed on 18 bits
6        R = y - 1 when the remainder is negative, y + 1 when it is at least
         m, else y. LOG2(x) = e * 65536 + LOG2T[m[14:7]].
=======  ======================================================================

The table places the guess within one of floor(2^31 / m) for all 32,768
mantissas, and the remainder then lies in [-m, 2m), which 18 bits hold. R is
therefore exact for every operand from 1 to 2^50 - 1. An operand of 0
returns an unspecified result, which the E-step never uses because all
densities of such a bin are 0.
