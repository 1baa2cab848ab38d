============================================
r16 Clean run with margins and hot region
============================================

r16 is ``make signoff`` from a clean checkout with an empty build folder:
synthesis to GDS with the flow of commit a96db8c (25% slew and capacitance
margins in every repair before routing, the histogram count registers held
in a region beside the keep-out through global placement), then the ECO
stage and final timing of commit 6e7bd7c, the whole sign-off run with
``--record`` and the project's own target checks. The ECO stage ran with
``ECO_ROUTE_ROUNDS=1`` for the reason given below.

Flow
====

The flow figures by stage are listed below (the flow's own timing, setup at
SS and hold at FF).

==================  ==========  ==========  ===================  =================
Stage               Setup ps    Hold ps     Wire                 Time
==================  ==========  ==========  ===================  =================
Placement           +7.1        +0.4        521,809 um (est.)    --
Global route        +1.7        +9.2        919,978 um, no       31 min stage
                                            overflow
Detailed route      --          --          703,908 um,          47 min, 42.1 GB
                                            0 violations
Final (stock)       -26.0       -6.6        --                   9 min
==================  ==========  ==========  ===================  =================

The detailed route came out 7.7% longer than r12's (653,388 um). Setup
lost 27.7 ps between global and detailed routing on one path, the enable of
``u_hist.prev_count[3][7]`` from ``u_ingest.evt_step[1]``, whose fanout tree
(``place11763`` to ``place11759``) ends in an ``AO21x1`` that drives 19 fF
with a slew of 245 ps::

    place11759/Y (BUFx3_ASAP7_75t_L)      35 loads   1137.75
    _230092_/Y (AO21x1_ASAP7_75t_L)     19.09 fF    245.43 ps   1306.40
    slack (VIOLATED)                                              -26.02

The count registers stand in the region beside the keep-out, while the
ingest logic that drives their enables stays in the south-west, so the
enable wires got longer than in r12.

ECO stage
=========

On sign-off's extraction the ECO session read -26.0 ps setup at SS and
-6.6 ps hold, with 23 slew, capacitance and fanout violations (125 on r12).
The ring trim removed one of 10 stages (ring_clk +32.5 ps late before it),
and the repair changed 37 cells, which left 95 nets to route.

The first attempt used three release rounds, and its routing sessions
ended with router violations every time, all around the keep-out's
north-west corner where the hot register region is densest::

    eco: routing round 1 took 1096 s, 0 of 95 nets unrouted, 7 router violations
    eco: routing round 2 took 1100 s, 0 of 98 nets unrouted, 6 router violations
    (round 3: 13 violations at the last iteration, stopped)

    Short          _002621_ and _118974_   (79.371, 94.176) on M2
    Short          _022353_ and net11413   (77.976, 96.714) on M3
    Metal Spacing  VDD and net11413        (77.865, 94.213) on M3

The stage then stopped on the last round, and ``make signoff`` with it. The
stage now keeps the last round's wiring with a warning (FLW-0967), so that
sign-off reports the markers, and r16 was started again with one routing
round to fit the run into the time left. That round gave the same 7 router
violations, and the checker found 66 markers on the rerouted nets in the
assembled wiring (56 corner spacing, 3 shorts, 3 end-of-line keep-out, 2
end-of-line spacing, 2 metal spacing)::

    eco: routing round 1 took 980 s, 0 of 95 nets unrouted, 7 router violations
    eco: check of round 1 took 687 s, 66 markers on rerouted nets, 56 held nets in them
    eco: 95 nets routed again, 132876 held nets as input, 0 held nets differ

The session's figures before and after the repair are listed below.

======================================  ============  ============
Figure                                  Before        After
======================================  ============  ============
Setup, slow corner                      -26.0 ps      -0.7 ps
Hold, slow corner                       -6.6 ps       +19.9 ps
Hold, fast corner                       -5.7 ps       +4.4 ps
Slew, load and fanout violations        23            0
======================================  ============  ============

