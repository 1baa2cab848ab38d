==================
Hameln-RLT Runs
==================

Each run below went through the flow of ``flow/`` on the full design, and each
that decided something has a record in this folder. Timing is the flow's own
figure at the last stage reached: setup at SS with 5% OCV and the locked
uncertainty, hold at FF, with ideal clocks at placement and propagated clocks
from the clock tree on. From the clock tree on, the flow times ``scan_en``
free, so shift paths are included. Overflow is that of global routing (an
estimate of the placed design for r01 to r03). Area is the design area (cells
and macros) and its share of the core. Runs r01 to r09 used the RTL of
commit c742672, and r10 to r12 the frozen RTL. The sign-off figures of r10
and r12 are in their records.

=====  ==================================  ==============  ==========  ========  ========  ========  ==========  ===============
Run    Change                              Stage           WNS ps      TNS ns    Hold ps   Overflow  DRC         Area um2
=====  ==================================  ==============  ==========  ========  ========  ========  ==========  ===============
r01    First synthesis, stock ABC          Placement       -337.2      -559.6    +1.5      0         --          25,280 (59%)
r02    Delay mapping (ABC_AREA)            Placement       +22.8       0         +1.8      --        --          24,825 (56%)
r03    Committed settings, base            Placement       +22.8       0         +1.8      0         --          24,825 (56%)
r04    Scan chains, first clock tree       Clock tree      +11.1       0         -55.6     --        --          --
r05    Branch balance, grouped chains      Clock tree      +5.4        0         +9.1      --        --          25,499 (58%)
r06    Global route of r05                 Pin access      --          --        --        --        --          --
r07    Turned banks on M5 tracks           Pin access      -84.7       -0.12     +9.9      --        --          --
r08    Upright offset banks                Global route    -64.9       -0.06     +9.9      --        --          --
r09    Scan enable tree before routing     Detailed route  -60.5       -0.06     +10.0     0         27 errors   25,761 (58%)
r10    Frozen RTL, banks on M4 tracks      GDS             +9.5        0         +0.4      0         0           25,770 (58%)
r11    Macro clock buffers, scan ports     Global route    +10.2       0         +9.9      0         --          --
r12    Arrays mapped in synthesis          GDS             +8.8        0         -2.7      0         0           25,603 (58%)
r13    Synthesis at LANES = 2              Synthesis       --          --        --        --        --          22,129
r14    ECO stage on r12                    GDS             +26.1       0         +6.2      --        0           --
r15    ECO release rounds on r12           ECO routing     +24.9       0         +6.2      --        27 markers  --
r16    Clean run, margins, hot region      GDS             -0.7        -0.001    +4.4      0         29 + 65     --
r17    Two-pass ECO on r16                 GDS             +20.9       0         +5.1      --        0           --
r18    Release run, clean checkout         GDS             +20.9       0         +5.1      0         0           --
r19    DRC and mutant draws on r18         Review draws    --          --        --        --        0           --
r20    Release 1.0.1 on r18's database     Hand-off        +20.9       0         +5.1      --        0           --
r21    Rebuild of 1.0 on a new host        GDS             +20.9       0         +5.1      0         0           --
r22    Release 1.1 routing trials on r21   ECO routing     --          --        --        --        10 markers  --
r23    Release 1.1 whole-block route       GDS             +9.7        0         +5.8      0         0           --
r24    Release 1.1, clean checkout         Hand-off        +20.5       0         +5.5      0         0           --
r25    Release 1.1.1 ECO in name order     ECO routing     --          --        --        0         0 router    --
r26    Release 1.1.1, clean checkout       ECO routing     --          --        --        --        --          --
r27    Release 1.1.1 with 1.0, new host    Hand-off        +19.9       0         +5.4      0         0           --
r28    Release 1.1.1 steps from 1.2's      ECO finish      --          --        --        --        --          --
r29    Release 1.2, routing trial          Hand-off        +19.8       0         +5.6      0         0           --
r30    Release 1.3, new layout             Hand-off        +21.6       0         +5.2      0         0 router    25,226 (57%)
r31    Release 1.3.1, clean make signoff   Hand-off        +21.6       0         +5.2      0         0 router    25,226 (57%)
=====  ==================================  ==============  ==========  ========  ========  ========  ==========  ===============

