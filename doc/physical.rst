====================================
Hameln-RLT Physical Implementation
====================================

1 Implementation
================

``hameln_rlt`` is built flat with OpenROAD-flow-scripts on the ASAP7 PDK, with
the project's own floorplan, power grid, constraint and placement scripts as
hooks of the stock stages. The floorplan and clocking follow the design
specification (sections 5 to 7). This document gives the sizes, margins and
settings that the scripts implement, and derives the main ones.

The flow reads a run-time copy of the ASAP7 platform in
``build/platform/asap7``. The copy omits the LEF, Liberty and Verilog views of
the withdrawn ``fakeram7_2048x39`` macro (the platform ships no GDS of it),
and the macro generator list in ``fakeram.cfg`` no longer names it. The copy
script fails if any file of the copy still names the shape. Every stage reads
the copy through ``PLATFORM_DIR``.

The stages, their hooks and their databases are listed below. Each stage
writes its database under ``build/flow/results/asap7/hameln_rlt/base``, and
each make target rebuilds only what is out of date, so a stage is restarted by
removing its results.

=====================  ==========================  ==================================================
Stage                  Hook                        Work
=====================  ==========================  ==================================================
Synthesis              ``synth_memory.tcl``        Register arrays to flops under their RTL names
                       ``keep_sdc.tcl``            Yosys at the slow corner, SDC passed on as is
Floorplan              ``outline.tcl``             Die and core, the core fixed at RTL freeze
                       ``floorplan.tcl``           Keep-out, tie cells unplaced, scan flop swap
Macro placement        ``macros.tcl``              Eight banks placed, legality checked
Taps                   ``tapcell.tcl``             Rows cut at the keep-out, taps, short rows removed
Power grid             ``pdn.tcl``                 M1 to M9 grid, macro grids
                       ``check_supply.tcl``        Supply pins and grid connectivity
Global placement       ``place_pre.tcl``           SDC warnings and ``check_setup`` are errors,
                                                   hot register region (section 16)
                       ``hot_region.tcl``          Region released after global placement
Pin placement          ``pins.tcl``                Port edges
Repair                 ``place_repair.tcl``        Setup repair before legalization
Detailed placement     ``place_report.tcl``        Paths, slack, cell mix, supply check again
Clock tree             ``cts_pre.tcl``             Scan stitching, macro clock pins held off
                       ``cts_post.tcl``            Macro clock buffers, branch balance, repair
Global route           ``grt_pre.tcl``             Project SDC again, ``scan_en`` buffer tree
Detailed route         (stock)                     M2 to M7, antenna repair
Fill and final         ``read_constraints.tcl``    Filler cells, extraction, reports, GDS
ECO                    ``eco_extract.tcl``         Extraction with sign-off's via resistances
                       ``eco.tcl``                 Ring trim, port buffers, repair on the extraction
                       ``input_buffers.tcl``       Third pass, a buffer at the ``scan_en`` pin
                       ``eco_reroute.tcl``         First pass, the whole block routed again
                       ``eco_route.tcl``           Second and third passes, changed nets routed,
                                                   every other net held
=====================  ==========================  ==================================================

The make targets of ``flow/flow.mk`` are listed below. Detailed routing, the
base variant's final stages and the ECO stage's whole-block route run on
twelve threads and every other stage on six. ``FLOW_CPUS`` pins them to a
CPU list.

==================================  ====================================================
Target                              Work
==================================  ====================================================
``flow-platform``                   Run-time platform copy
``flow-synth``                      Synthesis
``flow-floorplan``                  Floorplan, macros, taps and power grid
``flow-global-place``               Through global placement, the CI stop
``flow-place``                      Through detailed placement
``flow-cts``                        Through the clock tree and its repair
``flow-grt``                        Through global routing and its repair
``flow-route``                      Through detailed routing and filler cells
``flow-finish``                     Extraction, final reports and GDS
``flow-eco``                        ECO stage on the routed database, as variant eco,
                                    to GDS and final timing (the database that
                                    sign-off reads)
``flow-synth-lanes2``               Synthesis alone at ``LANES = 2`` (run r13)
``flow-layout-picture``             Picture of the final GDS (``runs/layout_r16.png``)
``layout-pictures``                 Placed cells by unit and signal routing of the final
                                    database (``runs/layout.png``, ``runs/layout_routed.png``)
``flow-clean-STAGE``                Removes the results of synth, floorplan or place
``flow-congestion``                 Global route of a copy, track use at the keep-out
``flow-picture``                    Placement picture
``check-floorplan``                 Floorplan check of section 12
``check-floorplan-bad``             The same check on a bad database, which must fail
``check-constraints-shift``         Shift constraint check on the placed database
                                    (section 8.3)
``check-constraints-shift-bad``     The same check on shift constraints that hold
                                    ``scan_en`` at the port, which must fail
``check-constraints-shift-gate``    The same check on three scan flops and a clock gate
``signoff-early``                   ``signoff run --early`` on the placed database
==================================  ====================================================

2 Corners and cells
===================

Synthesis maps at the slow corner (SS, 0.63 V, 100 C). Placement loads the
slow and the fast (FF) corner, so setup is repaired at SS and hold is read at
FF. The SRAM views are typical-only and are read into both corners with a 10%
derate (section 8).

The cell settings are listed below.

============================  ================================  ===================================================
Setting                       Value                             Reason
============================  ================================  ===================================================
``ASAP7_USE_VT``              LVT SLVT                          LVT gives flops and buffers, SLVT only where needed
``DONT_USE_CELLS``            stock list, ``DFFHQx4*``          DFFHQx4 has no scan twin
``ADDER_MAP_FILE``            empty                             The FA/HA map gives slow carries at this size
``SYNTH_ARGS``                ``-noabc``                        One ABC pass, with the flow's own script
``ABC_AREA``                  1                                 This script maps for delay (section 9)
``SYNTH_MEMORY_MAX_BITS``     8192                              Table ROMs of up to 4,352 bits map to gates
============================  ================================  ===================================================

The RTL's ``ICGx1_ASAP7_75t_L`` clock gates are kept as instantiated. Every
``DFFHQNx1`` to ``DFFHQNx3`` is replaced by the ``SDFHx1`` to ``SDFHx3`` of the
same threshold voltage after the floorplan, by an odb script, because
``scan_replace`` crashes on ASAP7. SE is connected to ``scan_en``. SI is
connected to the flop's own QN until the chains are stitched, so that every
shift path already exists with a realistic length. The script fails if any
other register master remains.

3 Outline
=========

The outline is a rectangle of 1.6:1 at 54% starting utilization, counting the
synthesized cells and the macros over the core. The outline script measures
the synthesized netlist when the floorplan starts and derives

    A_core = (A_cells + A_macros) / 0.54
    H_core = sqrt(A_core / 1.6),  W_core = 1.6 H_core

