==========================
Hameln-RLT Unit Interfaces
==========================

1 Hierarchy
===========

The top module ``hameln_rlt`` holds the units below and no logic of its own
beyond wiring. Each module stands in a file of its name under ``rtl/``.

======================  =====================================================
Module                  Function
======================  =====================================================
``rlt_core_reset``      Core reset synchronizer, reset pipeline, store
                        initialization counter
``rlt_ingest``          West-edge beat registers, popcount, 16 channel
                        accumulators, sample events
``rlt_hist``            Event queue, slot table, sample rules, update and
                        clear sequencing, damage flags
``rlt_hist_store``      Four histogram banks, arbitration, SEC-DED, four-cycle
                        fit read
``rlt_secded_enc``      Hsiao (39,32) encoder
``rlt_secded_dec``      Hsiao (39,32) decoder and corrector
``rlt_fit``             E-step sequencing, density sum, M-step, convergence
``rlt_fit_lane``        Log-density, exponent, responsibility and sums of
                        8/LANES components (LANES copies)
``rlt_div``             Pipelined reciprocal, six cycles
``rlt_valley``          Valley search and offsets
``rlt_sched``           Round-robin fit scheduling, clear and table write
``rlt_offset_table``    Four offset banks, lookup pipeline, write slot
``rlt_ring``            Ring node, registers, interrupt (ring_clk)
``rlt_core_regs``       Snapshot, counters and core side of the crossings
``rlt_sram_256x128``    Wrapper of ``fakeram_256x128``
``rlt_sram_256x64``     Wrapper of ``fakeram_256x64``
``rlt_clock_gate``      Wrapper of ``ICGx1_ASAP7_75t_L``
``rlt_sync``            Two-stage synchronizer
======================  =====================================================

Every signal below is in the ``clk`` domain unless it is marked otherwise. A
pulse is high for one cycle. ``rst`` is the synchronous core reset, active
high, from the last stage of the reset pipeline.

2 Wrappers
==========

===================  ==================================================================
Module               Ports
===================  ==================================================================
rlt_sram_256x128     clk, ce, we, addr[7:0], wdata[127:0], rdata[127:0]. Read data is
                     valid in the cycle after a read with ce high.
rlt_sram_256x64      clk, ce, we, addr[7:0], wdata[63:0], rdata[63:0]
rlt_clock_gate       clk, enable, test_enable, gclk. enable is sampled while clk is low.
rlt_sync             clk, d, q. Two flip-flops, no reset.
===================  ==================================================================

3 Reset and initialization
==========================

``rlt_core_reset`` has the ports clk, rst_n, rst_ready, rst, init, init_row[7:0],
core_ready. rst_ready is stage 1 and rst is stage 3 of the pipeline behind
the synchronizer. init is high for the 256 cycles after rst falls, with
init_row counting 0 to 255. core_ready is high from the cycle after init
ends until the next reset.

4 Ingest to histogram
=====================

==========================  =====  ===================================================
Signal                      Dir    Meaning
==========================  =====  ===================================================
evt_valid                   out    Pulse, one closed sample
evt_slot[4:0]               out    Slot of the sample
evt_next_slot[4:0]          out    Not registered. The value that evt_slot takes at the
                                   next edge.
evt_step[5:0]               out    Step of the sample
evt_count[23:0]             out    Count of the sample
evt_room                    in     Registered. High while the queue can take every event
                                   that the ingest pipeline may still emit.
cnt_discard_reset           out    Pulse, first sample of a channel after reset dropped
==========================  =====  ===================================================

``s_axis_tready`` is a register of the ingest: rst_ready low, core_ready and
evt_room high.

The histogram unit reads the slot table entry of evt_next_slot (state,
previous step, previous count and sweep count) in the cycle before the event
and registers it beside evt_slot. Every table write at that edge is applied
to the registered entry as well: a core reset, a clear written by the store,
a discard and the outcome of the event of that cycle. The event is therefore
judged on the entry that the table holds in its own cycle, and the 32-way
read stays off the paths into the update queue.

5 Histogram, scheduler and commands
===================================

