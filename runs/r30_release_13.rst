==============================================
r30 Release 1.3, a new layout from the sources
==============================================

r30 builds release 1.3 with the flow and its ECO stage from the sources as
written, which now hold the RTL of releases 1.1 and 1.2 and the one-cycle
histogram clear. A clean clone of commit b168e19 with an empty build
folder ran ``make flow-eco`` on this host. The shift constraints of that
commit did not yet time the path that the first run showed short of hold,
so the clone was moved to commit 71888a0 and the third pass of the ECO
stage, the finish, the GDS and the final timing were run by hand from the
second pass's routed database, with the commands of ``flow/flow.mk`` at
that commit. Between the two commits the RTL and the functional
constraints are the same. Of the files that the flow reads up to the
second pass, ``check_constraints.tcl`` changed, which writes nothing, and
``eco.tcl`` and ``read_constraints.tcl``, whose new branches run in the
third pass alone. The shift constraints, ``input_buffers.tcl`` and the
third pass's lines in ``flow/flow.mk`` are read by the third pass and the
final timing only. A clean ``make signoff`` at the tag was not run, so
that it gives the same database rests on that reading of the diff.

Flow
====

The flow's own figures by stage are given below (setup at SS, hold at FF,
ideal clocks at placement).

==========================  ==========  ==========  ==========================  ===============
Stage                       Setup ps    Hold ps     Wire                        Time, memory
==========================  ==========  ==========  ==========================  ===============
Synthesis                   --          --          --                          2.7 min, 2.0 GB
Detailed placement          -7.6        +0.4        --                          20 min to here
Clock tree, repaired        +9.0        +9.9        --                          13.5 min
Global route, repaired      +7.8        +9.6        964,860 um, no overflow     28.2 min, 4.8 GB
Detailed route              --          --          754,068 um, 0 violations    39.0 min, 42.0 GB
Final of the base (stock)   -19.2       -0.4        --                          7.6 min
ECO pass 1 and reroute      --          --          0 violations                about 45 min
ECO pass 2 (Vt swaps)       +21.6       +5.2        every net held              --
ECO pass 3 (shift hold)     +21.6       +5.2        754,143 um, 4 nets routed   --
Final timing, func          +21.6       +5.2        --                          --
Final timing, shift         +921.7      +5.2        --                          --
==========================  ==========  ==========  ==========================  ===============

Synthesis gave 131,204 cells and 23,851 um2 with the macros, with 13,366
flops (1.0: 128,338 cells, 23,584 um2, 13,330 flops). The core kept the
outline fixed at the freeze, and placement used 57% of it. The first pass
of the ECO stage resized 8 cells, inserted 20 hold buffers and routed the
whole block again with no violation. The second swapped the threshold
voltage of 14 cells and kept every net's wiring.

Shift hold
==========

The first final timing of the shift constraints at commit b168e19 read hold
at SS 10.7 ps short::

    Startpoint: scan_in[6] (input port clocked by clk)
    Endpoint: u_ring.stage_data[5][3]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by ring_clk)
                   115.4   23.9  410.0 v u_ring.stage_data[5][3]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)
                         420.7   data required time
                         -10.7   slack (VIOLATED)

Placement put a ring_clk flop at the head of chain 6, and ring_clk's leaves
there lie 66 ps after the clk register that the scan inputs' budget counts
from. Func times no path between the two clocks, so neither the flow nor
the first two passes repaired it. The third pass loads the shift
constraints alone and repairs hold on them. A first attempt read them on
top of the functional constraints, whose false paths between the clocks
hid the path, and changed nothing.

A record run on the second pass's database with the shift constraints
that left the port and the scan_out gates free failed three items::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    fail output_setup/shift/SS: -0.64673 ns (at least 0), scan_en to scan_out[1]
    fail hold/shift/SS: -0.010748 ns (at least 0), scan_in[6] to u_ring.stage_data[5][3]$_SDFF_PP0_/SI

The flow buffers its inputs while the functional constraints hold scan_en
at 0, so the port reached a scan_out gate directly, and scan_en's chain of
55 buffers made the open scan_out gates a 2.6 ns path from scan_en, which
is held during the shift. The constraints now hold the scan_out gates open
once they exist, and the third pass puts a BUFx2 at the scan_en pin. Its
first version moved the port to a new net, which the written netlist did
not show: the buffer's input was left undriven and scan_en had two
drivers, so a second record run failed sign-off's structure check and the
scan shift simulation did not build. The port now keeps its net and the
loads move behind the buffer. The pass, run again from the second pass's
database, found one hold miss and inserted one buffer::

    [INFO FLW-0987] eco before slow setup   921.7 ps  hold   -12.0 ps
    [INFO FLW-0978] input_buffers: scan_en buffered ahead of 2 loads
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO FLW-0992] eco: routing round 1 took 76 s, 0 of 4 nets unrouted, 0 router violations
    [INFO FLW-0998] eco: 4 nets routed again, 138570 held nets as input, 0 held nets differ

