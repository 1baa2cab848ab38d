=====================================================
r31 Release 1.3.1, make signoff from a clean checkout
=====================================================

r31 builds release 1.3.1 the way the statement of work asks for a
sign-off: a clean clone of commit 6e81d1d with no build folder ran
``make signoff SIGNOFF_ARGS=--release`` on this host, which ran the flow
from synthesis, the ECO stage's three passes, the finish, the GDS and the
final timing, the whole sign-off run under ``--release`` and the own
target checks, in one make. ``make handoff``, ``make handoff-check`` and
``make handoff-check-bad`` then ran in the same clone. Commit 6e81d1d
differs from release 1.3 (tag v1.3) in the README and in the timing
models' finish, its checks and their place in ``make test``, none of which
the flow or sign-off reads.

Flow
====

The make ran from 23:57 to 04:35 on the host of r30, 4 hours 38 minutes to
the final timing. A CI run shared the host for the first 46 minutes, and
the detailed route took 3,461 s against r30's 2,341 s with nothing else
running; the cause of the slower route was not looked into. The stages'
run times and peaks are those of the flow's own table::

    Log                        Elapsed/s Peak Memory/MB  sha1sum .odb [0:20)
    1_synth                           11            771 3de5ceb48e3d30735fbe
    2_1_floorplan                     86           1194 96a098dc0109ec2a933a
    2_3_floorplan_tapcell            222            735 1b65ee5b7aa8cd845cd7
    2_4_floorplan_pdn                 93           2050 013b273698becfebb71f
    3_3_place_gp                     961           2244 179c28d624e732e25a1c
    3_5_place_dp                     414           3159 09c60a7c69ed6dc66eca
    4_1_cts                         1020           2993 1e84b3bd42ccd26410b6
    5_1_grt                         2481           4638 d648792e48eee4c4098a
    5_2_route                       3461          41635 c8eef8900a3e819575cb
    6_report                         543           5076                  N/A

Each stage's database has the checksum that r30's flow printed for it,
from synthesis to detailed route, except the global route's
(``5_1_grt.odb``: r30's log gives 38aac0fdba50); the detailed route that
reads it gave r30's routed database, with the same violation counts in
every iteration (34,717, 4,197, 2,698, 42, 3, 0). The ECO stage printed
r30's figures in each pass::

    [INFO FLW-0987] eco before slow setup   -19.2 ps  hold    -0.4 ps
    [INFO RSZ-0032] Inserted 20 hold buffers.
    [INFO FLW-0987] eco after  slow setup    21.6 ps  hold    23.6 ps
    [INFO FLW-0987] eco after  fast setup   214.9 ps  hold     5.2 ps
    [INFO FLW-0978] input_buffers: scan_en buffered ahead of 2 loads
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO FLW-0998] eco: 4 nets routed again, 138570 held nets as input, 0 held nets differ
    [INFO FLW-0970] final timing slow func  setup    21.6 ps  hold    25.1 ps  tns       0.0 ps
    [INFO FLW-0970] final timing slow shift setup   921.7 ps  hold     8.5 ps  tns       0.0 ps
    [INFO FLW-0970] final timing fast func  setup   213.0 ps  hold     5.2 ps  tns       0.0 ps
    [INFO FLW-0970] final timing fast shift setup   959.7 ps  hold     5.2 ps  tns       0.0 ps

The final database equals r30's byte for byte (``6_final.odb``, sha256
``2a45d6745cba8558...``), and so do the final DEF, netlist and SDC. The
final GDS differs from r30's in 1,280 bytes, all of them the dates of its
160 library and structure header records: with those dates set to zero,
both files read the same sha256 (``da0988a0be4786a8...``), record by
record. So the build of 1.3 by hand at two commits and this build by one
``make signoff`` give the same layout, and every figure that r30 measured
on its database holds for r31's.

Sign-off
========

The make then ran ``signoff run signoff/hameln_rlt.toml -j 8 --release``
on the final database, which took 54 minutes (3,222 s to the last
group)::

    PASS  electrical   13 of 13 items passed, 626 s
    PASS  parasitics   3 of 3 items passed, 629 s
    PASS  slack        36 of 36 items passed, 633 s
    PASS  ir           2 of 2 items passed, 1775 s
    PASS  gatesim      24 of 24 items passed, 2634 s
    PASS  rtl          7 of 7 items passed, 2687 s
    PASS  routing      6 of 6 items passed, 2938 s
    PASS  drc          3 of 3 items passed, 3004 s
    PASS  mutants      2 of 2 items passed, 3222 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hameln_rlt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of its report equals r30's record and release runs: setup