with H_core rounded to the 0.27 um row and W_core to the 0.054 um site. The
core is inset by four rows (1.08 um) at the top and bottom and by 32 sites
(1.728 um) at each side, which is 1.6 times the vertical inset, so the die
keeps the core's aspect ratio. The script prints every figure below.

The RTL is frozen (section 3.1), and the outline below is fixed from it.
``CORE_SIZE`` in ``flow/config.mk`` holds the core at that size, and the
script then prints its own estimate beside it. From run r12 on, synthesis
maps register arrays word by word (section 9), which gives 15,328.7 um2 of
cells. The estimate would then lose a row (265.248 x 165.780 um), and the
fixed core starts at 53.85%.

=============================  ==================  =======================================
Quantity                       Value               Note
=============================  ==================  =======================================
Synthesized cell area          15,374.7 um2        Measured, twice the planned 7,000 um2
Macro area                     8,426.9 um2         4 x 16.72 x 84 + 4 x 16.72 x 42
Core                           265.680 x 166.050   Aspect 1.600, utilization 53.95%
Die                            269.136 x 168.210   Aspect 1.600
=============================  ==================  =======================================

The planned outline was about 214 x 134 um. The measured cell area makes the
outline 1.24 times wider and taller, and the placement that follows keeps the
arrangement of the design specification. Before the freeze, the RTL of
commit c742672 gave 15,395 um2 of cells and the same core and die, at 54.00%.

3.1 RTL freeze
--------------

The RTL is frozen with the look-ahead read of the histogram unit's slot table
(units specification, histogram unit). The runs through r09 showed every
critical path of the block starting at the register that holds the event's
slot and running through the 32-way slot table read, the bin subtraction and
the clamp into the update queue in one cycle, 24 to 27 levels with -23 to
+5 ps of slack at placement depending on the placement. The table entry of
the next event's slot is now read a cycle ahead, with every update of that
entry in between forwarded, and the ports behave as before. Synthesis of the
frozen RTL gave 128,574 cells and 23,630 um2 with the macros (r10). From then
on the outline is fixed, and an RTL change needs a reason from a report, a
review finding or a failing test.

4 Keep-out
==========

The keep-out is a 20 x 20 um window centred one third of the die width from
the west edge at mid-height, at (89.712, 84.105) um, so it spans x 79.712 to
99.712 um and y 74.105 to 94.105 um. It carries three kinds of exclusion:

- a hard placement blockage, with every row that crosses it cut at its edges
  to the site grid, so no cell or tap can stand in it,
- a routing obstruction on each metal from M1 to M9, so no signal uses M1 to
  M7 there and pdngen cuts every rail, strap and via at its edge,
- no macro, which the macro script checks.

Above the keep-out 73.0 um of core remain, less than the 84 um of a histogram
bank, so the banks stand beside it and not above it.

5 Macros
========

Macros are placed on the site and row grid and fixed. Rows are cut 2 um around
each macro, and the macro power grids keep the same 2 um halo. The placements
are listed below (lower left corner and size in um).

=====  ======================================  ======  ===================  ================  ===============
Bank   Instance                                Orient  Lower left           Size              Pins face
=====  ======================================  ======  ===================  ================  ===============
B0     ``u_hist_store.g_bank[0]``              R0      36.234, 82.080       16.72 x 84.00     West
B1     ``u_hist_store.g_bank[1]``              MY      52.974, 82.080       16.72 x 84.00     East, channel
B2     ``u_hist_store.g_bank[2]``              R0      109.728, 82.080      16.72 x 84.00     West, channel
B3     ``u_hist_store.g_bank[3]``              MY      126.468, 82.080      16.72 x 84.00     East
T0     ``u_offset_table.g_bank[0]``            R0      250.668, 99.360      16.72 x 42.00     West, channel
T1     ``u_offset_table.g_bank[1]``            R0      228.906, 99.360      16.72 x 42.00     West
T2     ``u_offset_table.g_bank[2]``            R0      250.668, 25.920      16.72 x 42.00     West, channel
T3     ``u_offset_table.g_bank[3]``            R0      228.906, 25.920      16.72 x 42.00     West
=====  ======================================  ======  ===================  ================  ===============

The histogram banks are derived from the keep-out. B1's east edge is set to
the keep-out's west edge less the 10 um clearance, rounded down to the site
grid, and B2's west edge to the keep-out's east edge plus 10 um, rounded up.
B0 and B3 stand back to back with B1 and B2, 16.74 um (310 sites) away, so
their backs are 0.02 um apart. The channel between the pins of B1 and B2 is
40.03 um wide and holds the keep-out with a 10.0 um strip on each side.

Every bank's M4 pins must lie on the M4 tracks (origin 0.012 um, pitch
0.048 um), or the router finds no path out of most of them (DRT-0255, run
r09). The row grid alone left the pins of B0 to B3 and of T2 and T3 off the
tracks, so each bank steps down by whole rows until its pin centres lie on a
track, which puts the banks on multiples of 2.16 um in y. The tops of the
histogram banks are therefore 0.81 um below the core's north edge.

The offset banks stand upright in the east fifth of the die (x from
215.3 um), in a pair above and a pair below the lookup pins. The 30 um gap
between the pairs, centred at mid-height, holds the lookup pins and the
lookup request and response registers. T0 and T2 stand against the east edge
of the core, and T1 and T3 stand 5 um further west, so that the channel
between them carries the pins of T0 and T2, which then cross T1 and T3 on M5
to M7. Every offset bank faces west.

The banks were first turned on their side (R90 and R270) in a single column.
A turned bank has its M4 pins on a horizontal edge, where only a via from an
M5 track reaches them, and the pin next to the corner (``rd_out[0]``) stands
0.024 um from an M4 supply bar, so the router found no access to it
(DRT-0073, runs r06 and r07).

6 Power grid
============

The grid is listed below by layer. Signals use M1 to M7, and M8 and M9 carry
only power. The M9 straps are the block's supply pins.

=====  ==========  ========  ======  ========  =========  ========================
Layer  Direction   Width um  Gap um  Pitch um  Occupancy  Role
=====  ==========  ========  ======  ========  =========  ========================
M1     Rails       0.018     --      0.54      Rows       Cell rails
M2     Rails       0.018     --      0.54      Rows       Cell rails
M5     Vertical    0.120     0.072   5.4       4.4%       Straps, bank supplies
M6     Horizontal  0.288     0.096   5.4       10.7%      Straps
M7     Vertical    0.544     0.544   21.6      5.0%       Lift of M6 to M8
M8     Horizontal  1.600     1.600   21.6      14.8%      Mesh
M9     Vertical    1.600     1.600   21.6      14.8%      Mesh, block pins
=====  ==========  ========  ======  ========  =========  ========================

