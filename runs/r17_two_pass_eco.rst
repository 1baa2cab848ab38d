==========================================
r17 Two-pass ECO on r16's routed block
==========================================

r17 is the ECO stage of commit c9612a2 on the routed base database of r16
(flow of commit a96db8c, which no later commit changes), then the final
timing of the eco variant, the whole sign-off run with ``--record`` and the
project's own target checks. It was run in r16's checkout, so the base flow
was not run again. It answers the two misses of r16, the setup path of
-0.7 ps and the corner-spacing markers and shorts that the held routing
session left at the keep-out's north-west corner.

Cause
=====

Two causes were read from r16's logs. The repair reached +20.4 ps on the
session's estimates, and 12 of its 14 resized cells were threshold voltage
swaps on the critical paths. Each of them counted as a changed cell, so
its nets lost their wires and were routed again around the held wiring,
and the path came back at -0.7 ps. A swap between the LVT and SLVT
versions of a cell needs no new route, since the two LEF macros differ only
in their implant layers. Second, the held routing session cannot see
corner spacing against special wiring (r15).

Fix
===

The ECO stage now runs two passes (section 15 of the physical
specification). The first repairs as before and routes the whole block
again in a session of its own, from a database with every signal wire
cleared. The second repairs setup by threshold voltage swaps alone, and a
cell swapped in place keeps its nets, whose wires the swap drops and the
stage restores from its input DEF. A check at the end of the stage proves
that every net outside the changed set carries exactly its input wiring.

Trial
=====

A first trial routed the changed nets in the repair session with the
stock detailed router. The router ripped up and routed every net in its
first iteration, and the session reached 40.5 GB at 40% beside the repair
session's timing data, so it was stopped::

    [INFO DRT-0184] Done with 557556 vertical wires in 10 frboxes and 385377 horizontal wires in 6 frboxes.
        Completing 40% with 326 violations.
        elapsed time = 00:06:58, memory = 40508.44 (MB).

In r17 the routing session was started from the repair session, whose
5 GB had to be released by ending it while the router ran at 41 GB. The
committed stage runs the routing session as a make step of its own, with
the same script, database and twelve threads. A second-pass attempt with
every repair move left 6 resized cells and 63 nets to route in held mode,
and was stopped for the threshold-voltage-only pass.

Figures
=======