The final timing then read, one corner and mode a session::

    [INFO FLW-0970] final timing slow func  setup    21.6 ps  hold    25.1 ps  tns       0.0 ps
    [INFO FLW-0970] final timing slow shift setup   921.7 ps  hold     8.5 ps  tns       0.0 ps
    [INFO FLW-0970] final timing fast func  setup   213.0 ps  hold     5.2 ps  tns       0.0 ps
    [INFO FLW-0970] final timing fast shift setup   959.7 ps  hold     5.2 ps  tns       0.0 ps

Sign-off
========

The record run, ``signoff run signoff/hameln_rlt.toml -j 8 --record`` at
commit 71888a0 on the final database (sha256 ``2a45d6745cba8558...``),
took 41 minutes and wrote ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 730 s
    PASS  gatesim      24 of 24 items passed, 2029 s
    PASS  drc          3 of 3 items passed, 2214 s
    PASS  routing      6 of 6 items passed, 2294 s
    PASS  rtl          7 of 7 items passed, 2381 s
    PASS  mutants      2 of 2 items passed, 2465 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hameln_rlt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures against r29's (release 1.2) are given below.

=============================  ===============  ===============
Figure                         r29              r30
=============================  ===============  ===============
Setup at SS                    +19.8 ps         +21.6 ps
Hold (FF)                      +5.6 ps          +5.2 ps
Hold in shift, SS and FF       not comparable   +8.5 ps, +5.2 ps
Clock slew, port skew          20.1, 32.3 ps    38.2, 30.8 ps
Power                          66.36 mW         66.47 mW
IR drop                        1.82%            1.85%
Wire length                    718,590 um       754,148 um
Synthesized cells              127,986          131,196
Timed endpoints                54,868           54,922
Exceptions                     13               14
Coverage, lines and branches   99.2%, 99.2%     99.2%, 99.2%
Mutants, all and control       90%, 90%         86.7%, 85%
=============================  ===============  ===============

r29's shift figures left out the registers behind the clock gates. The
exception added is the case analysis on the scan_out gates' enables. The
mutant draw of 1.3's RTL left seven survivors, five of them read before
in the verification plan, section 7.1. The other two, a slot table that
keeps its state through a core reset and bit 13 of lane 0's delayed
density stuck at 0, are caught by checks added after this run.

Two earlier record runs on the second pass's database did not count. The
first, at commit ec2528e, is described under Shift hold. The second, at
695df12, failed the structure check on the buffer that the third pass had
put in the port's place (``undriven: input_buffer_0.A``, ``drivers:
scan_en``), and was stopped.

Own target checks
=================

The own target checks ran on the final database with the record run's
extraction and power::

    SCAN PASS (chains 0 to 5 of 1,671 flops inverted, 6 and 7 of 1,670 not)
    SIM PASS
    pass  SLVT 8425 of 138873 logic cells, 6.1%
    pass  ring_clk mean 405.0 ps, +12.6 ps from clk mean 392.4 ps, limit 25 ps
    pass  ring_clk mean 237.1 ps, +0.0 ps from clk mean 237.1 ps, limit 25 ps
    pass  8 SRAM clock pins on the tree of their inputs, within 50 ps of its register mean
    pass  hottest window of standard cells 1.97 um from the keep-out, limit 5 um

The hottest standard-cell window no longer lies on the keep-out's edge
(r18: 0 um), but within the 5 um that the floorplan allows.

Hand-off
========

``make handoff`` built 16 views from the record run's extraction (manifest:
r30, commit 5fbaccf, database sha256 ``2a45d6745cba8558...``). The LEF,
netlist and GDS checks pass (411 pins, 308,306 components). The Liberty
check fails four ring outputs at SS, in func and in shift, whose models
give more hold than flat timing by more than the 5 ps allowed::

    FAIL func_SS irq: hold 183.7 ps in the model, 177.7 ps flat
    FAIL func_SS ring_out_data[1]: hold 111.2 ps in the model, 104.9 ps flat
    FAIL func_SS ring_out_data[5]: hold 136.4 ps in the model, 131.0 ps flat
    FAIL func_SS ring_out_data[7]: hold 139.8 ps in the model, 134.1 ps flat
    func_SS: 740 passed, 4 failed
    func_FF: 744 passed, 0 failed

The cause was not traced in this run. ``make handoff-check-bad`` failed
every bad case as it must. ``runs/read_path_slack_13.rst`` gives the stage
slacks of the histogram and offset reads on r30.

Release run
===========

The checks for the two new survivors were committed (225a471), then the
record (5fbaccf), and the clone moved to that commit. ``signoff run
signoff/hameln_rlt.toml -j 8 --release`` took 41 minutes::

    PASS  bench        16 of 16 items passed, 158 s
    PASS  slack        36 of 36 items passed, 763 s
    PASS  rtl          7 of 7 items passed, 1983 s
    PASS  drc          3 of 3 items passed, 2137 s
    PASS  routing      6 of 6 items passed, 2171 s
    PASS  mutants      2 of 2 items passed, 2380 s
    PASS  gatesim      24 of 24 items passed, 2466 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hameln_rlt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals the record run's. The mutant draw caught 27 of 30 (90%)
and 17 of 20 in control logic (85%): bit 13 of lane 0's delayed density is
now caught by the case ``fail``, and the slot table's reset stuck at 0
(``rlt_hist`` line 198) still survives the new core reset case.