M6 and M8 run in the same direction, so without straps on M7 pdngen leaves
the M6 straps between the M8 straps without a path upwards and stops
(PDN-0179). A VDD and VSS pair of M7 straps every 21.6 um takes 5% of the M7
tracks. The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias
0.114 um, because the default via arrays break the kit's cut spacing on V6
and V8. M8 and M9 have no resistance in the platform, which stops the drop
analysis, so the flow's own layer file gives them the extraction rules' 8.4
and 8.9 ohm/um.

Every bank is crossed by the M5 straps, which connect to its M4 supply bars
through the macro grid.

Rows shorter than 6 um, more than one M5 strap pitch, could miss every strap,
so the tap script removes them with their end caps. The floorplan step checks
that every supply pin is on VDD or VSS and that ``check_power_grid`` passes on
both nets, and placement checks it again after its buffers are added.

7 Pins
======

The ports are placed by edge as listed below, on M4 at the west and east edges
and on M5 at the south edge. The pin placer orders the pins within each
region.

==================================  ======  ==========================================
Ports                               Edge    Region
==================================  ======  ==========================================
``s_axis_*``                        West    Whole edge
``lookup_*``                        East    Within 13 um of mid-height
``clk``, ``rst_n``                  South   Within 5 um of the middle
``ring_*``, ``irq``, ``scan_*``     South   Whole edge
==================================  ======  ==========================================

8 Constraints
=============

8.1 Modes and clocks
--------------------

The constraints are in ``constraints/func.sdc`` and ``constraints/shift.sdc``,
in ps and fF. The flow times func. The shift constraints are checked on the
placed database in a session of their own (section 8.3), and the third pass
of the ECO stage repairs hold on them (section 15). Sign-off reads each file
in its own session.

==========  ========  ===========  ============  ==================  ======================================
Mode        Clock     Period ps    Setup / hold  Relation            ``scan_en``
==========  ========  ===========  ============  ==================  ======================================
func        clk       1000         30 / 8        Asynchronous        0 at the port
func        ring_clk  10000        300 / 8
shift       clk       10000        30 / 8        One tester clock,   1 at the scan flops' SE pins and the
shift       ring_clk  10000        300 / 8       in phase            ``scan_out`` gates' B pins
==========  ========  ===========  ============  ==================  ======================================

Both modes derate cells and nets by 0.95 early and 1.05 late. The SRAM
Liberty has only a typical view, so the two SRAM cells are derated by 0.90 and
1.10 instead.

8.2 Port budgets
----------------

Every port is driven by ``BUFx2_ASAP7_75t_L`` and loaded with 10 fF. Port
delays count from the mean clock arrival at the registers
(``at_mean_arrival``), which is the clock itself before the tree is built.
Every minimum delay is 0. The maximum delays are listed below.

======================================  ======  ==========  =========
Ports                                   Mode    Clock       Max ps
======================================  ======  ==========  =========
``s_axis_*`` in and out                 func    clk         400
``lookup_*`` in and out                 func    clk         500
``ring_in_*``, ``ring_out_*``, ``irq``  both    ring_clk    4500
``scan_*``, ``s_axis_*``, ``lookup_*``  shift   clk         4000
``rst_n``, ``ring_rst_n``               both    own clock   0, then bounded
======================================  ======  ==========  =========

The scan ports carry no data in func, because ``scan_en`` holds every SI
deselected. ``scan_in`` is held at 0 by case analysis there, and ``scan_out``
is gated by ``scan_en``, so both take no budget in func. The sign-off limits
give scan ports a budget in shift only, and the external delay of 0 that
they once had in func failed the first sign-off run (r10). In shift
``scan_en`` is not held at its port (section 8.3), so it takes the 4.0 ns
budget of the test inputs like ``scan_in``. The flow releases ``scan_in``
with no external delay, so the hold paths into the chain heads are
repaired.

8.3 Exceptions
--------------

The exceptions are listed below. Each has its reason in a comment above it.

=====  ==============================================  ================================================
Mode   Exception                                       Reason
=====  ==============================================  ================================================
func   ``set_max_delay 1000 -ignore_clock_latency``    Asynchronous clocks. Every crossing is a
       and ``set_false_path -hold``, between clk and   synchronized handshake, so its delay is bounded
       ring_clk in both directions                     to one core period and hold is not a check.
both   The same bound from ``rst_n`` and               Asynchronous resets into two-stage
       ``ring_rst_n``                                  synchronizers.
shift  ``set_false_path -hold`` from ring_clk to the   The scan flop keeps a hold arc on D although
       D pins of clk registers fed by ring_clk         ``scan_en`` selects SI. The SI paths stay timed.
shift  ``set_false_path -hold`` from clk to the D      The same, for the ring registers that capture
       pins of ring_clk scan flops                     the status mirror and the handshake levels.
func   ``set_case_analysis 0`` on the ``scan_en``      Scan flops take D, clock gates their enable.
       port
func   ``set_case_analysis 0`` on ``scan_in``          SI is deselected, so the inputs carry no data.
shift  ``set_case_analysis 1`` on the SE pins of       Every scan flop takes SI. The clock gates' SE
       every scan flop                                 pins stay free (see below).
shift  ``set_case_analysis 1`` on the B pins of the    ``scan_en`` is steady through the shift, so its
       ``scan_out`` gates, once they exist             path to ``scan_out`` is not a shift path.
=====  ==============================================  ================================================

The shift value of ``scan_en`` is held on the pins and not on the port,
because a clock gate with SE held at 1 passes no clock edge in the timer.
Held at the port, it would leave the registers behind the lane gate of
``u_fit`` and the gate of ``u_ingest`` without a clock edge in shift, and so
untimed (3,430 and 669 flops in r30). With the gates' SE pins free, those
registers are clocked and their shift paths are timed. The ``scan_out``
gates are made when the chains are stitched (section 10). Before that the
query finds no pin and ``scan_out`` is tied low, so the same file reads at
every stage. Left free, the gates made ``scan_en`` to ``scan_out`` a path
of 2.6 ns through the ``scan_en`` buffer tree in r30, which the shift does
not have.

The shift-mode hold exception from ring_clk finds its pins by query: every
endpoint in the fanout of a ring_clk register output whose library pin is D
and whose register is not clocked by ring_clk. It therefore follows the scan
flops and their names. The exception from clk names the D pins of every
ring_clk scan flop and cuts hold only from clk, so the lockup latches and SI
pins stay timed. Without it, the first whole sign-off run (r10) found 177 D
pins of ring registers fed by ``u_core_regs`` (the status mirror,
``mirror_req``, ``cmd_ack`` and ``mirror_config_valid``) short of hold in
shift at FF by up to 17 ps.

