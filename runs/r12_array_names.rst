==========================================
r12 Register arrays mapped before synthesis
==========================================

The rtl check of the r10 sign-off failed on the routed design while equiv
passed. The same failure comes from the synthesis netlist alone, so the back
end is not involved::

    FAIL  rtl          4 of 6 items passed, 447 s
        fail registers: 3701 of 13227 registers' next states differ from the RTL
        fail macros: 24 of 856 macro inputs differ from the RTL

Cause
=====

read_slang writes every unpacked array as a yosys memory, and the memory pass
of ``synth -run :fine`` reshapes the small ones. memory_share merges the
constant-address ports of arrays that are written word by word in a loop, and
opt_mem_widen then folds several words into one::

    Widening base width of memory u_core_regs.counter in module hameln_rlt by factor 4.

memory_map names the flops by wide word, so ``u_core_regs.counter[1][0]`` of
the netlist holds bit 0 of ``counter[4]``, and the rtl check pairs it with the
RTL's ``counter[1][0]``. counter, irq_acked, density_delay, q2_state and
pop1_count to pop3_count were widened in this way (1,104 flops). Some of the
register pairs differ, and everything they feed is left unmatched, including
the row address of the histogram banks.

memory_dff also merges registered reads into read ports, and memory_map moves
the register onto the read address. ``u_hist.evt_prev_count`` (24 bits) and
``evt_prev_step`` became unnamed flops on the 5-bit slot address
(``_241912_`` and on), which have no partner in the RTL.

Fix
===

``flow/scripts/synth_memory.tcl`` runs ``memory_collect`` and ``memory_map`` in
the canonicalize step (``SYNTH_CANONICALIZE_TCL``), before any of these passes.
Every array then becomes one register for each word under its RTL name, and
every registered read keeps its own flops. The change was checked by a run
of the rtl check alone on the synthesis netlist, loaded into a database
without a layout::

    PASS  rtl          7 of 7 items passed, 329 s
        note: not a full proof: 7 of 41814 compare points rest on 20000 random cycles (u_fit.q_prod[15], ...)

The table below compares the netlists of the three synthesis settings.

====================  ==============  =============  ===============
Figure                r10             -nordff only   synth_memory
====================  ==============  =============  ===============
rtl check             FAIL            FAIL           PASS
Registers failing     3,701           1,212          0
Macro inputs failing  24              24             0
Cells                 128,574         130,027        128,338
Flip-flops            13,327          13,338         13,330
Area um2              23,630          23,719         23,584
====================  ==============  =============  ===============

Keeping the registered reads out of the read ports (``SYNTH_ARGS = -noabc
-nordff``) is not enough, because the widened words still carry wrong names.

The r10 netlist
===============

The r10 netlist was checked once more with its widened flops renamed to their
RTL words (1,104 flops, by a scratch script that is not kept) and the moved
reads listed as ``[[retimed]]`` in a scratch configuration. It then passed,
so the failure is one of names and of the moved registers, not of
function::

    PASS  rtl          7 of 7 items passed, 895 s
        note: not a full proof: 8 of 41864 compare points rest on 20000 random cycles (u_ring.nominal[7][0], ...)

The cone of the six retimed registers (evt_prev_count, evt_prev_step,
evt_state, read_pointer, pop4_channel, address) rests on the random runs in
that check.

Run
===

r12 runs the whole flow with the array mapping and the fixes of r11. The core
keeps its frozen size, so the outline script printed its estimate beside the
fixed core::

    outline: estimate      265.248 x 165.780 um
    outline: cell area        15328.7 um2
    outline: core          265.680 x 166.050 um
    outline: utilization    53.85 %

The figures of the flow at each stage are listed below. Timing is the flow's
own, at SS for setup and SS and FF for hold, with ideal clocks at placement.

====================  ==============================================================
Stage                 r12
====================  ==============================================================
Synthesis             128,338 cells, 23,584 um2 with the macros, 13,330 flops
Placement             setup -3.1 ps, hold -0.2 ps, 125,878 logic cells, 7.1% SLVT
Clock tree            setup +10.5 ps, hold +10.0 ps after 2,483 hold buffers
Global route          no overflow (19.6%), setup +2.65 ps, TNS 0, hold +10.0 ps
Detailed route        0 violations after 40 minutes at 12 threads (40.5 GB)
Final report          setup +8.8 ps, TNS 0, hold -2.7 ps (scan_in[3] to its chain
                      head), design area 25,603 um2 (58%)
====================  ==============================================================

The early sign-off run (lock, placement, sdc, constrained, exceptions) and the
floorplan check passed on the placed database. The flow's whole run took
117 minutes.

The ECO stage saw the one hold miss of the final report on its own
extraction and inserted one hold buffer. Its detailed route then started on
the whole design again, as in the trial of r11, and was stopped, so the
sign-off run reads the base variant.

Sign-off run
============

The whole sign-off run on r12 (``signoff run signoff/hameln_rlt.toml -j 8
--record``) took 29 minutes. It passed 26 checks, the rtl check among them,
and failed two::

    FAIL  electrical   6 of 13 items passed
        fail slew/func/FF: 125 pins over; worst _193340_/A2 0.3912 ns (at most 0.32)
        fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0] ...
    FAIL  slack        36 of 37 items passed
        fail pending/*: nothing fails under the pending row hameln_rlt:slack: remove the row
    PASS  rtl          6 of 6 items passed
    SIGNOFF FAIL hameln_rlt (not signed off): 26 passed; failed: slack, electrical

The slack row had been written from the flow's final report (-2.7 ps on
``scan_in[3]``), but sign-off's extraction met every slack item, so the row
was stale and is removed. A run of electrical and slack alone with the
corrected list then read OPEN for electrical and PASS for slack (36 of 36
items). The main figures are compared with r10 below.

=================================  ==========================  ==========================
Figure                             r10                         r12
=================================  ==========================  ==========================
Setup, func, SS                    +9.5 ps                     +2.4 ps
Hold, worst of modes and corners   -16.9 ps (shift, FF)        +4.1 ps (FF)
Clock slew at TT                   72.2 ps on 7 pins           19.2 ps
Port skew, clk, SS                 22.4 ps                     25.2 ps
Power on the workload              66.2 mW                     66.0 mW
Static IR drop                     1.81%                       1.82%
Router violations, DRC, LVS        0, 0, pass                  0, 0, pass
Wire length                        647,345 um                  653,388 um
rtl check                          3,701 registers differ      pass
electrical                         pass                        slew on 1 net, scan_out
=================================  ==========================  ==========================

The slew misses all lie on ``net15473``, 113 AO21 inputs in a 12 x 13 um
patch of the ingest at the west edge, driven by one ``BUFx10``
(``place15474``). The repair on global routes left it, and nothing repairs
slew after detailed routing. The scan_out gates of r11 are logic at the port
in the eyes of the port-buffer item, so each needs a ``BUFx2`` behind it.

The project's own checks on this layout: the floorplan check passes on the
final database (SLVT 7.1%, nothing in the keep-out, 8 chains through the
lockup latch and the gates), the scan shift simulation passes on the routed
netlist, and every macro clock pin lies within 13.1 ps of its register mean
at SS and FF. The clock report fails at SS on the ring tree, whose mean is
37.5 ps after clk's (454.2 against 416.6 ps), where the balance on estimated
parasitics had put it 5 ps after. The hottest window lies on offset bank T1
(128.9 um from the keep-out) and, for standard cells alone, 52.0 um north
of it.
