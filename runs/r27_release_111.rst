=======================================
r27 Release 1.1.1 from a clean checkout
=======================================

r27 is the release run of 1.1.1. The host of r25 and r26 had been
replaced, and 1.0's database with it, so a clean clone of commit fcf2583
with an empty build folder ran ``make eco-build`` without
``RELEASE_ROOT``. The build made 1.0's database first (``make flow-eco``),
checked its sha256, and then built the ECO. The same clone then ran the
ECO's whole sign-off under ``--release``, ``make eco-own-targets``,
``make handoff``, ``make handoff-check`` and ``make handoff-check-bad``.
r28 repeated the ECO steps in the working checkout at commit 54c5c42,
which holds release 1.2's patches, on r27's database of 1.0.

1.0's database
==============

The flow and 1.0's ECO stage ran from synthesis to the final report in
3 h 46 min, beside other work of the host, and wrote the database of
r18 and r21 again::

    eco-base: .../eco/6_final.odb has the sha256 of release 1.1.1's base
    71416ab656765feca13df3706128ebc2e7c3136d41dcb76a08e43bba8f88b399

==============================  ============  ============
Stage                           Time          Peak memory
==============================  ============  ============
Global placement                8.8 min       2.2 GB
Clock tree                      16.2 min      2.8 GB
Global route                    29.8 min      4.4 GB
Detailed route (12 threads)     52.7 min      40.0 GB
Final report of the base        8.4 min       4.8 GB
==============================  ============  ============

ECO build
=========

The steps before routing gave 1.1's counts::

    compare: 27601 of 27607 points proved, 6 differ, 0 undecided, 2 registers renamed
    cells added             656  (17 flops, 639 cone gates)
    cells removed           185
    compare: 40988 of 40988 points proved, 0 differ, 0 undecided, 2 registers renamed
    repair: 35 buffers on 15 scan connections
    [INFO FLW-0935] reroute_prepare: wiring and guides of 1204 changed nets dropped
    [INFO GRT-0014] Routed nets: 1204
    [INFO FLW-0969] eco: wiring of 132056 nets cleared
    markers after each iteration: 37366 5404 3538 116 17 0
    [INFO FLW-0986] eco: 0 router violations

The whole-block route took 53 min on twelve threads with a peak of
42.4 GB, and ``make eco-build`` took 5 h 11 min in all, 1.0's database
included. The route met the same markers in each iteration as r25's on
the replaced host, and wrote the same database.

Two builds compared
===================

Three builds are compared below by sha256 (first 16 digits). r25 ran on
the replaced host in the working checkout at fcf2583, and its sums were
read from its build before the host went, the first 8 digits of the steps
before routing and the whole sum of the routed database. r28 ran ``make
eco-base eco-src eco-synth eco-patch eco-check eco-place eco-repair`` in the
working checkout at commit 54c5c42 with ``RELEASE_ROOT`` naming r27's build
folder, and then ``make eco-final`` on a copy of r27's routed database,
beside r27's sign-off run. No second route ran on the new host, because
two 42 GB routes and a sign-off run did not fit beside each other, so the
route rests on r25 against r27 and the finish on r28 against r27.
``make eco-repeat REPEAT_OTHER=`` wrote the r28 column against r27. The
netlist is hashed without its src attributes, which Yosys writes as paths
relative to the build folder, the changed-register list without its
comment lines, and the GDS with its header dates masked (153 headers).

==============  ==================  ==================  ==================  ========
Step            r25                 r27                 r28                 Result
==============  ==================  ==================  ==================  ========
synthesis       not read            b77fadc16387329a    b77fadc16387329a    equal
changed list    not read            7bef91680025d92c    7bef91680025d92c    equal
patched         03821abd            03821abd3b7c09cd    03821abd3b7c09cd    equal
placed          5e04d00e            5e04d00eabb1b691    5e04d00eabb1b691    equal
repaired        924bf5bd            924bf5bd09dfb2c2    924bf5bd09dfb2c2    equal
routed          4cabcf0c02764ad8    4cabcf0c02764ad8    copy of r27's       equal
final           4cabcf0c02764ad8    4cabcf0c02764ad8    4cabcf0c02764ad8    equal
final DEF       not read            151ea6e7a5c8f038    151ea6e7a5c8f038    equal
GDS             not read            204e5a84f64f108c    204e5a84f64f108c    equal
==============  ==================  ==================  ==================  ========