+21.6 ps at SS, hold +5.2 ps at FF, shift hold +8.5 ps at SS and +5.2 ps
at FF, clock slew 38.2 ps, port skew 30.8 ps, IR drop 1.85%, 66.47 mW,
754,148 um of wire, 131,196 synthesized cells, 13,366 registers, 54,922
timed endpoints, 14 exceptions, coverage 99.2% of lines and branches, and
0 stall cycles in the workload run. The mutant draw caught 27 of 30 (90%)
and 17 of 20 in control logic (85%), and left the six survivors of r30's
release run: ``rlt_hist_store`` line 192, ``rlt_clock_gate`` line 12,
``rlt_hist`` lines 168 and 198, and ``rlt_ring`` lines 142 and 370.

Own target checks
=================

The own target checks ran last in the same make, on the final database
with the release run's extraction and power, and all passed::

    UNIT PASS (histogram store unit test)
    SIM PASS (four-state reset simulation)
    SCAN PASS (chains 0 to 5 of 1,671 flops inverted, 6 and 7 of 1,670 not)
    pass  SLVT 8425 of 138873 logic cells, 6.1%
    pass  keep-out holds no signal wire or via, 2460322 shapes of 138357 routed nets read
    pass  8 scan chains of 1670 to 1671 flops, 1 lockup latches
    pass  ring_clk mean 405.0 ps, +12.6 ps from clk mean 392.4 ps, limit 25 ps
    pass  ring_clk mean 237.1 ps, +0.0 ps from clk mean 237.1 ps, limit 25 ps
    pass  8 SRAM clock pins on the tree of their inputs, within 50 ps of its register mean
    pass  hottest window of standard cells 1.97 um from the keep-out, limit 5 um

``make signoff`` returned 0 after 20,566 s (5 hours 43 minutes) from the
start of synthesis.

Hand-off
========

Once sign-off's extraction had passed, ``make handoff``, ``make
handoff-check`` and ``make handoff-check-bad`` ran in the same clone beside
the rest of the sign-off run, one OpenROAD session at a time on three CPUs.
``make handoff`` built 16 views (manifest: make signoff at 6e81d1d,
database sha256 ``2a45d6745cba8558...``). Every check passed. Each model's
clock-to-output tables read the flat arrival at the port's load plus the
pin's capacitance, and each view's port slacks equal flat timing::

    func_SS_early: 154 clock-to-output tables read at the port load plus the pin capacitance, 0 off by more than 0.01 ps
    shift_SS_early: 170 clock-to-output tables read at the port load plus the pin capacitance, 0 off by more than 0.01 ps
    func_SS: 744 passed, 0 failed
    func_FF: 744 passed, 0 failed
    shift_SS: 778 passed, 0 failed
    shift_FF: 778 passed, 0 failed
    setup: model minus flat from -0.0 to 0.0 ps over 373 ports
    hold: model minus flat from -0.0 to 0.0 ps over 371 ports
    check_lef: all checks passed
    check_gds: all checks passed

The same check on 1.3's models, from r30, had failed ``irq`` and
``ring_out_data[1]``, ``[5]`` and ``[7]`` at SS by 5.4 to 6.3 ps of hold
(runs/, r30 record): their nets hold 3.01, 3.18, 2.70 and 2.86 fF of wire
and pins inside the block, the largest of the 85 outputs, and the models
had been shifted to the flat arrival at the 10 fF load alone, while the
timer reads them at the load plus that pin capacitance. ``make
handoff-check-bad`` failed every bad case as it must (a slowed arc, the
writer's own arcs, a bad LEF, netlist, GDS and SPEF).

The views equal those of 1.3 but for the timing models: the LEF, both
netlists and the scan chain list byte for byte, the SPEF but for its date
line, the GDS but for the dates of its header records. The models are
those that commit 6e81d1d writes from r30's database, byte for byte. The
pin table of the integration notes (``flow/handoff/pin_table.py``) reads
the same from r31's abstract as from r30's.