The flow times func alone, so ``make check-constraints-shift`` reads the
shift constraints in a session of its own on the placed database, with both
corners loaded as in the flow. The check (``check_constraints.tcl``) fails
on any warning while the file is read, on any finding of ``check_setup``,
and on any register whose output has no arrival, that is, one that no clock
edge reaches. ``check_setup`` alone does not report such a register, because
its clock pin lies on a clock network. The same check runs on the functional
constraints before global placement. Two cases test the check. ``make
check-constraints-shift-bad`` reads shift constraints that hold ``scan_en``
at the port (``tests/cases/shift_bad``, 4,099 registers without a clock
edge in r30). ``make check-constraints-shift-gate`` reads three scan flops,
two of them behind a clock gate, where the value held on the flops must
pass and the value held at the port must fail. ``make test`` runs the gate
case, and the check and its bad case after placement.

The flow writes each stage's SDC as a copy of the project file, because
OpenSTA's ``write_sdc`` drops the derates and the case analysis.

9 Synthesis and placement results
=================================

The stock ABC script maps for area. It gave ripple carries of about 30 MAJ
cells in the accumulators of the lanes and in the histogram queue, and the
placed setup slack was -337 ps (r01). The ``ABC_AREA`` script maps for delay
and gave +23 ps (r02), for 3% more synthesized area. The runs and their
figures are in ``runs/``.

Yosys reads every unpacked array as a memory. Its memory passes widened small
arrays, so a flop named ``u_core_regs.counter[1][0]`` held a bit of
``counter[4]``, and moved registered reads onto the read address, so their
flops lost their names. Sign-off's rtl check could then pair 658 RTL
registers with none of the netlist (run r10). ``synth_memory.tcl`` maps every
array to flops word by word before those passes, and the synthesis netlist
passed the rtl check (run r12).

Placement uses a target density of 0.62, timing-driven and routability-driven
global placement, and a setup repair of every violating endpoint before
legalization, which the stock flow leaves to the clock tree stage.

Run r30 built release 1.3 from synthesis, with the RTL of releases 1.1 and
1.2 and the one-cycle histogram clear. Its synthesis and placement are
compared with those of 1.0 in the table below. The outline is unchanged, and
placement used 57% of the core with 136,040 instances. Run r31, one
``make signoff`` from a clean checkout of commit 6e81d1d, built the same
final database byte for byte (release 1.3.1), so r30's figures in this
plan are r31's as well.

===============================  ================================  ================================
Figure                           1.0                               1.3 (r30)
===============================  ================================  ================================
Synthesized cells                128,338 (r12)                     131,204
Area with the macros             23,584 um2 (r12)                  23,851 um2
Flops                            13,330 (r12)                      13,366
SLVT share, final database       9,264 of 133,241 logic cells,     8,425 of 138,873 logic cells,
                                 7.0% (r18)                        6.1%
===============================  ================================  ================================

The flow's own figures of r30 by stage are listed below, with setup at SS,
hold at FF and ideal clocks at placement. The final report of the base
variant reads the flow's own extraction, and the ECO stage starts from that
database (section 15).

==========================  ========  =======  ===============================================
Stage                       Setup ps  Hold ps  Routing
==========================  ========  =======  ===============================================
Detailed placement          -7.6      +0.4
Clock tree, repaired        +9.0      +9.9
Global route, repaired      +7.8      +9.6     964,860 um, no overflow
Detailed route                                 754,068 um, 0 violations, 39 min at 42.0 GB
                                               on twelve threads
Final report of the base    -19.2     -0.4
==========================  ========  =======  ===============================================

10 Scan chains
==============

Every flip-flop is swapped for its scan twin (SDFH) after the floorplan, with
SE on ``scan_en`` and SI looped to the flop's own QN. ``scan_stitch.tcl``
stitches the chains before the clock tree, from the placed positions. Each
chain covers one vertical strip of the core, up the strip's west half and
down its east half, so both of its ends lie near the scan pins on the south
edge. Within a strip, the flops of one clock branch (the ungated registers,
the ingest gate, the lane gate) stay together, because shift paths between
branches carry their difference in latency.

The ring_clk flops stand at the head of the chain whose strip holds their
centre, in the same order, and pass to the clk flops through one lockup
latch (``DLLx1``, instance ``scan_lockup_N`` of chain N). The latch is
clocked by ring_clk and is open while ring_clk is low, so the first clk flop
takes the ring data half a shift cycle after it left. A chain never ends on
a synchronizer's first stage. The tie cells that held ``scan_out`` low in
the RTL are removed. Each chain starts in a ``BUFx2`` and ends in an
``AND2x2`` with ``scan_en``, both placed at the port, so the first flop is not
driven from the pin, the last flop does not drive the wire to the south edge
itself, and ``scan_out`` stays low in func.

The 13,366 scan flops of r30, 12,359 on clk and 1,007 on ring_clk, form the
eight chains listed below. ASAP7's scan flops have only an inverted output
(QN), so a chain of odd length inverts the pattern. The scan shift
simulation of r30's final netlist shifted every chain through (SCAN PASS).

========  ======  =============================================  ==============
Chains    Flops   Clocks                                         Pattern
========  ======  =============================================  ==============
0 to 5    1,671   clk                                            Inverted
6         1,670   1,007 ring_clk flops at the head, then clk     Not inverted
                  through ``scan_lockup_6``
7         1,670   clk                                            Not inverted
========  ======  =============================================  ==============

``scan_en`` reaches every scan flop and clock gate. It is held
constant by case analysis until the clock tree, so repair passes it by.
``grt_pre.tcl`` repairs the design on placement parasitics before global
routing with ``scan_en`` free, which gives it a buffer tree (about 1,000
buffers). Left to the repair on global routes, the net was rebuffered one
repeater at a time and the stage had not ended after 40 minutes (run r08).
The flow buffers its input ports while ``scan_en`` is still held, so the
port itself gets its ``BUFx2`` in the third pass of the ECO stage
(section 15).

11 Clock trees
==============

The tree builder makes one tree for the ungated registers of clk, one below
each clock gate (ingest, lanes) and one for ring_clk, with ``BUFx4``,
``BUFx8`` and ``BUFx12`` and clock wires estimated on M5. The macro clock
pins are held off the net while the tree is built, so that the builder makes
no separate macro tree. A macro clock pin loads 25 fF, as much as about fifty
register clock pins, so each macro then gets a ``BUFx16f`` of its own beside
its clock pin, fed from the net one level above the register leaves: the
input net of the nearest leaf buffer with the same clock gates above it.
Hung on the leaf itself, the pins came 40 to 60 ps after the register mean at
SS, and one leaf that drove two offset banks broke the 60 ps clock slew limit
at TT on seven registers (r10). With the buffers, the estimate after the tree
put every macro pin within 28 ps of the register mean (r11).