The first comparison of r28 read the netlist as a plain file and found it
different. The two netlists differed only in their src attributes, which
hold the build folder's path, and the comparison now drops them (commit
11d3be3, with a case that must compare equal and one that must differ).
The counts are 1.1's (691 cells added, 185 removed, 0 moved at sign-off).

Sign-off
========

``signoff run signoff/hameln_rlt_eco.toml -j 8 --release`` took 49
minutes::

    PASS  frozen       7 of 7 items passed, 595 s
    PASS  lvs          7 of 7 items passed, 870 s
    PASS  slack        36 of 36 items passed, 991 s
    PASS  routing      6 of 6 items passed, 2048 s
    PASS  gatesim      24 of 24 items passed, 2542 s
    PASS  drc          3 of 3 items passed, 2873 s
    PASS  mutants      2 of 2 items passed, 2937 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hameln_rlt: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The clone stood in a folder without the locked limits beside it, so the
lock check of that run found nothing to compare. ``signoff run
signoff/hameln_rlt_eco.toml --only lock`` in the same clone, with the locked
limits put beside it, then passed (2 of 2 items). The record check found
every main figure within its bounds of 1.0's record. The figures are
listed below beside those of 1.1 (r24) and 1.0 (r21).

===========================  ===============  ===============  ===============
Figure                       1.0 (r21)        1.1 (r24)        1.1.1 (r27)
===========================  ===============  ===============  ===============
Setup, SS func               +20.9 ps         +20.5 ps         +19.9 ps
Setup, FF func               +212.2 ps        +207.3 ps        +211.4 ps
Hold, FF func and shift      +5.1 ps          +5.5 ps          +5.4 ps
Hold, SS func                +25.9 ps         +24.6 ps         +24.6 ps
Clock slew                   19.9 ps          19.9 ps          20.1 ps
Port skew                    32.4 ps          31.6 ps          32.5 ps
Power on the workload        66.32 mW         66.34 mW         66.35 mW
IR drop (VSS)                1.82%            1.82%            1.82%
Wire length                  703,833 um       712,101 um       712,104 um
Nets routed again            --               70,044           70,020
Cells added, removed, moved  --               691, 185, 0      691, 185, 0
===========================  ===============  ===============  ===============

Coverage was 99.1% of lines and 99.2% of branches, and the mutant draw
caught 90% and 85%. The route of 1.1.1 differs from that of 1.1, so its
timing does too, by 0.6 ps of setup at SS.

Own target checks
=================

``make eco-own-targets`` passed every check: the store's unit tests, the
four-state reset simulation on the patched RTL, the scan shift simulation
of the routed netlist, the floorplan check, the clock report and the
hottest window::

    FIT_READ_LATENCY 4
    SIM PASS
    chains hold 13347 of 13347 scan flops
    SCAN PASS
    pass  SLVT 9339 of 133747 logic cells, 7.0%
    pass  ring_clk mean 401.9 ps, +7.6 ps from clk mean 394.3 ps, limit 25 ps      (SS)
    pass  ring_clk mean 233.8 ps, +4.0 ps from clk mean 229.8 ps, limit 25 ps      (FF)
    pass  8 SRAM clock pins on the tree of their inputs, within 50 ps of its register mean
    pass  hottest window of standard cells 0.00 um from the keep-out, limit 5 um

Hand-off
========

``make handoff`` built the views of 1.1.1 from the final database in 31
minutes (2.3 GB at most), with sign-off's extraction as one SPEF file,
``spef/hameln_rlt.spef``, after the three corner files were found equal.
The manifest names the database (sha256 ``4cabcf0c02764ad8...``), commit
fcf2583 and the run. ``make handoff-check`` passed every check::

    check_lef: all checks passed
    pass  simulation netlist: 23 ports (409 bits), names, directions and widths as the RTL
    pass  298827 components, each one reference of its master, orientation and origin
    check_gds: all checks passed
    func_SS: 744 passed, 0 failed
    func_FF: 744 passed, 0 failed
    shift_SS: 776 passed, 0 failed
    shift_FF: 776 passed, 0 failed

``make handoff-check-bad`` failed every check on its bad input, as it
must: ``handoff_liberty_bad``, ``handoff_liberty_writer``,
``handoff_lef_bad``, ``handoff_netlist_bad``, ``handoff_gds_bad`` and
``handoff_spef_bad``.

Not run in r27: the saturation run of 1.1 (``make eco-bench-saturation``),
which CI runs on the patched RTL, and the read-path stage slacks.
