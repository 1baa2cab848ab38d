==================================
Hameln-RLT Design Specification
==================================

1 Design
========

Hameln-RLT is the read-level tracking engine of the SSD controller. It is one
flat block, ``hameln_rlt``, on ASAP7 at 1.0 GHz, with about 50,000 placed
cells and eight SRAM macros. The channel sequencer of all sixteen flash
channels streams sample reads at stepped reference voltages into the block.
The block counts the ones of each sample, builds a 64-bin threshold-voltage
histogram for each of 32 block slots, fits an eight-component Gaussian
mixture to a slot by fixed-point expectation-maximization, finds the seven
valleys between adjacent states and stores them as 8-bit read offsets for the
slot's block group. The sequencer reads the offsets back on the lookup port.

The behaviour at the ports is given in the interface specification, the fit
arithmetic in the fit specification, and the signals between the units in
the unit interfaces. This document gives the structure, the memories, the
clocking and the floorplan, with the main sizes derived.

2 Units and data flow
=====================

The units are listed below in stream order, with the planned cell counts.

==================  ================================================================  ========
Module              Function                                                          Cells
==================  ================================================================  ========
rlt_ingest          West-edge beat registers, 256-bit popcount, sixteen channel       5,000
                    accumulators, one event per sample
rlt_hist            Event queue, slot table, sample rules, bin increments             4,500
rlt_hist_store      Four histogram banks, arbitration, SEC-DED, four-cycle fit read   2,000
rlt_fit             E-step sequencing, density sum, M-step, convergence               8,000
rlt_fit_lane        Log-density, exponent, responsibility, sums (LANES copies)        6,500
rlt_valley          Valley search and read offsets                                    2,500
rlt_offset_table    Four offset banks, lookup pipeline, write slot                    1,500
rlt_sched           Fit scheduling, clear and table write                             1,500
rlt_ring            Ring node, registers, interrupt, crossings                        2,500
==================  ================================================================  ========

At four lanes the estimate is about 54,000 cells before the clock tree and
repair. The number of lanes is the parameter that moves the size most. It is
set at 4 and can be 2 or 8, and the instance reports it in its
``CAPABILITY`` register.

3 Memories
==========

The 2048x39 single-port macro of the earlier plan is withdrawn from the
memory release. The flow builds a run-time copy of the ASAP7 platform without
its LEF, Liberty, GDS and Verilog views, and every step reads that copy. The
stores use the listed shapes below.

==============  ===================  =====  =================================================
Store           Macro                Count  Organization
==============  ===================  =====  =================================================
Histogram       fakeram_256x128      4      bank = bin[1:0], row = {slot, bin[5:3]},
                16.72 x 84.0 um             word = bin[2] in bits 38:0 or 77:39
Offset table    fakeram_256x64       4      bank = group[1:0], row = group[9:2]
                16.72 x 42.0 um
==============  ===================  =====  =================================================

The histogram holds 32 slots x 64 bins of 39-bit words (32 count bits and a
Hsiao SEC-DED code), which is 79,872 bits in 2,048 words. Four 256-row banks
with two words a row hold exactly that, with 50 bits of each row unused. The
macros have no write mask, so every write carries a whole row, and updates
are ordered per row.

3.1 Histogram fit read
----------------------

The fit read takes four cycles from the fit engine's request register to the
corrected count at the lanes. The budget of each stage at the slow corner is
given below (1,000 ps period, 30 ps setup uncertainty).

=====  =================================================  ===============================
Stage  Path                                               Estimate
=====  =================================================  ===============================
1      Request register to bank address and macro pins    about 150 ps of logic
2      Macro clock to output, bank and word select,       218 ps macro, 240 ps with the
       capture register                                   10% derate, plus a 4:1 select
3      Hsiao decode and correction                        seven-input XOR trees, about
                                                          300 ps
4      Copy to one register per lane                      wire across the lane band
=====  =================================================  ===============================

With bank = bin[1:0], a fit touches each bank once every 32/LANES cycles, and
the updates use the remaining cycles of the bank. The updates are ordered per
row and never meet a fit read on one row, because a slot being fitted takes
no samples.

A clear writes no row. A FILLING slot takes its steps in order from step 0,
so until it has taken step 63 after a clear, an update of an even bin
(bin[2] = 0) is the first write of its row, and it reads the row as zero. A
due slot has taken step 63, so a fit reads only rows written since the
clear.

3.2 Offset lookup
-----------------

A lookup takes four cycles: the request register, the macro read, the
capture after the bank select, and the response register at the east edge.
Lookups have priority over table writes, and a write waits at most 16
cycles.

4 Cycle budgets
===============

One fit iteration takes at most 512/LANES + 48 cycles, 176 at four lanes. The
E-step presents each of the 64 bins to every lane for 8/LANES cycles. The
remaining 48 cycles hold the E-step drain and the M-step. The cycle table of
the fit engine is part of the fit specification.

