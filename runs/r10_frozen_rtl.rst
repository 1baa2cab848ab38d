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
warning to be checked there. The GDS was written at 03:36, so the sign-off
run on this database and the project's own checks on it were not made in
this stop.