The repair aimed at +20 ps and stopped short. The final timing of the eco
variant, one session a corner and mode with sign-off's extraction rules,
gives the figures below.

=========  ======  ===========  ==========  ==========
Corner     Mode    Setup ps     Hold ps     TNS ps
=========  ======  ===========  ==========  ==========
SS         func    -0.7         +26.3       -0.9
SS         shift   +921.5       +25.6       0
FF         func    +207.8       +4.4        0
FF         shift   +959.4       +4.4        0
=========  ======  ===========  ==========  ==========

The worst setup path runs from ``u_ingest.pop4_last`` through the event
decode and a chain of six repair buffers to ``u_hist.evt_prev_count[15]``
(arrival 1285.8 ps). The ingest stands in the south-west and the count
registers beside the keep-out, and the launching flop sits on the gated
ingest branch, 481.4 ps from the clock pin at its output::

    u_ingest.pop4_last$_DFFE_PP_/QN (SDFHx1)   481.4
    place12465/Y (BUFx10)         25 loads     718.1
    wire17947/Y (BUFx6f)          13 loads     970.2
    _190826_/Y (AO21x1)                       1284.9
    slack (VIOLATED)                            -0.7

Sign-off
========

The whole sign-off run (``signoff run signoff/hameln_rlt.toml -j 8
--record``, 34 minutes) ended::

    SIGNOFF FAIL hameln_rlt (not signed off): 23 passed; failed: routing, lvs, slack; open: drc
    fail setup/func/SS: -0.000739 ns, u_ingest.pop4_last$_DFFE_PP_/QN to u_hist.evt_prev_count[15]$_DFF_P_/D; 2 of 27303 endpoints miss
    fail shorts: 3 shorts: _002621_ to _118974_ on M2 at 79.569 94.185 um, _003190_ to net11617 on M3 at 77.193 94.406 um, _022353_ to net11413 on M3 at 77.985 96.804 um
    fail rule/M2.S.6: 10 ... fail rule/M3.S.6: 19
    fail rules/Corner_Spacing/M2: 19, M3: 38, M6: 1; rules/Metal_Spacing/M3: 4; rules/Short/M2: 1, M3: 2

The lock check was not applicable, because the clean checkout stood in a
folder of its own. Every routing and DRC marker lies within the nets that
the ECO stage routed again or beside them, most at the keep-out's
north-west corner. The final timing of the eco variant gave exactly
sign-off's worst setup slack (-0.7 ps). The figures of both runs are
compared below.

==============================  ===============  ===============
Figure                          r14              r16
==============================  ===============  ===============
Setup, func SS                  +9.9 ps          -0.7 ps
Hold, FF                        +6.2 ps          +4.4 ps
Clock slew, port skew           19.2, 25.1 ps    19.9, 32.9 ps
IR drop                         1.82%            1.82%
Power                           66.0 mW          66.3 mW
Wire length                     653,425 um       703,455 um
DRC corner-to-corner markers    14               29
Routing markers                 24               65 (3 shorts)
LVS                             pass             3 shorts
ring_clk after clk, SS / FF     +11.5 / +6.3 ps  +6.3 / +3.4 ps
Hottest standard-cell window    52.0 um          0 um
==============================  ===============  ===============

The project's own checks on r16 passed: floorplan and keep-out (SLVT
6.9%), clock report at SS and FF, hottest window, scan shift of the routed
netlist (8 chains, 13,330 flops, SCAN PASS), the store's four-cycle read
and the reset simulation.

Result
======

The hot register region meets the hottest-window target, and the repair
margins left 23 slew and load misses for the ECO stage instead of 125. The
region costs 7.7% of wire and a setup path of -0.7 ps, and the ECO stage's
routing session cannot clear the crowded corner beside the keep-out. The
next runs must shorten the ingest-to-count paths (a narrower region, or
the event registers placed with the counts) and route the ECO's changed
nets among regular wiring, which the router can see.
