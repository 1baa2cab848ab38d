======================================
r24 Release 1.1 from a clean checkout
======================================

r24 is the release run of 1.1. A clean clone of commit aa16dbf, with an
empty build folder apart from a link to r21's ECO results for the frozen
check's start database and ``RELEASE_ROOT`` naming r21's build folder, ran
``make eco-build``: resynthesis, patch, equivalence, placement, repair, the
whole-block route and the finish. The clone was then brought to commit
b4944f6, which changes no file that the build reads, and ran
``make eco-src``, the ECO's whole sign-off run with ``--release``,
``make eco-own-targets``, ``make handoff``, ``make handoff-check`` and
``make handoff-check-bad``.

Build
=====

The steps before routing gave the same counts as r23, and the patched
database wrote the same DEF::

    compare: 27601 of 27607 points proved, 6 differ, 0 undecided, 2 registers renamed
    [INFO GRT-0014] Routed nets: 1204
    markers after each iteration: 36934 5071 3410 118 9 5 1 1 0
    [INFO FLW-0986] eco: 0 router violations

The route took nine iterations where r23's took six, from 36,934 markers
after the first against r23's 36,681. The binary databases differed from
the patch on. ``eco/patch.py`` sweeps dead gates in the order of a Python
set of net names, which changes with Python's string hash from one process
to the next, and the later steps reuse the freed object ids in that order.
Names, connections and places are the same, but the order in which the
routers meet the nets is not. ``make eco-build`` therefore does not repeat
a database exactly, unlike ``make signoff`` for 1.0.

Sign-off
========

::

    PASS  frozen       7 of 7 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS hameln_rlt: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check compared the project with the locked limits. The record
check compared every main figure with 1.0's record in ``runs/signoff.csv``
and found each within 2%. The figures below are from this run, beside
r23's and 1.0's (r21).

==========================  ===============  ===============  ===============
Figure                      1.0 (r21)        1.1 (r23)        1.1 (r24)
==========================  ===============  ===============  ===============
Setup, SS func              +20.9 ps         +9.7 ps          +20.5 ps
Setup, FF func              +212.2 ps        +208.7 ps        +207.3 ps
Hold, FF func and shift     +5.1 ps          +5.8 ps          +5.5 ps
Hold, SS func               +25.9 ps         +23.5 ps         +24.6 ps
Clock slew                  19.9 ps          19.9 ps          19.9 ps
Port skew                   32.4 ps          32.7 ps          31.6 ps
Power on the workload       66.32 mW         66.34 mW         66.34 mW
IR drop (VSS)               1.82%            1.82%            1.82%
Wire length                 703,833 um       712,149 um       712,101 um
Nets routed again           --               69,344           70,044
==========================  ===============  ===============  ===============

Cells added, removed and moved were 691, 185 and 0 against their bounds of
691, 185 and 0. The worst setup path is again an ingest-to-count path
(``u_ingest.evt_step[1]`` to ``u_hist.prev_count[20][11]``), and the worst
hold path ends on a scan input in the fit lanes. Coverage was 99.1% of
lines and 99.2% of branches, and the mutant draw caught 90% and 85%.

Own target checks
=================

Every own target check passed: the store's unit tests, the four-state
reset simulation on the patched RTL, the scan shift simulation of the
routed netlist, the floorplan check, the clock report and the hottest
window::

    SIM PASS
    chains hold 13347 of 13347 scan flops
    SCAN PASS
    pass  SLVT 9339 of 133747 logic cells, 7.0%
    pass  ring_clk mean 402.4 ps, +8.3 ps from clk mean 394.1 ps, limit 25 ps      (SS)
    pass  ring_clk mean 234.1 ps, +4.5 ps from clk mean 229.6 ps, limit 25 ps      (FF)
    pass  hottest window of standard cells 0.00 um from the keep-out, limit 5 um

Hand-off
========

``make handoff`` built the 18 views of 1.1 from the ECO's database in 22
minutes, and ``make handoff-check`` passed every check with the model
bounds of 1.0.1 (a model may read a port 5 ps better or 30 ps worse than
flat timing)::

    func_SS:  setup: model minus flat from -2.7 to 0.0 ps over 373 ports
              hold:  model minus flat from -0.0 to 2.1 ps over 371 ports
    func_FF:  setup: model minus flat from -1.2 to 0.0 ps over 373 ports
              hold:  model minus flat from -0.0 to 1.1 ps over 371 ports
    shift_SS and shift_FF: the same ranges over 389 and 387 ports
    signal pin shapes by side and layer: east M4 78, south M5 40, west M4 291
    pass  298827 components, each one reference of its master, orientation and origin
    check_lef: all checks passed
    check_netlist: all checks passed
    check_gds: all checks passed

``make handoff-check-bad`` failed every check on its bad input, as it
must. The manifest names the ECO's database (sha256 07f9cd1b831af2a3...),
commit b4944f6 and the run.

Not run
=======

- ``make eco-bench-saturation`` did not run in this clone. CI ran it on
  commit 918e92b, whose testbench patch is the one signed off here.
- 1.0's database came from r21 and was not rebuilt in this run.
