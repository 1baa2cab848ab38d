=====================================
r10 Frozen RTL, banks on the M4 tracks
=====================================

r10 runs the flow from synthesis on the frozen RTL, with every bank's pins on
the M4 tracks, port buffers at both ends of each scan chain, no external
delay on the scan ports in func, and a branch balance that adds a delay
buffer only while that brings the branch nearer to the target.

Synthesis gave 128,574 cells and 23,630 um2 with the macros, and the outline
script printed::

    outline: cell area        15374.7 um2
    outline: macro area        8426.9 um2
    outline: core          265.680 x 166.050 um
    outline: die           269.136 x 168.210 um
    outline: utilization    53.95 %

The banks stepped down to rows whose y is a multiple of 2.16 um (B0 to B3 at
82.080 um, T2 and T3 at 25.920 um; T0 and T1 stayed at 99.360 um). Placement
met setup and hold::

    [INFO FLW-0951] path_summary: 1133 endpoints under 50 ps in 21 groups
    worst slack max 2.0
    worst slack min 0.3
    place_report: 127534 logic cells, 118161 LVT, 9373 SLVT (7.3%)

    slack ps    ends levels  start -> end
         2.0     15     28  u_fit.mcount -> u_fit.c_d1
         5.7    252     20  u_ingest.evt_slot -> u_hist.prev_count
        19.6    551     22  u_ingest.evt_slot -> u_hist.queue_increment

The bin increment, which led the list with 27 levels in r07 and r08, now has
22 levels and +19.6 ps. The floorplan check and the early sign-off run
(lock, placement, sdc, constrained, exceptions) passed on this database.

At the clock tree the branches were balanced as below, and the flow's setup
and hold were met after repair (2,627 hold buffers)::

    cts_post: branch {clk} 1 delay buffers, mean insertion 459.2 ps, target 460.8 ps
    cts_post: branch {clk u_ingest.u_gate.u_icg} 1 delay buffers, mean insertion 469.5 ps, target 460.8 ps
    cts_post: branch {clk u_fit.u_lane_gate.u_icg} 0 delay buffers, mean insertion 460.8 ps, target 460.8 ps
    cts_post: branch {ring_clk} 10 delay buffers, mean insertion 447.9 ps, target 460.8 ps
    worst slack max 10.0
    worst slack min 7.8
    tns max 0.0

The scan input that missed the crossing bound in r07 to r09 is met, now that
the scan ports carry no external delay in func and have port buffers.

Global routing found no overflow (19.5% of all tracks), and its repair on
global-route parasitics (146 buffers, 337 resized cells, 89 hold buffers)
left every endpoint met::

    global route report_tns
    tns max 0.00
    global route report_worst_slack
    worst slack max 5.70
      final |  ...  |   10.006 |   0.000 | u_fit.mean_reg[1][12]$_DFFE_PP_/SI   (hold)

Detailed routing started with twelve threads. Pin access found every pin,
and the first pass ended after about 25 minutes with no "no path" error,
where r09 had stopped with 27::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 24457 violations.
    [INFO DRT-0199]   Number of violations = 34282.
    [INFO DRT-0195] Start 1st optimization iteration.

Detailed routing converged with no violation after 42 minutes at 40 GB::

    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

Filler cells, extraction, the final report and the GDS followed. The flow's
final report, on its own extraction with both corners, reads::

    finish report_tns          tns max 0.00
    finish report_worst_slack  worst slack max 9.53
    finish report_checks -path_delay min   0.44 slack (MET)
    Design area 25770 um^2 58% utilization.

The flow's own drop analysis printed a worst-case drop of 79 mV on VDD, with
its default currents and feed. It is not the sign-off analysis (1.5 mW per
macro, workload activity, feed at the block pins) and is recorded only as a
warning to be checked there.

Sign-off run
------------