``cts_post.tcl`` then delays each branch at its root by ``BUFx4`` stages of
about 26 ps, while a stage brings its mean insertion at SS nearer to that of
the latest clk branch (a shortfall of more than 13 ps). The root of a gated
branch is its gate's output, that of the ungated branch is the net
``clk_regs``, and that of ring_clk is the port. The ring tree is matched to
the core tree, because in shift the two clocks come from one tester clock and
the shift paths and the lockup latch cross between them (review finding
R10). The constraints are then read again, so that port budgets count from
the built tree's mean arrival, and setup and hold are repaired with margins
of 10 ps each at SS and FF. ``scan_en`` is left free in the flow, so the
shift paths take part in the hold repair, apart from those between clk and
ring_clk, which func does not time (section 15).

The branch means of r30 after the balance are listed below, as
``cts_post.tcl`` reports them on placement estimates. The target is that of
the latest clk branch, the ungated registers, at 427.0 ps. The ingest branch
took one delay buffer and the ring tree nine.

=================================  ==============  ===========  =============
Branch                             Root            Mean ps      From target
=================================  ==============  ===========  =============
clk, ungated registers             ``clk_regs``    427.0        0.0
clk, lane gate (``u_fit``)         Gate output     426.7        -0.3
clk, ingest gate (``u_ingest``)    Gate output     436.9        +9.9
ring_clk                           Port            421.0        -6.0
=================================  ==============  ===========  =============

The balance works on placement estimates, which put both trees later than
sign-off's extraction and the clk tree by more. The register means of r12
at SS are given below for each source of parasitics.

==========================  ============  ============  ============
Parasitics                  clk (ps)      ring_clk      Difference
==========================  ============  ============  ============
Placement estimate          461.6         474.9         +13.3
Global route estimate       485.3         487.0         +1.7
Sign-off extraction         416.6         454.2         +37.6
==========================  ============  ============  ============

The placement estimate is 45.0 ps late on the long clk tree and 20.7 ps
late on the short ring tree, and the cause of the difference between the
two was not traced further. The ring chain is therefore trimmed in the ECO
stage on the extracted layout (``eco_clock.tcl``, section 15). The stage
removes the number of chain stages, the first aside, that brings the two
means closest at both corners, from each stage's own delay (26.6 ps late and
13.6 ps early on r12). It only removes stages, so a ring tree that comes out
early is left as it is and shows in the clock report.

12 Checks
=========

The flow stops at the stage where one of the conditions below fails.

==================================  =======================  =========================================
Condition                           Stage                    Check
==================================  =======================  =========================================
SDC name that matches nothing       Global placement         Any warning while the SDC is read
Unconstrained endpoint, missing     Global placement         ``check_setup -verbose`` not empty
port delay, unclocked register
Register that no clock edge         Global placement         A register output without an arrival
reaches
Macro outside the core, off grid,   Macro placement          ``macros.tcl``
overlapping or in the keep-out
Supply pin on no net, open grid     Power grid, placement    ``check_supply.tcl``
Illegal cell placement              Detailed placement       ``check_placement``
==================================  =======================  =========================================

The shift constraints are held to the first three conditions by ``make
check-constraints-shift`` (section 8.3).

``scripts/check_floorplan.py`` holds the placed database and the settings of
``flow/config.mk`` to the floorplan targets. It reads ``3_place.odb`` and
``1_synth.odb`` from a results folder. Its checks and tolerances are listed
below.

==================================  ==================================================================
Check                               Pass condition
==================================  ==================================================================
Starting utilization                (synthesized cells + macros) / core within 0.54 +- 0.01
Aspect ratio                        Die and core within 1.6 +- 1%
Keep-out contents                   No cell or macro, no grid shape on any layer, no signal wire on
                                    M1 to M7, a hard placement blockage and an obstruction on each
                                    of M1 to M7 covering the window
Macros                              Exactly 8, four of each shape. B0 to B3 in R0, MY, R0, MY, B0 and
                                    B1 west and B2 and B3 east of the keep-out, each at least 10 um
                                    clear, within eight rows of the north edge. Offset banks in R0,
                                    centred in the east fifth, two north and two south of the lookup
                                    gap, which is at least 30 um. All fixed
Ports                               Each on its edge, ``lookup_*`` within 15 um of mid-height,
                                    ``clk`` and ``rst_n`` within 5 um of the middle
Routing layers                      ``MAX_ROUTING_LAYER`` is M7 and no signal pin lies above it
Withdrawn macro                     No file of the platform copy named after or naming
                                    ``fakeram7_2048x39``, no master and no instance of it
Scan chains                         Eight chains balanced within one flop, covering every scan flop.
                                    Skipped with a printed note while no ``scan_in`` reaches an SI pin
==================================  ==================================================================

``make check-floorplan-bad`` moves one histogram bank onto the keep-out with
``tests/cases/floorplan_bad/make_bad.tcl`` and passes only if the check then
fails.

13 Own target checks
====================

The targets that the sign-off command does not measure are checked by the
project's own scripts, run by ``make own-checks`` on the final database and
by ``make signoff`` after the command. Each has a bad input under
``tests/cases/`` that ``make own-checks-bad`` runs and that must fail.

==============================  ==========================  ====================================================
Target                          Script                      Pass condition
==============================  ==========================  ====================================================
Floorplan, keep-out, pins,      ``check_floorplan.py``      Section 12, with ``--odb`` on the final database:
macros, kit copy, chains                                    no signal wire or via in the keep-out on M1 to M7,
                                                            no grid or fill shape on any layer, chains followed
                                                            through buffers, the scan_en gate and the lockup
                                                            latch, none ending on
                                                            a synchronizer's first stage
SLVT share                      ``check_floorplan.py``      SLVT at most 28% of the logic cells (taps, fill and
                                                            decap excluded)
Skew and insertion delay        ``clock_report.tcl``        One corner a run, on a SPEF. ring_clk's register
                                                            mean within 25 ps of clk's, every SRAM clock pin on
                                                            its inputs' tree and within 50 ps of its mean
Hottest window                  ``hottest_window.py``       The 20 x 20 um window of highest standard-cell power
                                                            density, from the sign-off power report, within 5 um
                                                            of the keep-out (section 16); the window with macros
                                                            is printed as a figure
Fit read latency                ``tests/unit/store``        ``FIT_READ_LATENCY 4``
Scan chains                     ``tests/scan``              Every chain shifts the pattern through (verification
                                                            plan, section 6)
Reset                           ``tests/reset``             No control output unknown after reset
==============================  ==========================  ====================================================

The block is one flat level, so flat timing across a hierarchy does not apply.

14 Repair margins
=================

Every repair before routing works on estimated parasitics, so it aims below
the limits by a margin taken from the gap between the estimate and
sign-off's extraction. The gaps were measured on the routed database of r12
against the SPEF of its sign-off run. The margins of each step are listed
below.

======================  =================================  ==========================================
Step                    Margins                            Reason
======================  =================================  ==========================================
Placement repair        ``SLEW_MARGIN`` 25%,               Extracted slew of the 282 nets of 40 loads
(``repair_design``)     ``CAP_MARGIN`` 25%                 or more was 2% above the global route
                                                           estimate at the median and at most 27%
                                                           above on all but two nets