The two passes gave the figures below (the repair session's timing on
sign-off's extraction, setup and hold at SS and hold at FF).

=================================  ============  ============  ============
Figure                             Before        After pass 1  After pass 2
=================================  ============  ============  ============
Setup, SS                          -26.0 ps      -3.6 ps       +20.9 ps
Hold, SS                           -6.6 ps       +20.0 ps      +20.0 ps
Hold, FF                           -5.7 ps       +5.1 ps       +5.1 ps
Slew, load and fanout violations   23            0             0
Cells added, resized or moved      --            25 (1 removed) 0
Threshold voltage swaps in place   --            12            8
Router violations                  --            0             --
Wire length                        703,908 um    703,832 um    703,832 um
=================================  ============  ============  ============

Pass 1 added 3 slew buffers, 12 hold buffers and the 8 port buffers,
resized 2 cells and trimmed one of the 10 ring delay stages. Its routing
session took 48.5 minutes on twelve threads at a peak of 40.6 GB and ended
with no violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 703832 um.

Pass 2 found 13 endpoints below its margin and swapped 8 cells::

    [INFO RSZ-0051] Resized 8 instances: 0 up, 0 up match, 0 down, 8 VT
    [INFO FLW-0989] eco: 0 cells new, resized or moved, 0 removed, 8 swapped in place, 0 nets to route
    [INFO FLW-0960] eco: input wiring of 20 nets with unchanged pins restored
    [INFO FLW-0998] eco: 0 nets routed again, 132971 held nets as input, 0 held nets differ

The final timing of the eco variant, one session a corner and mode, gives
the worst paths below.

=========  ======  ===========  ===================================================
Corner     Mode    Slack ps     Worst path
=========  ======  ===========  ===================================================
SS         func    +20.9 setup  ``u_fit.mcount[1]`` to ``u_fit.qm_low[19]``
SS         func    +25.9 hold   ``u_hist.prev_step[18][1]`` to ``prev_step[19][1]``
SS         shift   +920.5 setup ``rst_n`` to ``u_core_reset.u_sync.meta``
FF         func    +212.2 setup ``lookup_rsp_ready`` to ``u_offset_table.queue_data[1][15]``
FF         func    +5.1 hold    ``u_fit.mul_s1[10]`` to lane 0 ``resp_high[11]``
FF         shift   +5.4 hold    ``u_fit.u_div.s4_prod_high[6]`` to ``u_fit.rc_u[17]``
=========  ======  ===========  ===================================================

The worst setup path is the M-step product of the fit, 28 levels, back as
the first path of the block as it was before the hot region::

     3    3.5   31.1   20.7 1143.5 ^ _153162_/Y (NAND2x2_ASAP7_75t_SL)
     1    0.7   11.2   31.5 1287.9 ^ _153899_/Y (XOR2x2_ASAP7_75t_SL)
                            1288.0   data arrival time

Sign-off
========

The first sign-off run read the pending list of r16 and failed only on
its rows, each with "nothing fails under the pending row"::

    FAIL  lvs          7 of 8 items passed
            fail pending/shorts: nothing fails under the pending row hameln_rlt:lvs:shorts: remove the row
    FAIL  slack        36 of 37 items passed
            fail pending/setup/func/SS: nothing fails under the pending row hameln_rlt:slack:setup/func/SS: remove the row
    FAIL  drc          3 of 5 items passed
    FAIL  routing      6 of 13 items passed
    SIGNOFF FAIL hameln_rlt (not signed off): 23 passed; failed: routing, drc, lvs, slack

With the pending list emptied (commit b7bba71), the second whole run
(``signoff run signoff/hameln_rlt.toml -j 8 --record``, 31 minutes)
passed::

    PASS  lvs          7 of 7 items passed, 405 s
    PASS  slack        36 of 36 items passed, 712 s
    PASS  routing      6 of 6 items passed, 1479 s
    PASS  drc          3 of 3 items passed, 1799 s
            note: the deck ran on 92 of the die's 459 windows; --seed draws others
    SIGNOFF PASS hameln_rlt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Both runs recorded the same figures in ``runs/signoff.csv``.

The figures of the last three layouts are compared below.

==============================  ===============  ===============  ===============
Figure                          r14              r16              r17
==============================  ===============  ===============  ===============
Setup, func SS                  +9.9 ps          -0.7 ps          +20.9 ps
Hold, FF                        +6.2 ps          +4.4 ps          +5.1 ps
Clock slew, port skew           19.2, 25.1 ps    19.9, 32.9 ps    19.9, 32.4 ps
IR drop                         1.82%            1.82%            1.82%
Power                           66.0 mW          66.3 mW          66.3 mW
Wire length                     653,425 um       703,455 um       703,833 um
DRC markers                     14               29               0
Routing markers                 24               65 (3 shorts)    0
LVS                             pass             3 shorts         pass
ring_clk after clk, SS / FF     +11.5 / +6.3 ps  +6.3 / +3.4 ps   +7.1 / +3.8 ps
Hottest standard-cell window    52.0 um          0 um             0 um
==============================  ===============  ===============  ===============

The project's own checks on r17 passed: floorplan and keep-out (SLVT
7.0%), clock report at SS and FF, hottest window (x 79.728 to 99.728 um,
y 94.080 to 114.080 um, 1.216 mW, 304.1 W/cm2, 0 um from the keep-out),
scan shift of the routed netlist (8 chains, 13,330 flops, SCAN PASS), the
store's four-cycle read (FIT_READ_LATENCY 4) and the reset simulation.

Not run
=======

The base flow was not run again from a clean checkout with this commit.
The sign-off DRC deck ran on 92 of the die's 459 windows, a sample that its
seed draws. After sign-off, ``make handoff``, ``make handoff-check`` and
``make handoff-check-bad`` ran on r17 in a checkout of commit 08914b8 and
passed (14 views, Liberty 742 of 742 and 774 of 774 port checks), and
``make read-path-slack`` wrote the read-path record from r17.