==========================  ===========  ==========================================
Signal                      From, to     Meaning
==========================  ===========  ==========================================
config_valid                regs, hist   A snapshot is held
min_sweeps[3:0]             regs, hist   Snapshot value
slot_due[31:0]              hist, sched  Slot is due and its last update is written
slot_damaged[31:0]          hist, sched  Damage flag of each slot
fit_start                   sched, hist  Pulse, slot fit_slot leaves due for fitting
fit_slot[4:0]               sched        Slot of the fit, to hist and fit
clear_start                 sched, hist  Pulse, queue the clear of fit_slot
clear_done                  hist, sched  Pulse, that clear is taken and the slot is idle
discard_valid               regs, hist   Pulse, discard command for discard_slot
discard_slot[4:0]           regs, hist   Slot to discard
discard_done                hist, regs   Pulse, the command is executed, one cycle after
                                         discard_valid
discard_refused             hist, regs   With discard_done, the slot was busy
inject_valid                regs, hist   Pulse, arm the error injection
inject_bit_a[6:0]           regs, hist   First bit to flip
inject_bit_b[6:0]           regs, hist   Second bit to flip
inject_two                  regs, hist   Flip bit B too
==========================  ===========  ==========================================

Counter pulses from the histogram unit: cnt_accepted, cnt_discard_config,
cnt_discard_idle, cnt_discard_order, cnt_discard_busy and
cnt_slot_discarded. The store gives cnt_err_corrected_upd and
cnt_err_uncorrectable_upd, and takes the inject signals directly.

The histogram unit hands updates and clears to the store in order, over the
command interface below. The store answers an update with a done pulse when
its row is written, and a clear when it is taken.

==========================  ===========  ==========================================
Signal                      From, to     Meaning
==========================  ===========  ==========================================
cmd_valid, cmd_ready        hist, store  Handshake of one command
cmd_clear                   hist, store  Clear the slot, else update one bin
cmd_slot[4:0]               hist, store  Slot
cmd_bin[5:0]                hist, store  Bin of an update
cmd_increment[23:0]         hist, store  Increment of an update
cmd_last                    hist, store  The update closes the slot's last sweep
done_valid                  store, hist  Pulse, a command has taken effect
done_clear                  store, hist  With done_valid, it was a clear
done_slot[4:0]              store, hist  With done_valid
damage_valid                store, hist  Pulse, an update met a double error
damage_slot[4:0]            store, hist  Slot whose damage flag is set
==========================  ===========  ==========================================

An update whose row is still being written waits until that write is done,
so two updates of one row take effect in order. A clear writes no row. It
takes one cycle at the head of the store, in any cycle without the done
pulse of an update, and is answered in the next cycle. The store keeps one
bit for each slot that is set when the slot's update of bin 63 is issued and
cleared by the slot's clear. While it is clear, an update of an even bin
(bin[2] = 0) is the first write of its row since the clear, because a
FILLING slot takes its steps in order from step 0, and the update reads the
row as zero. A due slot has taken step 63, so a fit reads only rows written
since the clear. An update of the slot that is still in the pipeline when
the clear is taken counts a double error that it reads, but gives no
damage_valid.

6 Fit read port
===============

The fit read port of ``rlt_hist_store`` takes a request in every cycle and
never stalls it. A request in cycle n, registered in the fit engine, is
answered in cycle n + 4.

==========================  =====  ===================================================
Signal                      Dir    Meaning
==========================  =====  ===================================================
fit_rd_valid                in     Request, from the fit engine's request register
fit_rd_slot[4:0]            in     Slot
fit_rd_bin[5:0]             in     Bin
fit_rd_data_valid           out    Answer, four cycles after the request
fit_rd_count[32*LANES-1:0]  out    The corrected count, one registered copy per lane
fit_rd_single               out    The word had a single error, corrected
fit_rd_double               out    The word had a double error, stored bits returned
==========================  =====  ===================================================

7 Fit engine, valley solver and scheduler
=========================================