r10 starts again from synthesis on the frozen RTL, with the banks on the M4
tracks, port buffers on the scan chains, no external delay on the scan ports
in func and the finer branch balance. Its synthesis gave 128,574 cells and
23,630 um2, and its placement met setup by +2.0 ps and hold by +0.3 ps, with
127,534 logic cells of which 7.3% SLVT. The look-ahead read moved the bin
increment of the histogram unit from the head of the path list (-23.4 to
+4.5 ps in r07 and r08) to +19.6 ps, and the worst group is now the M-step
product of ``rlt_fit`` (+2.0 ps, 28 levels). After the tree, setup and hold
were met (+10.0 and +7.8 ps). The area in the table is that before the
tree's repair. Global routing had no overflow and left setup at +5.7 ps and
hold at +10.0 ps. Detailed routing converged to no violation, and the final
report on the flow's extraction reads setup +9.5 ps, TNS 0 and hold +0.4 ps.
The GDS exists; the sign-off run on it has not been made yet.

r07 to r09 each lost their setup figure on one path only, the scan input of
the chain head in the ring domain against the crossing bound of func (see
r08). r08's global route was stopped in its repair, so its figures are those
of the clock tree stage. r09's detailed route stopped in its first iteration
with 27 "no path" errors, so no DRC count exists yet.

The r10 row gives the flow's final report on its own extraction.

r11 took the fixes that the first whole sign-off run (on r10) called for:
its own clock buffer for each macro, ``scan_in`` held constant and
``scan_out`` gated by ``scan_en`` in func, and hold cut in shift from clk to
the ring registers' D pins. It was stopped after global routing, where the
table's figures come from (the clock tree stage), when the synthesis fix of
r12 arrived. r12 maps register arrays word by word before synthesis, so that
the netlist's flops carry the RTL's names, and keeps the frozen core. Its
final report misses hold by 2.7 ps on one scan input into its chain head.

r13 is a synthesis alone at two lanes, to put a size beside the choice of
four (``r13_lanes_two.rst``). r14 runs the ECO stage on the routed database
of r12: sign-off's extraction, one ring delay stage removed, a buffer at each
``scan_out`` port, and repair of slew, setup and hold, with only the 40
changed nets routed again (``r14_eco.rst``). Its figures are those of the
ECO session on its own extraction, and its DRC column is the ECO router's
count.

``signoff.csv`` holds the main figures of the record run of r30, written by
``signoff run signoff/hameln_rlt.toml --record``, and later runs are
compared with it. r31's database is r30's.

The final database of r30 and r31 is shown in ``layout.png``, with the placed cells
coloured by unit, the macros and the keep-out, and in ``layout_routed.png``,
with the signal wiring on M2 to M7. Both are drawn by ``make
layout-pictures`` from the database. ``layout_r16.png`` is r16's GDS.

The synthesis and outline figures of the same runs are listed below.

=====  ==========  ==========  ===============  ============  ===========
Run    Cells       Area um2    Core um          Placed cells  SLVT placed
=====  ==========  ==========  ===============  ============  ===========
r01    118,991     23,022      262.2 x 163.9    130,202       8.2%
r02    128,637     23,617      265.7 x 166.1    126,341       8.6%
r03    128,785     23,651      265.7 x 166.1    126,341       8.6%
r08    128,785     23,651      265.7 x 166.1    127,449       8.5%
=====  ==========  ==========  ===============  ============  ===========

``power_density.png`` is the power density of r18's workload, written by
``scripts/power_density.py`` (``make power-density``) from the sign-off
power report: standard cells in 1 um bins smoothed to the 20 x 20 um
window, the macros outlined in white, the keep-out in cyan and the hottest
standard-cell window in red. The scale runs from 0 to 305.8 W/cm2.

The placement of r10 is shown in ``place.png``: cells in grey (LVT) and
orange (SLVT), macros in blue with their pin edge in red, the keep-out
outlined in red.

Records:

- ``r01_stock_abc.rst``: the stock ABC script leaves ripple carries, -337 ps.
- ``r02_delay_mapping.rst``: the delay mapping meets placement timing.
- ``r03_base.rst``: the committed settings, checks and congestion at the
  keep-out.
- ``r04_first_tree.rst``: the first tree and its 10,923 hold buffers.
- ``r05_branch_balance.rst``: balanced branches and grouped chains, and the
  tie cells that shorted the chain ends in the netlist.
- ``r06_pin_access.rst``: r06 and r07, no pin access on the turned offset
  banks.
- ``r08_upright_offset.rst``: upright offset banks, and the unbuffered scan
  enable that stalled the repair on global routes.
- ``r09_detail_route.rst``: detailed routing finds no path from the banks'
  off-track pins.
- ``r10_frozen_rtl.rst``: the frozen RTL to GDS, and the first whole
  sign-off run.
- ``r11_macro_clocks.rst``: macro clock buffers, inert scan ports, and the
  ECO trial on r10.
- ``r12_array_names.rst``: register arrays mapped before synthesis, the run
  to GDS and its sign-off run.
- ``r13_lanes_two.rst``: synthesis at two lanes, for size.
- ``r14_eco.rst``: the ECO stage that routes only its own nets, on r12, and
  the whole sign-off run on its result.