The whole sign-off run (``signoff run signoff/hameln_rlt.toml -j 8``) on
this layout took 31 minutes. Its verdict was FAIL, and the checks fell into
three sets. Nineteen checks failed only because pending rows written before
any layout existed had nothing left under them (equiv, structure,
crossings, gatesim, placement, macros, grid, routing, antenna, power, ir,
drc, lvs, corners, parasitics, electrical, constrained, exceptions, goals).
Design, bench, coverage, mutants, size and lock passed. Five checks had real
misses::

    OPEN  slack   fail hold/func/SS: -0.003248 ns, scan_in[2] to u_fit.rc_u[1]$_DFF_P_/SI
                  fail hold/shift/FF: -0.016927 ns, u_core_regs.mirror_counters[54]$_DFFE_PP_/QN
                       to u_ring.counter_copy[3][6]$_SDFFCE_PN0P_/D; 177 of 27301 endpoints miss
    OPEN  clocks  fail slew/func/TT: 72.188 ps (at most 60), u_fit.qmm_high[40]$_DFF_P_/CLK; 7 of 13328 pins over
    OPEN  sdc     fail input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
    OPEN  rtl     fail registers: 3701 of 13227 registers' next states differ from the RTL
                  fail macros: 24 of 856 macro inputs differ from the RTL
    OPEN  record  runs/signoff.csv has no row for hameln_rlt

The main figures of the run are listed below.

=================================  ==========================================
Figure                             r10
=================================  ==========================================
Setup, func, SS                    +9.5 ps
Hold, func, SS / TT / FF           -3.2 / +3.3 / +1.8 ps
Hold, shift, SS / TT / FF          -11.6 / -14.9 / -16.9 ps
Clock slew at TT                   72.2 ps on 7 pins (limit 60)
Port skew, clk, SS                 22.4 ps (limit 50)
Power on the workload              66.2 mW (34.6 mW in the macros)
Static IR drop                     1.81% (12.7 mV, limit 2.5%)
Router violations, DRC, LVS        0, 0 in 92 of 459 windows, pass
Wire length                        647,345 um
Coverage, lines and branches       99.1%, 99.2%
Mutants, all and control           90%, 85%
=================================  ==========================================

Every shift-mode hold miss ended on the D pin of a ring register fed from
``u_core_regs`` (the status mirror, ``mirror_req``, ``cmd_ack``,
``mirror_config_valid``). Only the ring-to-core direction had its hold cut
in shift, so ``shift.sdc`` now cuts hold from clk to the D pins of every
ring_clk scan flop as well, for the same reason. A timing-only run with that
constraint on this layout left one miss in shift, the scan input of chain 2
at SS (-3.2 ps), which is the func miss above.

The seven clock pins over the slew limit all hang on
``clknet_leaf_430_clk_regs``, the leaf that also drove the clock pins of
offset banks T0 and T1 (25 fF each, up to 36 um away). The project's clock
report on this layout put T0's clock pin 59.2 ps after the register mean at
SS. r11 gives each macro its own clock buffer.

The sdc check found the scan ports of func with an external delay of 0 and
no budget in the limits, which give scan ports a budget in shift only. r11
holds ``scan_in`` constant in func and gates ``scan_out`` with ``scan_en``.

The rtl check paired no netlist register with 658 RTL registers (such as
``u_hist.slot_state[31][0]`` and ``u_fit.g_lane[3].u_lane.density_delay``)
and no RTL register with 344 netlist registers whose names synthesis had
dropped, and the next states of 3,701 registers that read them differed.
The equiv check (netlist against the synthesis netlist) passed, and the
gate-level simulation of the same netlist passed the whole testbench. The
cause lies between the RTL and the synthesis netlist and is not settled.

The project's hottest-window check read the run's instance power. The
hottest 20 x 20 um window lies on offset bank T1, whose Liberty power spread
over its outline gives 1.37 mW in the window. Counting the standard cells
alone, the hottest window (0.88 mW) lies 27 um north of the keep-out, in
the channel between B1 and B2. Half of its power is in clock buffers
(0.45 mW), and the rest in registers of the histogram unit and the
histogram store (0.20 mW each). Both readings fail the 5 um limit.