Scan enable tree        the same                           Same estimate, in ``grt_pre.tcl``
Global route repair     the same                           Same estimate
Setup and hold after    ``SETUP_SLACK_MARGIN`` 10 ps,      Flow slack on the routed layout of r12
the tree and at         ``HOLD_SLACK_MARGIN`` 10 ps        was +8.8 ps setup and -2.7 ps hold where
global route                                               sign-off read +2.4 and +4.1 ps
ECO                     slew and capacitance 5%,           Parasitics are sign-off's own, so only the
                        setup 20 ps, hold 5 ps             port budgets differ (section 15)
======================  =================================  ==========================================

The two nets that the margin does not cover were 37% and 61% above their
estimates. The larger, ``net15473`` of r12, is a buffer that timing-driven
global placement made for 113 AO21 loads in the ingest. Its slew was
140.5 ps on placement parasitics and 232.5 ps on global routes, so none of
the repairs touched it, and nothing repaired slew after routing. It reached
373.2 ps at SS on the extraction against the limit of 320 ps. The ECO stage
now repairs slew and load on the extracted layout. The capacitance margin
was set equal to the slew margin, because wire capacitance drives both, and
the capacitance gap was not measured on its own.

15 ECO stage
============

The ECO stage takes the routed database of the base variant and writes the
routed database of the eco variant, from which the stock final stages make
the views that sign-off reads. It runs three repair passes, each on an
extraction of the database that it starts from. The passes are listed
below.

====  ===============================  ======================================  ======================================
Pass  Constraints                      Repairs                                 Routing
====  ===============================  ======================================  ======================================
1     func, ``scan_en`` and            Ring trim, port buffers, slew, load,    Whole block routed again
      ``scan_in`` free                 setup and hold
2     The same                         The same, with threshold voltage        Changed nets, every other net held
                                       swaps alone for setup
3     shift alone                      Buffer at the ``scan_en`` pin, hold     Changed nets, every other net held
====  ===============================  ======================================  ======================================

The steps of a pass are as follows.

#. ``eco_extract.tcl`` sets the via resistances that sign-off uses (17.2,
   11.8, 8.2 and 6.3 ohm for V1 to V3, V4 and V5, V6 and V7, V8 and V9),
   extracts with the kit's rules and writes the SPEF. Its SPEF of r12
   equals that of sign-off apart from the date line. Extraction rewrites
   the wires and drops the router's patches, so it runs in a session of its
   own.
#. ``eco.tcl`` reads that SPEF at both corners and repairs with the margins
   of section 14. In the first two passes ``eco_clock.tcl`` trims the ring
   delay chain (section 11), ``port_buffers.tcl`` puts a ``BUFx2`` behind
   every output port that a gate drives (the ``scan_out`` gates), and
   ``repair_design`` and ``repair_timing`` repair slew, load, setup and
   hold. Unchanged cells are locked while the changed ones are legalized. A
   cell whose master changed to one of the same size, pin shapes and
   routing obstructions in the same place (a threshold voltage swap) keeps
   its wiring.
#. In the first pass (``ECO_ROUTE_MODE`` reroute) the global router routes
   the changed nets from its incremental state, and ``eco_reroute.tcl``
   clears every signal wire and routes the whole block again from the
   global routes, on twelve threads as the base flow's detailed route.
#. The second pass repairs what the new wiring left. For setup it only
   swaps threshold voltages (``ECO_SETUP_MOVES`` vt_swap), which keeps
   the wiring, and it routes only the nets that slew, load or hold repair
   changed (``ECO_ROUTE_MODE`` held, one round).
   ``eco_route.tcl`` reads the repaired design from a DEF, holds every
   unchanged net as special wiring with its own shapes, and routes only the
   changed nets. The wiring is read back into the database, filler cells
   are placed again, and the stage fails if any net outside the changed set
   has wiring other than its input. Markers left after the round are kept
   with a warning (FLW-0967), so that sign-off's routing and DRC checks
   report them.
#. The third pass (``ECO_SDC_FILE`` shift.sdc, ``ECO_REPAIRS`` inputs hold)
   loads the shift constraints alone, because a second SDC read on top of
   the functional one keeps func's case value on ``scan_en`` and its false
   hold paths between the clocks, and the pass then sees no miss.
   ``input_buffers.tcl`` puts a ``BUFx2`` at the pin of every input port
   whose net reaches anything but a buffer, ahead of all its loads, and the
   port keeps its net. The flow buffers its inputs while the functional
   constraints hold ``scan_en`` at 0, so that port is the one left without
   a buffer (section 10). Sign-off wants a buffer at every port that
   switches, and the shift constraints no longer hold it constant
   (section 8.3). Hold is then repaired on the shift constraints, and the
   changed nets are routed as in the second pass.

The third pass exists because func times no path between clk and ring_clk
(section 8.3), so the flow and the first two passes repair no shift path
between them. In r30 placement put a ring_clk flop at the head of chain 6.
``scan_in[6]``, whose budget counts from the clk register mean, reached its
SI 10.7 ps short of hold at SS in shift after the first two passes, because
the ring_clk leaves there arrive 66 ps after that mean.

The passes of r30 are listed below.

====  ================================================  ===========================================
Pass  Changes                                           Routing
====  ================================================  ===========================================
1     8 cells resized, 20 hold buffers                  Whole block, 0 violations
2     14 threshold voltage swaps                        Every net's wiring kept
3     ``BUFx2`` at ``scan_en``, one hold buffer on      4 nets routed, every other net held
      ``scan_in[6]``
====  ================================================  ===========================================

The final wire length of r30 is 754,143 um, 75 um more than the base
route. The final timing of r30 (section 15.1) is listed below in ps.

======  ======  ========  ========
Corner  Mode    Setup     Hold
======  ======  ========  ========
SS      func    +21.6     +25.1
SS      shift   +921.7    +8.5
FF      func    +213.0    +5.2
FF      shift   +959.7    +5.2
======  ======  ========  ========

The first pass routes the whole block because the detailed router meets
every rule only among regular wiring. A route of the changed nets alone,
with every other net held as special wiring, converged in minutes (r14 on
r12, 40 nets in 338 s), but the router does not see corner spacing against
held special wiring, and its checker does not see it in the routing
session either, even between two nets that were both routed there. On the
assembled database the checker listed the 24 corner-spacing markers that
sign-off reported on r14, each between a rerouted net and a held
neighbour. Releasing the named neighbours into a second and third round
left the same markers and added three (r15), and r16 ended with 58
corner-spacing markers and three shorts at the hot region's corner. The
checker (``5_4_eco_check_*.rpt``) still runs after a held round, and the
stage warns with its count (FLW-0965).