==========================  =============  ==========================================
Signal                      From, to       Meaning
==========================  =============  ==========================================
fit_go                      sched, fit     Pulse, start a fit of fit_slot
init_mean[8*16-1:0]         regs, fit      Snapshot, component k in bits 16k+15:16k
init_variance[21:0]         regs, fit      Snapshot
max_iter[4:0]               regs, fit      Snapshot
conv_threshold[15:0]        regs, fit      Snapshot
fit_done                    fit, sched     Pulse, the fit has stopped
fit_failed                  fit, sched     With fit_done, a component was empty
fit_converged               fit, sched     With fit_done
fit_iterations[4:0]         fit, sched     With fit_done
fit_damaged                 fit, sched     With fit_done, a fit read met a double error
par_mean[8*16-1:0]          fit, valley    Held from fit_done to the next fit_go
par_a[8*34-1:0]             fit, valley    Held likewise, signed
par_b[8*34-1:0]             fit, valley    Held likewise, signed
par_q[8*18-1:0]             fit, valley    Held likewise
valley_go                   sched          Pulse, start the solver
nominal[7*8-1:0]            regs, valley   Snapshot
valley_done                 valley         Pulse
valley_fail                 valley         With valley_done, a pair had no crossing
valley_offsets[55:0]        valley         With valley_done, held to the next valley_go
cnt_err_corrected_fit       fit            Pulse, first iteration only
cnt_err_uncorrectable_fit   fit            Pulse, first iteration only
cnt_fit_done                sched          Pulse, entry handed to the table
cnt_fit_failed              sched          Pulse, that entry has valid clear
==========================  =============  ==========================================

The lanes of the fit engine run on a gated clock whose enable is the fit
engine's busy flag or ``rst``.

8 Scheduler, table and snapshot
===============================

==========================  ===========  ==========================================
Signal                      From, to     Meaning
==========================  ===========  ==========================================
slot_group[32*10-1:0]       regs, sched  Snapshot
commit_waiting              regs, sched  A commit is waiting for the engine to idle
sched_idle                  sched, regs  No fit, solver, clear or table write is in
                                         progress, and none starts in this cycle
snapshot_take               regs         Pulse, snapshot taken in this cycle
tbl_wr_valid                sched, tbl   Pulse, write tbl_wr_entry at tbl_wr_group
tbl_wr_group[9:0]           sched, tbl
tbl_wr_entry[63:0]          sched, tbl
tbl_wr_pending              tbl, sched   A write is waiting for its slot
==========================  ===========  ==========================================

The scheduler starts no fit while commit_waiting is high, so the snapshot is
taken between fits.

9 SEC-DED code
==============

A stored word holds the count in bits 31:0 and the check bits in bits 38:32.
Data bit i has as its column the i-th smallest 7-bit value with exactly three
bits set (0x07, 0x0B, 0x0D, 0x0E, 0x13 and so on, 32 of the 35). Check bit j
is the exclusive OR of the data bits whose column has bit j set. The
syndrome is the stored check bits XOR the check bits of the stored data.

==================================  ==========================================
Syndrome                            Outcome
==================================  ==========================================
Zero                                No error
Equal to the column of data bit i   Single error, data bit i is inverted
One bit set                         Single error in a check bit, data kept
Any other                           Double error, stored data returned
==================================  ==========================================

An all-zero word is a valid code word, so the initialization writes zeros
and the first update of a row after a clear reads zeros.

10 Status mirror
================

The status mirror carries the eleven core counters, ``config_valid`` and the
last command result from ``rlt_core_regs`` to ``rlt_ring`` as data qualified
by a four-phase handshake. Its signals are listed below.

==========================  ===========  ==========================================
Signal                      From, to     Meaning
==========================  ===========  ==========================================
mirror_req                  regs, ring   The holding register waits for the ring's
                                         copy
mirror_ack                  ring, regs   ring_clk. Raised at the edge where the ring
                                         takes its copy, dropped once the ring sees
                                         mirror_req low
mirror_counters[175:0]      regs, ring   Holding register, counter i in bits
                                         16i+15:16i
