=========================================
r14 ECO stage on the routed r12 database
=========================================

r14 is the ECO stage of this commit run on the routed database of r12
(``5_route.odb`` of the base variant, made by the flow of commit 9f5a50c).
The stage extracts the layout as sign-off does, trims the ring clock tree,
buffers the ``scan_out`` ports, repairs slew, load, setup and hold, routes
only the nets that it changed, and runs the stock final stages. Sign-off
reads its result (variant ``eco``).

Cause of the earlier failure
============================

The earlier stage extracted parasitics and then ran the detailed router in
the same session. ``extract_parasitics`` reorders every net's wire and drops
the router's patches. The DEF of r12's database, written in one session
before and after extraction, shows the loss::

    before extract_parasitics   NETS section 2,718,631 lines, 219,841 RECT patches
    after  extract_parasitics   NETS section   659,658 lines,       0 RECT patches

The router took the held nets as routed, but met markers on all of them, and
from its fourth iteration it rips up every net that owns a marker. The trial
on r12 against the base run's own first iteration::

    eco       Completing 30% with 1409101 violations.
              elapsed time = 00:08:23, memory = 44829.12 (MB).
    base      Completing 30% with 7155 violations.
              elapsed time = 00:03:07, memory = 27063.74 (MB).

Two more faults were found. With incremental global routing started, the
resizer removes the wires of the nets that it edits. Global routing in a
session loaded from the database knows only those nets, so it judged
congestion on an empty map and stopped with GRT-0116 once 33 buffers were
added.

Fix
===

The stage now runs in three sessions of six threads: extraction alone
(``eco_extract.tcl``, with sign-off's via resistances), repair
(``eco.tcl``), and routing (``eco_route.tcl``), which reads the repaired
design from a DEF, holds every unchanged net as special wiring with its own
shapes and patches, and routes only the changed nets. Their wiring is read
back into the database, and the stage fails if any other net's wiring
differs from its input (physical specification, section 15). The SPEF of
the extraction session equals sign-off's ``parasitics/SS.spef`` of r12
apart from the date line.

Results
=======

The log of the repair session gives the trim, the changes and the routing::

    eco_clock: ring_clk mean +37.5 ps late, +20.6 ps early against clk, 11 delay stages
    eco_clock: 1 of 11 stages removed at 26.6 ps late, 13.6 ps early each, expected offset +11.0 ps late, +7.0 ps early
    port_buffers: 8 output ports buffered
    eco: 18 cells new, resized or moved, 1 removed, 40 nets to route
    eco: routing round 1 took 338 s, 0 of 40 nets unrouted, 0 router violations
    eco: 40 nets routed again, 132739 held nets as input, 0 held nets differ

The repair added 5 slew buffers, 3 hold buffers and the 8 port buffers, and
swapped the threshold voltage of 2 cells. The session's own figures before
and after the stage are compared below (func constraints with the scan
ports released, as the flow times them).

======================================  ============  ============
Figure                                  Before        After
======================================  ============  ============
Setup, slow corner                      +8.8 ps       +26.1 ps
Hold, slow corner                       -2.7 ps       +16.6 ps
Hold, fast corner                       +2.4 ps       +6.2 ps
Slew, load and fanout violations        125           0
Nets with wiring other than the input   --            0 of 132,739
Router violations                       --            0
======================================  ============  ============

The signal wire length grew by 36.4 um, from 653,388.5 um to 653,424.9 um.
The routing session peaked at 10.5 GB, and the whole stage took 24.5
minutes to ``6_final.gds``. A trial without the trim (the ring chain left
whole) routed 31 nets in 284 s with the same outcome.

Gap to sign-off
===============

With the same parasitics, the repair session and sign-off's run of r12
differ as below (ECO minus sign-off, ps). Both worst setup paths start at
``lookup_rsp_ready`` and the worst hold path at SS at ``scan_in[3]``. These
are port paths, whose budgets count from the mean clock arrival, which the
session computes with both corners loaded. Register paths read the same
slack in both. Path by path, the gap reaches 16.6 ps, so the ECO keeps a
setup margin of 20 ps.

======================================  =========  ==================  ==========
Path                                    Check      Repair session      Sign-off
======================================  =========  ==================  ==========
lookup_rsp_ready to queue_data[1][57]   setup SS   +19.0               +2.4
scan_in[3] to rc_v[18] SI               hold SS    -2.7                +10.1
write_group[2] to an offset bank        hold FF    +4.1                +4.1
======================================  =========  ==================  ==========

========  ==============  ===========  ==================  ===========
Corner    Sign-off setup  Setup gap    Sign-off hold       Hold gap
========  ==============  ===========  ==================  ===========
SS        +2.4            +6.4         +27.9 (shift 10.1)  -12.8
FF        +161.7          +11.6        +4.1                -1.7
========  ==============  ===========  ==================  ===========

Sign-off
========

The whole sign-off run on r14 (``signoff run signoff/hameln_rlt.toml -j 8
--record``) passed 26 checks and failed drc and routing::

    FAIL  drc          3 of 5 items passed, 2097 s
            fail rule/M2.S.6: 4 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 10 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    FAIL  routing      5 of 7 items passed, 2277 s
            fail rules/Corner_Spacing/M2: 8 ... _120439_ and net21465 at 107.238 75.159 um and 5 more
            fail rules/Corner_Spacing/M3: 16 ... _049864_ and net21464 at 109.287 70.410 um and 13 more

Every marker lies between a net that the stage routed again and a held
neighbour, and the deck's markers lie at the same places. The routing
session holds the other nets as special wiring, and the router does not
check corner spacing against it, so it reported none. The fix is a check of
the assembled database around the changed nets that releases the named
neighbours into another routing round.

The main figures of the run against those of r12 are given below.

==============================  ===============  ===============
Figure                          r12              r14
==============================  ===============  ===============
Setup, func SS                  +2.4 ps          +9.9 ps
Hold, FF                        +4.1 ps          +6.2 ps
Electrical items                failed           13 of 13 pass
ring_clk mean after clk, SS     +37.5 ps         +11.5 ps
ring_clk mean after clk, FF     +21.4 ps         +6.3 ps
Router violations               0                24
DRC rules judged                0 markers        14 markers
Wire length                     653,388 um       653,425 um
Power                           66.0 mW          66.0 mW
IR drop                         1.82%            1.82%
==============================  ===============  ===============

The ring figures are those of the project's clock report on sign-off's SPEF.

Not checked
===========

Held clock nets keep their wires, but lose the double spacing of their
non-default rule while the routing session runs, so a new wire may pass a
clock wire at default spacing. Global routing in the routing session does
not see the held wiring as blockage. The TT corner and shift mode were not
timed in the repair session.
