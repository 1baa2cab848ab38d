======================================
r23 Release 1.1 routing and sign-off
======================================

r23 continues r22 on r21's database (release 1.0) in the working checkout,
whose ``RELEASE_ROOT`` named r21's build folder. It finishes and signs off
routing attempt 3, tries a fourth held attempt, and then routes the ECO by
the whole-block route of 1.0's ECO stage, the method that release 1.1 now
uses. Scripts are those of commits aa16dbf (routing) and 918e92b
(configuration). The sign-off run used the bench of commit a2311f2, before
the saturation run was added.

Held routing at sign-off
========================

Attempt 3 of r22 (held wiring with the 1,123 nets over new cells released,
10 router markers) was finished with ``make eco-final`` and checked with
``signoff run --only routing,drc,lvs,frozen,antenna``. Sign-off found what
the router does not see against held special wiring::

    FAIL  routing   rules/Corner_Spacing/M2: 151, M3: 305, M4: 2; Short/M2: 1
    FAIL  drc       rule/M2.S.6: 62, rule/M3.S.6: 105 (in the 92 windows drawn)
    FAIL  lvs       1 shorts: net14699 to net14722

Of the 458 corner-spacing markers, 457 lie between a net routed again and
a held one. This is the cause found on r14 and r15 for 1.0, and it does not
depend on which nets are released.

Attempt 4 added to attempt 3's release list the four held nets that its ten
markers name (``eco/release_markers.py``, ``make eco-route-markers``). The
session routed 2,331 nets in 34 minutes at 27.5 GB and reached zero router
markers::

    markers after each iteration: 5727 1337 1040 54 24 24 3 2 2 0
    [INFO FLW-0986] eco: 0 of 2331 nets unrouted, 0 router violations
    [INFO FLW-0952] route_assemble: 2331 nets routed again, 131146 held nets as input, 0 held nets differ

``make eco-release-markers-bad`` shows the marker reader stopping on a
report line it cannot read. The session was not finished or signed off,
because its nets meet held wiring as in attempt 3, whose 10 router
markers came with 458 corner-spacing markers at sign-off.

Whole-block route
=================

``make eco-reroute`` drops the wiring and global routes of the 1,204
changed nets of the repaired database and routes them globally with every
other 1.0 guide kept (``eco/reroute_prepare.tcl``). Two earlier versions
of the script did not give every changed net a new guide. An incremental
route, as in 1.0's ECO stage, left the 691 new nets without guides,
because the patch is in the database before the router starts. A global
route of the block routes only nets without wiring, so it routed the new
nets and kept the old guides of the 513 changed nets that still had their
1.0 wiring. The script fails on any net without a global route, and it
stopped the second version::

    [ERROR FLW-0933] reroute_prepare: 513 nets have no global route

``flow/scripts/eco_reroute.tcl`` of 1.0 then clears every signal wire and
routes the block on twelve threads::

    [INFO GRT-0014] Routed nets: 1204
    [INFO FLW-0969] eco: wiring of 132056 nets cleared
    markers after each iteration: 36681 5061 3422 122 12 0
    [INFO FLW-0986] eco: 0 router violations
    watch.sh: finished, status 0, 3250 s, peak 42.0 GB

The global router counts only the demand of the nets it routes, 0.65% of
the resources with no overflow, so the new guides do not see the 1.0
wiring's congestion. The detailed router still reached zero violations
after six iterations.

Sign-off
========

``make eco-final`` finished the routed database as variant eco11, and the
whole sign-off run of ``signoff/hameln_rlt_eco.toml`` (``-j 8``) gave::

    SIGNOFF FAIL hameln_rlt (not signed off): 29 passed; failed: record
    fail listed: 1 figures are not in runs/signoff.csv (--record writes them): eco_nets_rerouted

The one miss is a figure that a goal computed from ``nets_rerouted`` and
that 1.0's record does not hold. The goal was removed in 918e92b (the
frozen check reports the figure in every run), and every other recorded
figure lay within 2% of 1.0's. The figures below are from this run and
r21's sign-off run of 1.0.

==========================  ===============  ===============
Figure                      1.0 (r21)        1.1 (r23)
==========================  ===============  ===============
Setup, SS func              +20.9 ps         +9.7 ps
Setup, FF func              +212.2 ps        +208.7 ps
Hold, FF func and shift     +5.1 ps          +5.8 ps
Hold, SS func               +25.9 ps         +23.5 ps
Clock slew                  19.9 ps          19.9 ps
Port skew                   32.4 ps          32.7 ps
Power on the workload       66.32 mW         66.34 mW
IR drop (VSS)               1.82%            1.82%
Wire length                 703,833 um       712,149 um
Cell area                   17,066 um2       17,109 um2
Coverage, lines/branches    99.1/99.2%       99.1/99.2%
Mutants, all/control        90/85%           90/85%
==========================  ===============  ===============

The worst setup path runs from ``u_ingest.evt_step[1]`` to
``u_hist.prev_count[10][3]``, the ingest-to-count path beside the
keep-out that has had the least setup margin since r16. The frozen check
passed ports, pins, pin order, outline, placement and clock tree against
1.0 with ``cells_added=691``, ``cells_removed=185``, ``cells_moved=0`` and
``nets_rerouted=69344``. Routing (0 violations, 0 opens, 0 shorts), DRC
(no judged marker in its 92 windows), LVS, equivalence, gate simulation
and every electrical item passed.

The own target checks (``make eco-own-targets``) passed: the histogram
store's unit tests, the four-state reset simulation on the patched RTL
(SIM PASS), the scan shift simulation of the routed netlist (SCAN PASS,
13,347 flops, chains of 1,668 and 1,669, chains 0 to 2 inverting), the
floorplan check (SLVT 7.0%, keep-out clear), the clock report on sign-off's
extraction and the hottest window. The floorplan check first failed in
this run, because the target read 1.0's synthesized database from this
checkout's build folder and not from ``RELEASE_ROOT``. The target was
corrected and the three layout checks were run again::

    pass  ring_clk mean 402.2 ps, +8.1 ps from clk mean 394.2 ps, limit 25 ps      (SS)
    pass  ring_clk mean 234.0 ps, +4.2 ps from clk mean 229.8 ps, limit 25 ps      (FF)
    pass  8 SRAM clock pins on the tree of their inputs, within 50 ps of its register mean
    pass  hottest window of standard cells 0.00 um from the keep-out, limit 5 um

1.0 read +7.1 ps (SS) and +3.8 ps (FF) for ring_clk in the same report.

``runs/eco_region.png`` shows the new cells and the wiring of the 1,204
changed nets on this database (``make eco-picture`` with
``ECO_ROUTE=build/eco/reroute``).

Open
====

- Routing the changed nets alone did not come out clean in four attempts.
  Held routing leaves corner-spacing markers against held wires that the
  router and its checker do not see, and the stock router among regular
  wiring stops on 1.0 pins without access points.
- The release run of 1.1 from a clean checkout is r24.