- ``r15_eco_release.rst``: the checker on the assembled wiring and release
  rounds against corner spacing, on r12.
- ``r16_closing.rst``: ``make signoff`` from a clean checkout with the repair
  margins and the hot register region. Its DRC column gives the deck's
  markers and the routing check's markers. ``layout_r16.png`` is its GDS.
- ``r17_two_pass_eco.rst``: the ECO stage in two passes on r16's routed base
  database, with the block routed again in the first pass and threshold
  voltage swaps alone in the second, and the whole sign-off run on its
  result.
- ``r18_release.rst``: the release run of 1.0, ``make signoff`` and
  ``make handoff`` from a clean checkout with ``signoff run --release``.
- ``r19_review_draws.rst``: fourteen further draws of sign-off's DRC on
  r18's GDS with the windows that they covered, and two further mutant
  draws with the checks that now catch their survivors.
- ``r20_release_101.rst``: release 1.0.1, the sign-off run under
  ``--release``, the own target checks and the hand-off with late and
  early timing models, on r18's database from a clean checkout.
- ``r21_rebuild.rst``: ``make signoff`` from a clean clone on a new host,
  which rebuilt the final database of 1.0 byte for byte.
- ``r22_eco_routing.rst``: release 1.1 up to routing on r21's database, and
  three attempts at routing the changed nets alone.
- ``r23_eco_reroute.rst``: sign-off of the held attempt, a fourth held
  attempt, the whole-block route of the ECO and the whole sign-off run on
  it. ``eco_region.png`` is its ECO region.
- ``r24_release_11.rst``: the release run of 1.1, ``make eco-build`` from a
  clean checkout on r21's database, the sign-off run under ``--release``,
  the own target checks and the hand-off.
- ``r25_ordered_eco.rst``: release 1.1.1, the ECO steps in a defined order,
  their databases under four hash seeds, the ECO built in the working
  checkout, and r26, the release run that the replaced host ended.
  ``r25_order_audit.rst`` lists every place of the ECO build that walks a
  set, a map, a listing or an array, with the order it follows.
- ``r27_release_111.rst``: the release run of 1.1.1 on a new host, with
  1.0's database rebuilt first, the sign-off run under ``--release``, the
  own target checks and the hand-off, and r28, the ECO build of 1.1.1 from
  the commit that holds release 1.2, compared step by step with r25 and
  r27.
- ``r29_release_12.rst``: the release run of 1.2 on r27's database of
  1.1.1, the routing trial among the regular wiring, the sign-off run that
  failed the record on wire length, the record written from 1.2, the
  release runs, of which the first and the tenth passed the comparison
  with the RTL and the tenth gave SIGNOFF PASS, the own target checks and
  the hand-off.
  ``eco_region_12.png`` is its ECO region.
- ``r30_release_13.rst``: the build of 1.3 by the flow and its ECO stage
  from the sources as written, the shift hold miss that the third pass of
  the ECO stage repairs, the record run and the release run.
- ``r31_release_131.rst``: the build of 1.3.1 by one ``make signoff
  SIGNOFF_ARGS=--release`` from a clean checkout, which gave r30's
  database byte for byte, its release run, own target checks and
  hand-off with the timing models read at the port's load plus the pin
  capacitance.
- ``read_path_slack.rst``: the stage slacks of the histogram and offset reads
  on r18 (the same as on r17), written by ``make read-path-slack``.
- ``read_path_slack_13.rst``: the same stage slacks on r30 (release 1.3),
  written by ``make read-path-slack`` with ``READ_PATH_SIGNOFF``,
  ``READ_PATH_RUN`` and ``READ_PATH_RECORD`` naming the record run's folder,
  the run and the file.
- ``read_path_slack_11.rst``: the same stage slacks on r23 (release 1.1),
  written by ``make read-path-slack`` with ``READ_PATH_ODB``,
  ``READ_PATH_SIGNOFF``, ``READ_PATH_RUN`` and ``READ_PATH_RECORD`` naming
  the ECO's database, sign-off folder, run and record.

A clean clone of commit 404c7bb ran the whole CI command in 22 minutes and
repeated r03 exactly (placed WNS +22.8 ps, TNS 0, 23,651 um2 synthesized).
A clean clone of commit 8f8b249, with an empty HOME, ran it in 38 minutes
and passed, with the floorplan check and the early sign-off run on its own
placement of the frozen RTL.
The placement part of the CI command, run on the settings of commit a2163cb
(repair margins and the hot register region) from synthesis, placed the
design with setup at +7.1 ps and hold at +0.4 ps, and the floorplan check and
the early sign-off run passed.
A clean clone of commit a13093d, with an empty HOME, ran the CI command
with the function checks and the flow side by side in 32 minutes and passed,
while the ECO stage of r16 ran beside it.
