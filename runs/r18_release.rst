=====================================
r18 Release run from a clean checkout
=====================================

r18 is the release run of 1.0: ``make signoff`` and ``make handoff`` in a
clean clone of commit f5f21ba with build/ linked to an empty folder, and
the sign-off command with ``--release``. It repeats r17 (the two-pass ECO
stage on r16's base, which had reused r16's base flow) from synthesis on,
with every stage made by the committed Makefile.

Run
===

``make signoff`` was called twice in the same checkout. The first call
built every stage from the empty folder in 3 h 25 min and passed
``--release --record`` to the command, which stopped at once with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The own target checks and the hand-off that followed failed for lack of
sign-off's extraction. The second call, ``make signoff
SIGNOFF_ARGS=--release``, found every stage of the flow and the ECO stage
up to date (only the base variant's GDS merge ran again, which sign-off
does not read) and ran the command and the own target checks. Stage times
of the first call at the committed thread counts:

==============================  ============  ============
Stage                           Time          Peak memory
==============================  ============  ============
Synthesis to detailed place     28.7 min      3.0 GB
Clock tree                      12.0 min      2.9 GB
Global route                    21.6 min      4.5 GB
Detailed route (12 threads)     39.9 min      40.8 GB
Final report of the base        8.7 min       4.9 GB
ECO pass 1 routing session      45.1 min      40.3 GB
Sign-off run (``-j 8``)         about 32 min  --
==============================  ============  ============

The database checksums that the flow prints after detailed placement, the
clock tree and detailed routing equal those of r16's base flow. Every stage
that r17 also ran gave its figures again: detailed route
703,908 um with no violation, ECO pass 1 with 25 cells changed, 12 swaps
and 53 nets to route, its routing session 703,832 um with no violation,
and pass 2 with 8 threshold voltage swaps, 20 nets restored and 0 held
nets differing. The final DEF of the eco variant equals r17's byte for
byte, and its GDS differs from r17's only in the dates of the library and
structure headers (918 bytes, all in BGNLIB and BGNSTR records). The
layout picture ``layout.png`` therefore shows r18 as well.

Sign-off
========

``signoff run signoff/hameln_rlt.toml -j 8 --release``, with the locked
limits compared (lock passes) and ``signoff/pending`` empty::

    PASS  slack        36 of 36 items passed, 670 s
    PASS  clocks       16 of 16 items passed, 1248 s
    PASS  ir           2 of 2 items passed, 1714 s
    PASS  drc          3 of 3 items passed, 1804 s
            note: the deck ran on 92 of the die's 459 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 1902 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hameln_rlt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compares the run's main figures with
``runs/signoff.csv``, written by r17's sign-off run: all 18 figures are
equal. Of the 101 figures in the report, only the run time of the RTL
simulation differs from r17's (10.4 s against 10.2 s), so every figure of
r17 in the README and the integration notes stands for r18.

The own target checks of the same call passed::

    FIT_READ_LATENCY 4
    SIM PASS
    SCAN PASS
    pass  SLVT 9264 of 133241 logic cells, 7.0%
    pass  ring_clk mean 401.6 ps, +7.1 ps from clk mean 394.4 ps, limit 25 ps
    pass  ring_clk mean 233.7 ps, +3.8 ps from clk mean 229.9 ps, limit 25 ps
    pass  8 SRAM clock pins on the tree of their inputs, within 50 ps of its register mean
    pass  hottest window of standard cells 0.00 um from the keep-out, limit 5 um

``power_density.png`` is r18's, written by ``make power-density RUN=r18``
(colour scale 0 to 305.8 W/cm2). The hottest standard-cell window, at core
position (78, 93) um, holds 1.223 mW of ``u_hist`` with 525 of the
``u_hist.prev_count`` registers.

Hand-off
========

``make handoff`` then built the 14 views in 10 minutes from the final
database, and ``make handoff-check`` and ``make handoff-check-bad`` passed
(11 minutes together)::

    func_SS: 742 passed, 0 failed
    func_FF: 742 passed, 0 failed
    shift_SS: 774 passed, 0 failed
    shift_FF: 774 passed, 0 failed
    pass  411 pins, the ports of the database
    pass  LVS netlist: 25 ports (411 bits), names, directions and widths as the RTL with VDD and VSS
    handoff_gds_bad: the check failed as it must

The manifest names the run ``make signoff at f5f21ba`` and the commit as
clean. The final database's checksum equals r17's, and so do those of the
abstract, the four timing models, both netlists, both SDC files and the
scan chain list. The GDS differs only in its header dates, as above, and
the three SPEF files only in their ``*DATE`` line. The Liberty models read
the same optimism against flat timing as on r17 (setup up to 32.8 ps, hold
up to 82.8 ps at SS).

``make read-path-slack READ_PATH_RUN=r18``, run on the same checkout after
the tag, gave every stage slack of r17 again, and ``read_path_slack.rst``
now names r18. ``make flow-layout-picture`` was not run for r18.
