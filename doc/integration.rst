=====================================
Hameln-RLT Integration Notes
=====================================

``hameln_rlt`` is a flat hard block of 269.136 x 168.210 um on ASAP7 with
eight SRAM macros, two clocks (``clk`` at 1.0 GHz and ``ring_clk`` at
100 MHz) and two modes (func and shift). Release 1.3.1 is the layout of
release 1.3, built by ``make signoff`` from a clean checkout (run r31),
with timing models that read each output at the load that a top gives it.
Its views are built by ``make handoff`` after ``make signoff`` and listed
in ``build/handoff/MANIFEST.json`` with the database, commit and run that
they come from and a checksum each. The views of an earlier release are
built at its tag (v1.0, v1.0.1, v1.1, v1.1.1, v1.2 or v1.3), and
``make handoff`` stops when ``HANDOFF_RELEASE`` is set.

Every figure names its run. Figures of runs r14 to r29 were measured on the
layouts that came before 1.3. Sections 9 to 13 give what each release
changed.

1 Views
=======

The views are listed below.

===========================  ==================================  =================================================
View                         File                                Content
===========================  ==================================  =================================================
Layout                       ``gds/hameln_rlt.gds``              The GDS that sign-off read
Abstract                     ``lef/hameln_rlt.lef``              Outline, pins, supply pins, obstructions
Timing models                ``lib/*.lib``                       Late and early, func and shift at SS and FF (section 7)
Netlist                      ``verilog/hameln_rlt.v``            For simulation and equivalence, no physical cells
Netlist for LVS              ``verilog/hameln_rlt.lvs.v``        With fill, tap and decap cells and supply pins
Parasitics                   ``spef/hameln_rlt.spef``            Sign-off's extraction, read at every corner
Constraints                  ``sdc/func.sdc``,                   As signed off (section 6)
                             ``sdc/shift.sdc``
Scan chains                  ``scan/hameln_rlt.scan.json``       Ports, length, order and lockup latch of each chain
===========================  ==================================  =================================================

``make handoff-check`` compares the abstract with the routed database, the
netlists' ports with the RTL's, and each timing model's port slacks with
flat timing of the block. The kit gives one set of RC values, so the block
has one extraction, and every library corner (SS, TT and FF) reads the same
SPEF file. Before it copies the file, ``make handoff`` compares sign-off's
three corner files and stops unless they are equal.

The same target reads the layout view against the DEF that the flow wrote
beside the final database and against the abstract. The view must hold one
top cell, ``hameln_rlt``, whose extent and DIEAREA box (layer 235/0) equal
the die of the DEF and the size of the abstract exactly. Each DEF component
must appear as one reference in the top cell, found by the instance name
that the GDS merge stores in property 1, with the master, orientation and
origin of the DEF. Any other reference must be a via of the DEF or the
technology LEF. Each pin must carry a label of its name on datatype 2 of
its layer inside its pin shape on datatype 251, and the checksum of the view
must equal the manifest's and its source's. The SRAM cells are empty in the
view, because the kit gives no layout for them, and the wiring is not
compared with the DEF.

2 Pins
======

Signal pins stand on three edges, on M4 at the west and east edges and on
M5 at the south edge, as listed below. Positions are pin centres along the
edge from the die origin in r31's abstract, listed by
``make handoff-pin-table`` (``flow/handoff/pin_table.py``).

============================================  =====  =====  ====  ==================
Ports                                         Edge   Layer  Pins  Position um
============================================  =====  =====  ====  ==================
``s_axis_tdata``                              West   M4     256   84.396 to 140.268
``s_axis_tuser``                              West   M4     32    108.396 to 167.340
``s_axis_tvalid``, ``tlast``, ``tready``      West   M4     3     109.548 to 113.292
``lookup_rsp_offsets``                        East   M4     64    71.148 to 94.860
``lookup_req_group``                          East   M4     10    96.012 to 97.068
``lookup_req_*``, ``lookup_rsp_*`` handshake  East   M4     4     95.244 to 96.588
``scan_in``                                   South  M5     8     0.780 to 1.452
``scan_en``                                   South  M5     1     2.508
``scan_out``                                  South  M5     8     2.604 to 265.068
``clk``                                       South  M5     1     129.612
``rst_n``                                     South  M5     1     139.500
``ring_clk``                                  South  M5     1     154.380
``ring_in_*``                                 South  M5     9     158.796 to 173.004
``ring_out_*``                                South  M5     9     170.220 to 185.676
``ring_rst_n``                                South  M5     1     157.548
``irq``                                       South  M5     1     166.956
============================================  =====  =====  ====  ==================

The pin placer orders the pins within each region, so the order of a bus
is taken from the abstract and not from its index. No pin stands on the
north edge. Each layout places the pins again within the same edges and
regions, so the positions of 1.0 (r18) and 1.3 differ: ``irq`` stood at
178.092 um and ``ring_rst_n`` at 180.108 um in r18.

3 Supply
========

The supply pins are the block's M9 straps, 1.6 um wide at a 21.6 um
pitch, VDD and VSS in turn, with horizontal M8 straps of the same size
below them. The chip top connects to the M9 straps. The M8 and M9 mesh
continues down through M7, M6 and M5 straps to the rails (physical
specification, section 6). The abstract obstructs M1 to M7 over the whole
die and M8 except its straps, which stand in the abstract as obstructions
of their own.

The static IR drop of r31 was 1.85% (12.98 mV) per rail on the workload's
power of 66.47 mW, with the straps fed at their top ends (r17 on 1.0's
layout: 1.82%, 66.3 mW). It rests on 1.5 mW counted for each of the eight
macros, whose views give no power. A drop in the chip top's grid comes on
top of it.

4 Clocks and resets
===================

Both clocks enter at the south edge. The insertion delay from each clock
pin to the mean of its registers at sign-off is listed below for the
layouts of 1.0 (r17), 1.1 (r24) and 1.3 (r31).

========  ==========  ============  ============  ============
Clock     Run         SS (ps)       TT (ps)       FF (ps)
========  ==========  ============  ============  ============
clk       r17 (1.0)   370.1         271.1         216.0
clk       r24 (1.1)   369.8         270.9         215.7
clk       r31 (1.3)   367.5         275.3         222.5
ring_clk  r17 (1.0)   377.7         278.6         220.2
ring_clk  r24 (1.1)   378.5         279.2         220.6
ring_clk  r31 (1.3)   381.1         282.0         223.5
========  ==========  ============  ============  ============

In shift both clocks come from one tester clock at 100 MHz and must arrive
in phase at the pins, because shift paths and the lockup latch cross
between them. In func they are asynchronous. ``rst_n`` must stay low for at
least 16 ``clk`` cycles and ``ring_rst_n`` for at least 8 ``ring_clk``
cycles (interface specification, section 10). Both may be asserted
asynchronously and are synchronized inside the block.

5 Keep-out and hottest logic
============================

The process and thermal monitor of the chip top goes into the 20 x 20 um
keep-out centred at (89.712, 84.105) um. The block holds no cell, macro,
signal wire or supply shape there on any layer, and the abstract obstructs
it on every layer from M1 to M9. The monitor must bring its own supply
and wires from above or through the keep-out's edge at the chip top.

The flow holds the 768 histogram count registers (``u_hist.prev_count``)
beside the keep-out through global placement. In r31 the hottest 20 x 20 um
window of power density on the workload was x 78.728 to 98.728 um,
y 96.080 to 116.080 um, 1.97 um north of the keep-out (1.589 mW,
397.3 W/cm2), for standard cells alone and with the macros. In runs r16 to
r18, the layouts of 1.0, it lay directly on the keep-out's north edge
(1.216 mW, 304 W/cm2), and the hottest window with macros lay on an offset
bank. In r14, without that placement, the standard-cell window lay 52.0 um
north of the keep-out.

6 Scan and constraints
======================

Eight chains run from ``scan_in[k]`` to ``scan_out[k]`` at 100 MHz in
shift mode, with ``scan_en`` high. The chains of release 1.3.1 (r31) are
listed below. ``scan/hameln_rlt.scan.json`` gives the order of every chain.
ASAP7's scan flops have only an inverted output, so a chain of odd length
inverts the pattern.

========  ======  ===============================================  ==============
Chains    Flops   Content                                          Pattern
========  ======  ===============================================  ==============
0 to 5    1,671   clk flops                                        Inverted
6         1,670   1,007 ring_clk flops, the lockup latch           Not inverted
                  ``scan_lockup_6``, then clk flops
7         1,670   clk flops                                        Not inverted
========  ======  ===============================================  ==============

The lockup latch (``DLLx1``) is clocked by ring_clk and passes the last
ring_clk flop's data to the first clk flop of chain 6. Test patterns of
earlier releases do not apply to 1.3, because the chains are stitched anew
on its placement.

In func ``scan_en`` must be held low. ``scan_in`` is then not read, and
each ``scan_out`` is gated to 0 by ``scan_en``.

In shift the constraints hold ``scan_en``'s value of 1 on the SE pins of
the scan flops and on the enable pins of the ``scan_out`` gates, and not on
the port. The SE pins of the clock gates stay free, so that the registers
behind them keep a clock edge in the timer and their shift paths are timed
(r31: 3,430 flops behind the lane gate of ``u_fit`` and 669 behind the gate
of ``u_ingest``). A top must therefore time ``scan_en`` in shift against
the budget below, and hold it high through the shift, as the constraints
assume.

The port budgets are those of the physical specification, section 8.2.
Every input and output is budgeted from the mean clock arrival at the
registers, driven by ``BUFx2_ASAP7_75t_L`` and loaded with 10 fF. In func
the ``s_axis_*`` ports have 400 ps and the ``lookup_*`` ports 500 ps of
each clk cycle outside the block. The ring ports have 4.5 ns of each
``ring_clk`` cycle in both modes. In shift the scan ports, ``scan_en``
among them, and the stream and lookup ports have 4.0 ns of the shift
cycle.

7 Timing models
===============

The models are written by OpenSTA from the netlist and sign-off's
extraction, one corner in each session, for func and shift at SS and FF.
Each view has two models, listed below, which differ only in their
clock-to-output delays. A top reads the late model for setup and the early
model for hold (in OpenSTA, ``read_liberty -max`` and ``read_liberty -min``).

=====================================  =========  =========================================
File                                   Analysis   Clock-to-output delay of each output
=====================================  =========  =========================================
``hameln_rlt_MODE_CORNER_late.lib``    Setup      Latest arrival at the port
``hameln_rlt_MODE_CORNER_early.lib``   Hold       Earliest arrival at the port
=====================================  =========  =========================================

Every arc carries the constraints' derates. OpenSTA's model writer leaves
the derates off the setup and hold constraints of the inputs and writes
only the latest clock-to-output delay of each output, so each arc is
measured again on the derated flat block in the same session and replaced
in the model. An input constraint is the worst over the registers that the
port reaches. A clock-to-output table is indexed by the total capacitance
of the output's net, and the output pin carries the capacitance of the
block's own net on the port (its wire and pins, up to 3.2 fF on the ring
outputs in r31), which a timer adds to the load outside. Each table is
therefore shifted to read the flat arrival at the port's 10 fF load plus
that pin capacitance, and keeps the writer's slope over load.
The reset ports are bounded by a maximum delay that ignores clock latency,
so their setup constraint is written without the capture clock's latency.
Under that bound it reads the same slack as flat timing, and under a
clocked budget it reads one that is pessimistic by the clock insertion
delay.

The models are valid for the port budgets and derates of section 6 and for
loads near 10 fF. Their SDC leaves out ``set_driving_cell``, because the
model writer would count the driver into every arc. The SRAM macros have a
typical view only, so every arc through a macro at SS and FF is an
estimate, marked as such in each model. No arc passes through a macro,
since every macro path starts and ends at registers. The fakeram abstracts
are the kit's own and not silicon views.

``make handoff-check`` reads each late and early pair in a wrapper with
the flat session's port budgets and compares every port's setup and hold
slack with flat timing of the block. A model may read a port at most 5 ps
better, the tables' interpolation, and at most 30 ps worse. It also reads
every clock-to-output table at the port's load plus the pin capacitance
against the flat arrival. The differences in r31 are listed below (model
less flat, ps, over every port).

=========  ==============  ==============  ============
View       Setup           Hold            Ports
=========  ==============  ==============  ============
func SS    -0.0 to 0.0     -0.0 to 0.0     744
func FF    -0.0 to 0.0     -0.0 to 0.0     744
shift SS   -0.0 to 0.0     -0.0 to 0.0     778
shift FF   -0.0 to 0.0     -0.0 to 0.0     778
=========  ==============  ==============  ============

The models of release 1.3 (tag v1.3) read each table at the load outside
alone, so a top read a port its pin capacitance further along the table:
on 1.3's layout ``irq`` and ``ring_out_data[1]``, ``[5]`` and ``[7]``
read 5.4 to 6.3 ps more hold at SS than flat timing, against the bound of
5 ps. Use the models of 1.3.1.

The model writer's own arcs, which the models of release 1.0 carried, read
up to 369.5 ps better for setup (``ring_rst_n``) and 77.8 ps better for
hold (``s_axis_tready``) at SS on r31, and ``make handoff-check-bad`` must
fail the check on them.

8 Histogram bank map and read path
==================================

The histogram store replaces the withdrawn 2048x39 macro with four
``fakeram_256x128`` banks. A count is addressed by its slot (0 to 31) and
bin (0 to 63) as listed below, and each 32-bit count is held as a Hsiao
(39,32) code word, two code words to a 128-bit row (bits 0 to 38 and 39
to 77).

=======  ==================  ==========================================
Field    Bits                Meaning
=======  ==================  ==========================================
Bank     bin[1:0]            One of the four banks, B0 to B3
Row      {slot, bin[5:3]}    256 rows of eight bins each
Word     bin[2]              Lower or upper code word of the row
=======  ==================  ==========================================

The fit reads a count in four cycles: the request register drives the
bank's address, the bank and word select captures the code word, the
SEC-DED correction fixes a single error and flags a double one, and the
count is copied for the four lanes. The worst slacks of each stage on
1.3's database (r30's, which r31 repeats byte for byte), timed one corner a
session with sign-off's extraction and
the func constraints (``make read-path-slack``, record
``runs/read_path_slack_13.rst``, which gives each path's start and end
points), are listed below in ps. The records ``runs/read_path_slack.rst``
and ``runs/read_path_slack_11.rst`` give those of 1.0 (r18) and 1.1 (r23).

================================  =========  =======  =========  =======
Stage                             SS setup   SS hold  FF setup   FF hold
================================  =========  =======  =========  =======
Macro pins, from every source     236.2      77.2     542.6      7.6
Request to macro pins             236.2      59.5     542.6      15.0
Macro, bank and word select       309.8      72.4     547.1      31.4
SEC-DED correction                246.7      60.7     589.1      26.4
Copy for the lanes                360.8      39.4     610.9      12.7
Lane count register               500.2      50.2     694.3      16.9
================================  =========  =======  =========  =======

The offset table holds 1,024 block groups of 64 bits on four
``fakeram_256x64`` banks, with the bank taken from the group's low two bits
and the row from the rest. A lookup is answered in four cycles through the
stages below.

================================  =========  =======  =========  =======
Stage                             SS setup   SS hold  FF setup   FF hold
================================  =========  =======  =========  =======
Macro pins, from every source     293.3      67.1     562.3      7.6
Request register                  257.8      46.6     352.5      17.9
Request to macro pins             499.0      78.0     691.5      8.6
Bank select and capture           470.8      70.4     608.7      30.6
Response register and queue       26.7       52.6     213.0      23.7
================================  =========  =======  =========  =======

The response stage, fed from the ``lookup_rsp_ready`` port, has the least
setup slack of the reads (+26.7 ps). The block's worst setup path at
sign-off runs from ``u_ingest.evt_step[1]`` to the histogram update queue
``u_hist.queue_increment[18][22]`` (+21.6 ps at SS). The hold slack of the macro pins at FF (7.6 ps, from the
writes of the core's initialisation and of the offset table) is the
closest to the block's worst hold of 5.2 ps.

9 Release 1.1
=============

Release 1.1 added the corrected-error interrupt, a cause of ``irq`` that is
pending while the ring's copy of ``ERR_CORRECTED`` differs from the value
last acknowledged. It has its own register, ``IRQ_CORRECTED`` at 0x07,
which 1.0 answers BAD_ADDRESS (interface specification, sections 8 and 9).
No 1.0 register changed, so a 1.0 driver sees the same block, and a driver
finds the cause by reading 0x07.

10 Release 1.1.1
================

Release 1.1.1 has the function of release 1.1. It replaced the views of
1.1 with a build that repeats on any host, and it changed nothing that a
driver or a top level sees.

11 Release 1.2
==============

Release 1.2 holds the status mirror's holding register, and the request
that loads it, while the ring node can take a copy. During a core reset
``irq`` then rises only for a cause of section 8 of the Hameln-RLT
Interface Specification, and every copy that the ring takes holds values
that the core's counters held (sections 8, 9.1 and 10.4 there). No register
changed, so a driver of 1.0, 1.1 or 1.1.1 sees the same block. The
``qualified`` crossing of the mirror in the sign-off configuration is held
from the request until its acknowledge, also across a core or ring reset,
because the register loads only while the request and its synchronized
acknowledge are low, ``core_ready`` is high and 33 ``clk`` cycles have passed
since the request fell.

12 Release 1.3
==============

Release 1.3 is a new layout built by the flow from the sources, which hold
the function of 1.1 and 1.2. Its histogram store clears a slot in one cycle
and writes no bank row for the clear, so an armed error injection waits for
the next row write of an update (interface specification, section 4.4). No
port or register changed. Placement, pin positions, clock trees, scan
chains, parasitics and timing models are all new, so no view of 1.2
applies to 1.3. The flow's final timing of r30, which times each corner
and mode as sign-off does (physical specification, section 15.1), read
setup +21.6 ps at SS and hold +5.2 ps at FF in func, and hold +8.5 ps at SS
and +5.2 ps at FF in shift.

13 Release 1.3.1
================

Release 1.3.1 has the function and the layout of 1.3. Its database was
built by ``make signoff`` from a clean checkout (r31) and gave the database of r30 byte for byte, with a GDS that differs
only in the dates of its header records. Its
timing models read each output's clock-to-output table at the port's load
plus the pin's capacitance (section 7). A top that read 1.3's models takes
1.3.1's in their place; every other view (GDS and SPEF but for their dates, LEF, netlists, SDC
and scan chains) equals 1.3's.