The stream is accepted at one beat per cycle sustained when every sample read
is at least four beats long. A sample then closes at most every four cycles
and gives at most one update, which takes one cycle of the store's command
head and one read and one write cycle of one of the four banks. A clear takes
one cycle of the command head and no bank cycle. Every clear follows a
discarded sample, a discard command or a fit, so at most one clear comes every
four cycles, and the head is busy at most two cycles in four. The fit read
takes at most one bank a cycle (all of them in turn at eight lanes), and an
update waits at most for the fit read and for the earlier update on its bank.
The store therefore empties the event queue faster than the samples fill it,
and the queue covers the bursts when several channels close together.

5 Clocks, resets and modes
==========================

The block has two clocks and two modes. Their values are given below.

============  ========  ====================  ===================  =====================
Clock         Port      func                  shift                Setup / hold margin
============  ========  ====================  ===================  =====================
clk           clk       1.0 ns                10 ns                30 ps / 8 ps
ring_clk      ring_clk  10 ns, asynchronous   10 ns, in phase      300 ps / 8 ps
                        to clk                with clk
============  ========  ====================  ===================  =====================

In shift mode the tester drives both clock ports from one 100 MHz scan
clock, so the shift constraints time the two domains together. In func mode
every path between the domains is bounded by a maximum delay of 1.0 ns with
the hold check removed, and no clock group is declared. ``scan_en`` is held
at 0 in func and at 1 in shift.

Every crossing between the domains is a four-phase handshake through a
two-stage synchronizer, with the data held stable while the request is
high: the command and configuration from the ring to the core, and the
status mirror from the core to the ring. ``core_ready`` crosses as a level.

The resets are described in the interface specification. Every flip-flop has
a synchronous reset or none, because no ASAP7 scan flip-flop has an
asynchronous one. The synchronized reset is ORed into the enable of every
clock gate, so gated branches run for the whole reset.

6 Floorplan
===========

6.1 Outline
-----------

The outline is a rectangle of 1.6:1, width to height, at 54% starting
utilization, counting the synthesized cells and the macros over the core.
The macros take 4 x 16.72 x 84.0 + 4 x 16.72 x 42.0 = 8,427 um2. With the
planned 7,000 um2 of cells, the core area is (7,000 + 8,427) / 0.54 =
28,569 um2, about 214 x 134 um. The outline is fixed at RTL freeze from the
measured synthesized area.

6.2 Keep-out
------------

A 20 x 20 um keep-out for the chip's process and thermal monitor is centred
one third of the die width from the west edge, at mid-height. It holds no
cells, macros, M1 to M7 routing or power grid. Rows and straps are cut
around it. The monitor must sit by the hottest logic, so the keep-out lies
between the ingest popcount and the component lanes.

6.3 Macros
----------

A histogram bank is 84 um tall, more than the 57 um of core above the
keep-out, so no bank can stand above or below it. The banks stand along the
north edge (y from about 50 to 134 um) in two back-to-back pairs, each at
least 10 um clear of the keep-out. On the 214 x 134 um estimate, B0 and B1
span x 17.9 to 51.3 um and B2 and B3 span x 91.3 to 124.8 um. B1 is mirrored
so that its pins face east and B2 keeps its pins facing west, both into the
40 um channel that contains the keep-out. The bank select and SEC-DED stages
sit in the upper part of that channel. B0 faces west towards the histogram
unit and B3 faces east towards the fit engine. Signals that cross a macro
use M5 to M7, which the macros leave free.

The offset banks sit in the east fifth of the core, two north and two south
of the lookup pins, facing the lookup registers at the middle of the east
edge.

6.4 Logic placement and pins
----------------------------

The stream enters on the west edge and the lookup port leaves on the east
edge. The ring, scan and interrupt pins and the clocks are on the south
edge. The ingest's input registers lie along the west edge, and its popcount
and accumulators fill the south-west band and the strip west of the
keep-out. The lanes fill the band south of the banks and the strip east of
the keep-out, so the count broadcast stays short. The valley solver and the
scheduler lie east of the lanes, and the ring node near its pins.

7 Power, clock and test
=======================

Signals use M1 to M7, and M8 and M9 carry only power. The grid has M1 and M2
rails, M5 and M6 straps that also reach the macros' M4 supply pins, and an
M8 and M9 mesh whose M9 straps are the block's supply pins. Static IR drop
must stay within 2.5% on each rail, counting 1.5 mW for each macro. In a
hierarchy the drop limit is shared between the levels, because their drops
add. This block is flat, so the whole 2.5% is its own.

The core clock enters at the south edge. One tree serves it, with a clock
gate for each lane and one for the ingest. The SRAM clock pins hang on the
register tree. The ring clock has its own small tree, whose insertion delay
is matched to the core tree's, because the two are timed together in shift
mode.

All flip-flops become scan flip-flops in eight chains balanced within one
flop, stitched by placement. A chain that passes between the clock domains
goes through a lockup latch, and no chain ends on a synchronizer's first
stage. The scan ports stand in the RTL, with ``scan_out`` tied low until
stitching.

The flow uses LVT cells first and SLVT where timing needs them, with SLVT at
most 28% of instances.
