=====================================
r21 Release 1.0 rebuilt on a new host
=====================================

r21 rebuilds release 1.0 with ``make signoff`` in a clean clone of commit
d7cf842, on a freshly installed host with build/ linked to an empty folder.
Release 1.1 reads this database, and the rebuild shows that the frozen RTL
and scripts still give the database of r18 after the 1.0.1 and 1.1 work.

Run
===

The flow and the ECO stage of 1.0 ran from synthesis to the final timing
in 3 h 21 min at the committed thread counts. The longest stages:

==============================  ============  ============
Stage                           Time          Peak memory
==============================  ============  ============
Global placement                6.9 min       2.2 GB
Clock tree                      11.8 min      2.8 GB
Global route                    23.6 min      4.5 GB
Detailed route (12 threads)     44.0 min      41.4 GB
Final report of the base        8.9 min       4.9 GB
==============================  ============  ============

The final database of the eco variant,
``build/flow/results/asap7/hameln_rlt/eco/6_final.odb``, has the sha256
``71416ab656765fec...`` that the 1.0.1 manifest gives for r18's database, so
1.0 was rebuilt byte for byte.

The sign-off command of the first call was stopped a minute after it
started, to leave the memory to the routing trials of release 1.1 (r22).
A second ``make signoff SIGNOFF_ARGS=--release`` in the same checkout found
the flow up to date (only the base variant's GDS merge ran again) and ran
the command and the own target checks.

Sign-off
========

The sign-off command installed on this host is version 1.6d.
``signoff run signoff/hameln_rlt.toml -j 8 --release`` took 35 minutes,
beside the r22 routing sessions and a CI run for much of the time::

    PASS  lvs          7 of 7 items passed, 497 s
    PASS  slack        36 of 36 items passed, 990 s
    PASS  ir           2 of 2 items passed, 1159 s
    PASS  gatesim      24 of 24 items passed, 1742 s
    PASS  routing      6 of 6 items passed, 1784 s
    PASS  mutants      2 of 2 items passed, 2100 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hameln_rlt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check found all 20 main figures within its bounds of
``runs/signoff.csv``. The own target checks of the same call passed::

    FIT_READ_LATENCY 4
    SIM PASS
    SCAN PASS
    pass  SLVT 9264 of 133241 logic cells, 7.0%
    pass  ring_clk mean 401.6 ps, +7.1 ps from clk mean 394.4 ps, limit 25 ps
    pass  ring_clk mean 233.7 ps, +3.8 ps from clk mean 229.9 ps, limit 25 ps
    pass  8 SRAM clock pins on the tree of their inputs, within 50 ps of its register mean
    pass  hottest window of standard cells 0.00 um from the keep-out, limit 5 um

These are r18's figures, so the README and the integration notes stand
for r21 as they are.