mirror_config_valid         regs, ring   Holding register
mirror_result[1:0]          regs, ring   Holding register, result of the last command
==========================  ===========  ==========================================

The ring synchronizes mirror_req in two stages and takes its copy at the
``ring_clk`` edge where the synchronized request is high and mirror_ack is
low, provided that it is out of its own reset and sees ``core_ready`` high.
Its copies read 0 while it sees ``core_ready`` low. The core synchronizes
mirror_ack in two stages as mirror_ack_sync.

10.1 Core side
--------------

Changed in release 1.2. The request and the holding register have one
enable, so mirror_req rises in the cycle in which the holding register
loads::

    mirror_load = !mirror_req && !mirror_ack_sync && mirror_wait_done && core_ready

mirror_req falls when mirror_ack_sync is high, and in ``rst``. The holding
register has no reset and changes only with mirror_load. The new state is
given below.

====================  =====  =====================================================
Register              Bits   Function
====================  =====  =====================================================
mirror_wait           5      Set to 31 while ``rst`` or mirror_req is high, then
                             counts down to 0 and stays there
mirror_wait_done      1      Cleared with mirror_wait, set in the cycle after
                             mirror_wait reads 0
====================  =====  =====================================================

In normal operation the handshake alone keeps the holding register still
while the ring can copy it, because mirror_ack falls only after the ring has
seen mirror_req low. A reset ends the handshake without that step. A core
reset drops mirror_req in ``rst`` whether or not the ring has acknowledged,
and a ring reset clears mirror_ack, which the core takes for the end of the
transfer. In both cases the ring's synchronizer can still show the request
high. Without the hold, the holding register would then change while the
ring could sample it, and the ring could copy cleared counters while its
acknowledged values were not yet cleared, which raised ``irq`` with no cause.

The wait is derived as follows. mirror_req falls at a ``clk`` edge t. The
ring's first stage samples it within one ``ring_clk`` cycle, and a sample
that goes metastable can resolve to the old level, so the synchronized
request falls at most three ``ring_clk`` cycles after t, 30 ns. The edge at
which it falls is the last one at which the ring can take a copy, so at
least 30 ``clk`` cycles are needed. mirror_wait is loaded with 31 at t and
reads 0 at t + 31, mirror_wait_done rises at t + 32, and the holding
register loads at t + 33 at the earliest. The 3 ns left exceed the 1.0 ns
bound on the paths of the crossing.

A core reset is held by ``core_ready``, which is low for the whole reset and
the 256-cycle initialization, far longer than the wait. The request stays
low with the holding register, so the first transfer after a core reset
carries counts from after the reset, ``config_valid`` 0 and the result that
the core last gave, which the reset does not clear. A ring reset leaves
``core_ready`` high, and there the wait alone keeps the holding register
still until the ring's synchronized request has fallen. The ring takes no
copy in its own reset, but with the wait the holding register never changes
while the synchronized request is high, which is the reason written for the
crossing in the sign-off configuration.

The end of the wait is registered, so mirror_load is one four-input gate of
flip-flop outputs ahead of the buffer tree to the 179 holding flip-flops,
as the two-input enable was before. In normal operation the wait ends at
most about ten cycles after mirror_ack_sync falls, and a transfer still
takes about six ``ring_clk`` cycles, well within the refresh bound of 16
cycles (Hameln-RLT Interface Specification, section 9.1).

10.2 Cost
---------

The change adds 6 flip-flops on ``clk`` and about 15 gates (the decrement,
the zero test, the load of 31 and the enable). A generic mapping of
``rlt_core_regs`` onto ASAP7 LVT cells gives the figures below.

====================  ==========  ==========  ==========
Mapping               1.1         1.2         Change
====================  ==========  ==========  ==========
Cells                 3,699       3,720       +21
Flip-flops            940         946         +6
Area (um2)            525.7       528.9       +3.2
====================  ==========  ==========  ==========

The registers that the change touches are mirror_req, the 179 holding
flip-flops (176 counter bits, ``config_valid`` and two result bits),
mirror_wait and mirror_wait_done, 186 in all, every one on ``clk``. Every
register name of release 1.1 is kept.