Routing the changed nets among regular wiring in the repair session was
tried on r16's base database (run r17). The detailed router on a routed
database ripped up and routed every net in its first iteration, and at 40%
of it the session stood at 40.5 GB beside the repair session's timing data,
so the trial was stopped. The full route therefore runs in a session of its
own, from a database with every signal wire cleared. The earlier
single-session stage had also extracted first, so the router met every net
without its patches and found 1.4 million markers at 30% of the first
iteration (r11 on r10).

15.1 Timing agreement
---------------------

The ECO session times the design on sign-off's parasitics, so its gap to
sign-off comes from the port budgets, which it counts from the mean clock
arrival with both corners loaded. Register paths read the same slack in
both. On r12 the worst setup slack of the session was 6.4 ps better than
sign-off's at SS and 11.6 ps better at FF, and its worst hold slack 12.8 ps
worse at SS and 1.7 ps worse at FF. Path by path, the input path from
``lookup_rsp_ready`` read +19.0 ps in the session and +2.4 ps at sign-off,
and the hold path from ``scan_in[3]`` -2.7 ps and +10.1 ps. The setup
margin of 20 ps covers the 16.6 ps of that input path, and the hold margin
of 5 ps is kept for the flat timing of a top level.

The stock final report extracts without via resistances and reads its SPEF
once for both corners. The ECO variant therefore ends with a final timing
of its own (``final_timing.tcl``): one extraction with sign-off's via
resistances, then one session for each corner and mode with that corner's
libraries alone and the project SDC read as sign-off reads it. Its figures
on r14 equal sign-off's, as the table shows.

=========  ======  =====================  =====================
Corner     Mode    Final timing (ps)      Sign-off (ps)
                   setup / hold           setup / hold
=========  ======  =====================  =====================
SS         func    +9.9 / +27.9           +9.9 / +27.9
SS         shift   +927.7 / +27.9         +927.7 / +27.9
FF         func    +163.5 / +6.2          +163.5 / +6.2
FF         shift   +961.1 / +6.2          +961.1 / +6.2
=========  ======  =====================  =====================

On r17 the final timing read +20.9 ps setup at SS and +5.1 ps hold at FF
in func, and sign-off read the same. TT is not timed there, because no
repair aims at it.

15.2 Functional ECO of release 1.1
----------------------------------

Releases 1.1, 1.1.1 and 1.2 were functional ECOs on the layout of 1.0,
built by the procedures in ``eco/``. Those procedures are not part of the
build of 1.3 and run at tag v1.2 (commit a69d0ca).

Release 1.1 was built from the final database of 1.0. The patched RTL was
synthesized with the 1.0 settings, the fan-in cones of the changed
registers were copied into the 1.0 database and proved equal to the
resynthesis, and the new cells were placed in free sites by the ring node,
with the new flops on the nearest ring_clk leaves. Every 1.0 cell kept its
place and master, and 691 cells were added and 185 removed. The changed
nets alone could not be routed to a clean layout. Among held special wiring
the router missed corner spacing (section 15), and among the regular 1.0
wiring it stopped on a 1.0 net without access points (DRT-1231, r22). The
block was therefore routed again as a whole, as in the first pass of
section 15, and no repair followed, since a repair would have changed 1.0
cells. Sign-off of the release run r24 read setup +20.5 ps at SS and hold
+5.5 ps at FF.

15.3 Repeatable ECO build of release 1.1.1
------------------------------------------

Release 1.1.1 has the function, patch and counts of 1.1, built so that the
same commit gives the same database on any host. Object ids in the
database follow the order of creation and deletion, and the routers meet
the nets in the order of their ids, so each step handles nets and cells in
an order fixed by their names. The whole-block route runs on a fixed
twelve threads, since the router repeats its result only at one thread
count. r25 and r27 wrote the same databases on two hosts, and sign-off of
r27 read setup +19.9 ps at SS and hold +5.4 ps at FF.

15.4 Functional ECO of release 1.2
----------------------------------

Release 1.2 was built from the final database of 1.1.1 by the same
procedure with its own settings. Its six new flops joined the clk leaves
that serve ``u_core_regs``, and each was spliced between two clk flops of a
chain short of the balanced length, so no 1.1.1 flop changed its chain or
its place in it. The changed nets, with the nets whose M1 or M2 wiring
crossed a new cell (1,931 nets in all), were routed among the regular 1.1.1
wiring. At sign-off 2,350 nets differed from 1.1.1, 612 cells were added
and 367 removed, and the release run r29 read setup +19.8 ps at SS and hold
+5.6 ps at FF.

16 Hottest logic
================

The process and thermal monitor sits in the 20 x 20 um keep-out (section 4),
and the statement of work places it by the controller's hottest logic. The
hottest logic is the 20 x 20 um window of highest standard-cell power
density, counting registers, the clock tree and combinational cells. Macros
are left out, because their power is spread evenly over their outlines and
does not show where a bank's heat is. The window must lie within 5 um of the
keep-out. ``hottest_window.py`` judges the standard-cell window on the
sign-off power report and prints the window with macros, and its distance,
as a note.

16.1 Power by unit
------------------

Power is taken per instance from the sign-off power report of run r12, at
the typical corner and the workload's activity. Registers belong to the unit
named first in their RTL name (``u_hist.prev_count[3][2]`` is in
``u_hist``). Clock cells, clock gates included, are shared among the units
of the registers and macros below them in proportion to their number.
Combinational cells, whose names are flat, are shared in the same way among
the units of the first registers and macros that their outputs reach.
Density is given over the unit's own cell area and over its hottest window.
The table below is written by ``scripts/power_density.py``.

==================  =========  ========  ========  ========  ========  =========  ==========  ==========
Unit                Registers  Register  Clock     Logic     Macros    Cell area  Density     Hottest
                               (mW)      (mW)      (mW)      (mW)      (um2)      over cells  window
                                                                                  (W/cm2)     (W/cm2)
==================  =========  ========  ========  ========  ========  =========  ==========  ==========
``u_fit``           6,518      6.28      5.91      4.04      0         10,646     152         190
``u_hist``          2,208      2.71      2.70      0.15      0         1,565      355         207
``u_core_regs``     940        1.18      1.21      0.01      0         618        387         141
``u_ingest``        980        0.83      0.73      0.51      0         918        226         199
``u_hist_store``    587        0.75      0.84      0.28      11.34     789        236         133
``u_offset_table``  423        0.56      0.56      0.12      11.30     358        348         189
``u_valley``        492        0.59      0.58      0.05      0         949        129         110
``u_sched``         177        0.21      0.22      0.00      0         172        251         59
``u_ring``          990        0.13      0.14      0.02      0         696        42          18
``u_core_reset``    15         0.02      0.02      0.00      0         10         431         6
Unassigned logic    0          0         0         0.05      0         311        17          3
Total               13,331     13.26     12.92     5.23      22.64     17,032     184         214
==================  =========  ========  ========  ========  ========  =========  ==========  ==========

