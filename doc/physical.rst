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
Global placement       ``check_constraints.tcl``   SDC warnings and ``check_setup`` are errors
Pin placement          ``pins.tcl``                Port edges
Repair                 ``place_repair.tcl``        Setup repair before legalization
Detailed placement     ``place_report.tcl``        Paths, slack, cell mix, supply check again
Clock tree             ``cts_pre.tcl``             Scan stitching, macro clock pins held off
                       ``cts_post.tcl``            Macro clock buffers, branch balance, repair
Global route           ``grt_pre.tcl``             Project SDC again, ``scan_en`` buffer tree
Detailed route         (stock)                     M2 to M7, antenna repair
Fill and final         ``read_constraints.tcl``    Filler cells, extraction, reports, GDS
ECO                    ``eco.tcl``                 Repair of misses on the extracted routed database
=====================  ==========================  ==================================================

The make targets of ``flow/flow.mk`` are listed below. Every stage runs with
six threads, and ``FLOW_CPUS`` pins them to a CPU list.

==========================  ====================================================
Target                      Work
==========================  ====================================================
``flow-platform``           Run-time platform copy
``flow-synth``              Synthesis
``flow-floorplan``          Floorplan, macros, taps and power grid
``flow-global-place``       Through global placement, the CI stop
``flow-place``              Through detailed placement
``flow-cts``                Through the clock tree and its repair
``flow-grt``                Through global routing and its repair
``flow-route``              Through detailed routing and filler cells
``flow-finish``             Extraction, final reports and GDS
``flow-eco``                ECO round on the routed database, as variant eco
                            (its routing does not converge yet)
``flow-layout-picture``     Picture of the final GDS (``runs/layout.png``)
``flow-clean-STAGE``        Removes the results of synth, floorplan or place
``flow-congestion``         Global route of a copy, track use at the keep-out
``flow-picture``            Placement picture
``check-floorplan``         Floorplan check of section 10
``check-floorplan-bad``     The same check on a bad database, which must fail
``signoff-early``           ``signoff run --early`` on the placed database
==========================  ====================================================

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
frozen RTL gives 128,574 cells and 23,630 um2 with the macros. From now on
the outline is fixed, and an RTL change needs a reason from a report, a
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
in ps and fF. The flow times mode func. Both files are read by sign-off in
their own sessions.

==========  ======  ===========  ============  ==================  =========================
Mode        Clock   Period ps    Setup / hold  Relation            ``scan_en``
==========  ======  ===========  ============  ==================  =========================
func        clk     1000         30 / 8        Asynchronous        0
func        ring    10000        300 / 8
shift       clk     10000        30 / 8        One tester clock,   1
shift       ring    10000        300 / 8       in phase
==========  ======  ===========  ============  ==================  =========================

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
is gated by ``scan_en``, so both take no budget in func. The first sign-off
run (r10) failed the external delay of 0 that they had before, since the
limits give scan ports a budget in shift only. The flow itself releases
``scan_in`` with no external delay, so the hold paths into the chain heads
are repaired.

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
both   ``set_case_analysis`` on ``scan_en``            0 in func, 1 in shift.
func   ``set_case_analysis 0`` on ``scan_in``          SI is deselected, so the inputs carry no data.
=====  ==============================================  ================================================

The shift-mode hold exception finds its pins by query: every endpoint in the
fanout of a ring_clk register output whose library pin is D and whose
register is not clocked by ring_clk. It therefore follows the scan flops and
their names. The query starts from the ring registers, because the timer
passes no clock through a clock gate whose SE is held at 1.

The first whole sign-off run (r10) found the second direction missing: 177
endpoints at FF, all of them D pins of ring registers fed by
``u_core_regs`` (the status mirror, ``mirror_req``, ``cmd_ack`` and
``mirror_config_valid``), missed hold in shift by up to 17 ps. That exception
names the D pins of every ring_clk scan flop and cuts hold only from clk, so
the lockup latches and SI pins stay timed.

The flow writes each stage's SDC as a copy of the project file, because
OpenSTA's ``write_sdc`` drops the derates and the case analysis.

9 Synthesis and placement results
=================================

The stock ABC script maps for area. It gave ripple carries of about 30 MAJ
cells in the accumulators of the lanes and in the histogram queue, and the
placed setup slack was -337 ps. The ``ABC_AREA`` script maps for delay and
gave +23 ps, for 3% more synthesized area. The runs and their figures are in
``runs/``.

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

10 Scan chains
==============

Every flip-flop is swapped for its scan twin (SDFH) after the floorplan, with
SE on ``scan_en`` and SI looped to the flop's own QN. ``scan_stitch.tcl``
stitches the chains before the clock tree, from the placed positions. The
13,326 scan flops form eight chains of 1,665 or 1,666 flops. Each chain
covers one vertical strip of the core, up the strip's west half and down its
east half, so both of its ends lie near the scan pins on the south edge.
Within a strip, the flops of one clock branch (the ungated registers, the
ingest gate, the lane gate) stay together, because shift paths between
branches carry their difference in latency.

The 1,003 ring_clk flops stand at the head of the chain whose strip holds
their centre (chain 6), in the same order, and pass to the clk flops through
one lockup latch (``DLLx1``, instance ``scan_lockup_6``). The latch is
clocked by ring_clk and is open while ring_clk is low, so the first clk flop
takes the ring data half a shift cycle after it left. A chain never ends on
a synchronizer's first stage. The tie cells that held ``scan_out`` low in
the RTL are removed. Each chain starts in a ``BUFx2`` and ends in an
``AND2x2`` with ``scan_en``, both placed at the port, so the first flop is not
driven from the pin, the last flop does not drive the wire to the south edge
itself, and ``scan_out`` stays low in func.

``scan_en`` reaches all 13,329 scan flops and clock gates. It is held
constant by case analysis until the clock tree, so repair passes it by.
``grt_pre.tcl`` repairs the design on placement parasitics before global
routing with ``scan_en`` free, which gives it a buffer tree (about 1,000
buffers). Left to the repair on global routes, the net was rebuffered one
repeater at a time and the stage had not ended after 40 minutes (run r08).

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
shift paths take part in the hold repair.

12 Checks
=========

The flow stops at the stage where one of the conditions below fails.

==================================  =======================  =========================================
Condition                           Stage                    Check
==================================  =======================  =========================================
SDC name that matches nothing       Global placement         Any warning while the SDC is read
Unconstrained endpoint, missing     Global placement         ``check_setup -verbose`` not empty
port delay, unclocked register
Macro outside the core, off grid,   Macro placement          ``macros.tcl``
overlapping or in the keep-out
Supply pin on no net, open grid     Power grid, placement    ``check_supply.tcl``
Illegal cell placement              Detailed placement       ``check_placement``
==================================  =======================  =========================================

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
Hottest window                  ``hottest_window.py``       The 20 x 20 um window of highest power density, from
                                                            the sign-off power report, within 5 um of the
                                                            keep-out
Fit read latency                ``tests/unit/store``        ``FIT_READ_LATENCY 4``
Scan chains                     ``tests/scan``              Every chain shifts the pattern through (verification
                                                            plan, section 6)
Reset                           ``tests/reset``             No control output unknown after reset
==============================  ==========================  ====================================================

The block is one flat level, so flat timing across a hierarchy does not apply.
