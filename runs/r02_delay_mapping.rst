==========================================
r02 Delay mapping (ABC_AREA = 1)
==========================================

r02 repeated r01 with ``ABC_AREA = 1``, the ABC script that maps for delay
(``strash; dch; map -B 0.9`` followed by buffering and sizing). It was run as a
separate flow variant on the same RTL as r01.

A quick check before placement read both synthesized netlists at SS with the
project SDC and no wires. The stock mapping missed by 303 ps and the delay
mapping had 225 ps to spare::

    r01   worst slack max -303.2   tns max -953287.3
    r02   worst slack max  224.8   tns max       0.0

After placement the repair before legalization took the last 56 ps, and
detailed placement left every endpoint met::

    worst slack max -55.8
    repair_timing -repair_tns 100 -setup -verbose
    worst slack max 14.6
    ...
    [INFO FLW-0951] path_summary: 0 failing endpoints in 0 groups
    worst slack max 22.8
    worst slack min 1.8

The worst clk path after placement is a multiplication in the fit engine's
M-step, ``u_fit.mcount -> u_fit.qm_high``, with 22.8 ps to spare.

=======================  ==============  ==============
Figure                   r01             r02
=======================  ==============  ==============
Synthesized cells        118,991         128,637
Synthesized area um2     23,022          23,617
Core um                  262.2 x 163.9   265.7 x 166.1
Placed WNS ps            -337.2          +22.8
Placed TNS ns            -559.6          0
Hold, FF, ideal ps       +1.5            +1.8
SLVT share               8.2%            8.6%
Design area um2          25,280 (59%)    24,825 (56%)
=======================  ==============  ==============

The delay mapping costs 8% more cells and 3% more area, and the placed design
is smaller than r01's because repair needed fewer buffers and upsized cells.
``ABC_AREA = 1`` became the setting in ``flow/config.mk``. The global route
estimate, clock tree, routing and DRC were not run on this variant.