Standard cells draw 31.4 mW of the block's 54.0 mW, and registers and their
clock tree draw 83% of that, about 2 uW a register, most of it on the clock
pins. The hottest windows are therefore those that hold the most registers.
``u_fit`` draws the most power but spreads it over the largest area.

16.2 Hottest windows
--------------------

The hottest standard-cell windows of r12 are listed below, in core
coordinates (lower left corner).

==========  =========  ======  =========  =======  =======  ===================================================
Window      From the   Power   Registers  Clock    Logic    Registers in the window
(um)        keep-out   (mW)    (mW)       (mW)     (mW)
            (um)
==========  =========  ======  =========  =======  =======  ===================================================
71, 145     52.0       0.857   0.402      0.430    0.026    ``u_hist.queue_increment`` 255, ``queue_bin`` 73
154, 48     56.2       0.805   0.321      0.325    0.160    ``u_core_regs.init_mean``, ``u_fit.mean_sq``
83, 117     24.0       0.799   0.362      0.396    0.042    ``u_hist.prev_count`` 192
1, 111      59.8       0.797   0.327      0.250    0.220    ``u_ingest.beat_data`` 151, ``pop1_count`` 73
244, 76     146.0      0.789   0.384      0.337    0.068    ``u_offset_table.queue_data`` 186
==========  =========  ======  =========  =======  =======  ===================================================

The histogram unit fills the two hottest windows of the channel between B1
and B2, with its queue (``queue_increment``, ``queue_bin``, ``queue_slot``)
at the north end and its count registers (``prev_count``, ``prev_step``)
above the keep-out. The hottest window that touches the keep-out (x 85,
y 93) reached 0.777 mW, with 219 ``prev_count`` and 51 ``prev_step``
registers. With macros the hottest window lies on offset bank T1, 128.9 um
from the keep-out (1.369 mW).

16.3 Hot register region
------------------------

``flow/scripts/hot_region.tcl`` is sourced twice. Before global placement it
puts the 768 ``u_hist.prev_count`` registers in a region that reaches from
the keep-out's south edge to 20 um above its north edge, centred on the
keep-out and within the rows of the B1 to B2 channel. Every window inside
the region touches the keep-out. After global placement it removes the
region and leaves the registers where gpl put them.

The region box takes in the keep-out, because gpl counts the keep-out
blockage against the free area of every region wherever it lies. Its width
is chosen so that the registers fill 48% of its free area (x 77.436 to
102.006 um, y 73.980 to 113.940 um). gpl spreads a region's cells evenly
over it at a lower fill. The region is removed before detailed placement,
because detailed placement keeps every cell outside a group out of a
region, inclusive or not, and the leaf buffers of the registers' clock tree
then stood on the region's edges.

No cell, activity or macro was added or moved, and the keep-out and outline
are unchanged.

16.4 Placement trials
---------------------

The region was set on placement trials from the r12 floorplan database. At
global and detailed placement a window is judged by the r12 power of its
cells, each register carrying its share of the r12 clock tree. After the
clock tree the power was analysed again at the r12 activity, with parasitics
estimated from placement. That analysis gave 0.861 mW at 52.0 um on the
r12 clock tree database, against 0.857 mW at 52.0 um from sign-off. The
table below gives, in mW, the hottest window within 5 um of the keep-out and
the hottest window beyond it at placement, and the hottest window with its
distance from the keep-out after the clock tree.

=====================================  ===========  ===========  ===============  ==========
Trial                                  Global       Detailed     Clock tree       Placed
                                       placement    placement                     setup
                                                                                  WNS (ps)
=====================================  ===========  ===========  ===============  ==========
r12, no region                         0.78 / 0.86  0.78 / 0.86  0.86 at 52.0 um  -3.1
Region above the keep-out only         1.40 / 0.86  1.31 / 0.86  not run          +3.7
Region over the channel width, 27%     0.58 / 0.84  not run      not run          not run
Region at 40%, kept                    0.94 / 0.85  0.89 / 0.86  0.89 at 48.0 um  +10.8
Region at 44%, removed after gpl       1.18 / 0.84  1.08 / 0.84  0.97 at 0 um     +10.0
Region at 48%, removed after gpl       1.30 / 0.87  1.30 / 0.85  1.21 at 0 um     +7.1
=====================================  ===========  ===========  ===============  ==========

The region above the keep-out alone met gpl's miscount of its free area, and
gpl packed the registers to a density of 0.84. With the region kept through
the clock tree stage, the leaf buffers stood outside it and the window
beside the keep-out fell to 0.59 mW. At 44% the window beside the keep-out
led the queue window at the north end of the channel (0.92 mW) by only 5%.

With the region at 48%, the hottest standard-cell window after the clock tree
is x 79.728 to 99.728 um, y 94.080 to 114.080 um (1.205 mW, 301 W/cm2,
``u_hist.prev_count`` 525 registers), directly above the keep-out. The next
is the queue window, 50.0 um away (0.858 mW). The setup slack at placement
was +7.1 ps against -3.1 ps without the region, with no negative total, and
+12.9 ps after the clock tree and its repair, against +10.5 ps.

The region costs wire. Global route estimates on the placed databases are
compared below. None had overflow.

=====================  ===============  =============  =========================
Placed database        Wirelength (um)  Track demand   Busiest 10 um tile within
                                                       40 um of the keep-out
=====================  ===============  =============  =========================
r12, no region         749,553          16.9%          53%
Region at 44%          759,501          17.2%          45%
Region at 48%          816,098          18.6%          69%
=====================  ===============  =============  =========================

16.5 Routed result
------------------

Run r16 is the first routed layout with the region. On its sign-off power
report the hottest standard-cell window is x 79.728 to 99.728 um, y 94.080
to 114.080 um (1.216 mW, 304.0 W/cm2, 525 ``u_hist.prev_count``
registers), directly above the keep-out, so the check passes. The next
windows are on the offset table's response queue (0.883 mW, 147.0 um away)
and the histogram update queue (0.863 mW, 50.0 um away). The hottest window
with macros lies on an offset bank, 126.2 um away (1.373 mW).

The region has a cost in timing and routing. The detailed route was 7.7%
longer than r12's (703,908 against 653,388 um). The enables and event paths
from the ingest in the south-west to the count registers are long, and one
of them sets the worst setup path of r16 (-0.7 ps at SS, from
``u_ingest.pop4_last`` to ``u_hist.evt_prev_count[15]``). The ECO stage's
routing session met shorts and spacing markers at the keep-out's north-west
corner, where the region is densest (r16 record in runs/).

Run r17 took r16's routed base database through the ECO stage of
section 15, which then had two passes. Its hottest standard-cell window is
the same (1.216 mW, 304.1 W/cm2, 0 um from the keep-out), setup at SS is
+20.9 ps with the M-step product of the fit as the worst path again, and
the routing, DRC and LVS checks of sign-off pass.
