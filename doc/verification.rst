===============================
Hameln-RLT Verification Plan
===============================

1 Approach
==========

The block is verified from its ports by one self-checking testbench,
``tb/hameln_rlt_tb.sv``, run under Verilator. The reference model in
``model/`` is written from the interface and fit specifications. Its
generator writes the stimulus and the expected table entries of each
scenario into ``tests/cases/``, and the testbench replays them and compares
every entry that it looks up with the model's. The testbench reaches nothing
inside the design.

2 Case files
============

Each scenario NAME has two files, read with ``$readmemh``. Both are written
by ``model/gen_cases.py`` and end with a word of all ones.

``NAME.ops.hex`` holds 64-bit operations, executed in order. Bits 63:60 give
the operation.

======  ===============  =================================================================
Code    Operation        Fields
======  ===============  =================================================================
0       sample           Bits 4:0 slot, 10:5 step, 14:11 channel, 22:15 beats less one,
                         46:23 count. The testbench sends a sample of that many beats
                         whose ones add up to the count.
8       barrier          Bits 15:0. Wait until ``FITS_DONE`` reaches this value, then
                         look up and compare every entry of the current barrier index,
                         and move to the next index.
9       ring write       Bits 39:32 address, 31:0 data. Wait for all sent samples to
                         close, then write the register and require status OK.
10      commit wait      Wait until ``STATUS.commit_pending`` is clear.
11      idle             Bits 15:0 cycles with no beat.
12      counter check    Bits 19:16 counter index, 15:0 expected value.
======  ===============  =================================================================

Samples on different channels may be interleaved at beat level, and those of
one channel are sent in file order. A scenario keeps every slot on one
channel between barriers, so any such interleaving gives the model's result.

``NAME.entries.hex`` holds 80-bit words: bits 63:0 the entry, 73:64 the
group, and 79:74 the barrier index at which it is checked.

3 Testbench
===========

3.1 Drivers
-----------

The testbench drives every input on the falling edge of its clock and reads
every output there, so the same code runs on the RTL and on a netlist
without delays. Each interface has one driver process, described below.

==========  ==================================================================
Interface   Driver
==========  ==================================================================
Stream      Sixteen channel queues. Each beat goes to a channel picked at
            random among those with data, so the channels interleave at beat
            level. The ones of a sample are spread over its beats at random
            positions. Slot and step are random on every beat but the last.
            A beat that is not accepted stays on the bus unchanged.
Lookup      Requests at a set rate, on random groups, on a list of groups of
            interest or on one group. A request that is not accepted is held.
            ``lookup_rsp_ready`` is high with a set probability.
Ring        A byte queue played one byte per ``ring_clk`` cycle. Register
            accesses are single frames with a random tag, and their replies
            are taken from ``ring_out_*`` ten cycles after each byte.
Clocks      ``clk`` at the period given by ``+period_ns``, ``ring_clk`` at
            10 ns with its edges 3.3 ns away from the core edges.
==========  ==================================================================

A run is chosen with ``+test=NAME`` and seeded with ``+seed=N``. The
testbench has its own random generator, so a run repeats exactly.

3.2 Checks
----------

The checks below run in every cycle of every run, besides the checks that
each test makes of entries, counters and registers.

=========================  =======================================================
Check                      Rule
=========================  =======================================================
Lookup entries             Every response is compared with a table shadow. A group
                           that a fit may write returns its old or its new entry,
                           and never the old one after the new one.
Lookup latency             Exactly 4 cycles from the request handshake to the first
                           cycle of ``lookup_rsp_valid``, for a request accepted
                           while the response side was ready since the oldest
                           outstanding request.
Lookup hold and order      A response not accepted stays unchanged. Responses come
                           in request order, and none comes without a request.
Outstanding lookups        ``lookup_req_ready`` is low while four requests are
                           outstanding.
Ring pass-through          Every byte leaves exactly 10 ``ring_clk`` cycles after
                           it was taken, with idle cycles kept. Every byte of a run
                           that is not an executable frame is unchanged. An
                           executed frame keeps its node, address and tag bytes,
                           its data bytes for a write and the low four bits of its
                           control byte, and has the acknowledge bit set.
Core reset                 ``s_axis_tready`` and ``lookup_req_ready`` are low from
                           the fifth cycle after the edge that first samples
                           ``rst_n`` low until 256 cycles after its release, and
                           both rise within 40 cycles after that.
                           ``lookup_rsp_valid`` is low from the seventh cycle.
Ring reset                 ``ring_out_valid`` is low from the fifth ``ring_clk``
                           cycle after the assertion until ten cycles after the
                           first byte that the node takes again, and ``irq`` is
                           low until the release.
Interrupt                  ``irq`` is low while ``IRQ_ENABLE`` and bit 1 of
                           ``IRQ_CORRECTED`` are clear.
=========================  =======================================================

The first four cycles after a reset is asserted are not judged, because
they depend on where the synchronizers sample the asynchronous edge. For the
same reason a frame that starts within 24 ring cycles before a ring reset is
judged only by the valid pattern of its bytes.

Directed fits use three histogram shapes of eight states. A fit of a shape
is first run on one slot, and its entry is checked to be valid, undamaged,
within its iteration limit and with offsets of at most 40 quarter bins. Every
later fit of the same shape under the same snapshot must write the same
entry. A histogram of fewer than 2,048 counts leaves a component empty in
the first iteration, so its entry is exactly 0x0800_0000_0000_0000 and
needs no model.

3.3 Case replay
---------------

Consecutive sample operations are queued on their channels and played
together. Every other operation first waits until every queued sample has
been accepted. A barrier polls ``FITS_DONE`` through the ring, requires the
exact value, and then looks up every entry of its index. The groups listed
for the next barrier may change while the operations up to it run, so a
group must be written at most once between two barriers. Each case starts
after both resets.

4 Runs
======

The runs are listed below with their plusargs. ``make bench`` builds the
testbench on ``rtl/`` and runs all twelve. The times were measured on the
RTL with Verilator 5.046, from one build, with six runs side by side on a
machine shared with other work. All twelve take about 21 s of CPU time
together.

==============================================================================  =========  ======  ========================================
Plusargs                                                                        Simulated  CPU     Content
==============================================================================  =========  ======  ========================================
``+test=workload``                                                              113 us     0.4 s   Workload case with 25% random lookups,
                                                                                                   the cases iteration_a and iteration_b
                                                                                                   timed, then order discards beside a
                                                                                                   fit (section 4.1)
``+test=replay +cases=interleave,refill,order,discard,multisweep,fail,config``  187 us     0.6 s   The model's other cases, with random
                                                                                                   stream gaps, lookups and response
                                                                                                   backpressure
``+test=core_reset +seed=1``, 2 and 3                                           51 us      0.2 s   Core reset alone mid-sweep and
                                                                                                   mid-traffic, in a stream pause mid-page,
                                                                                                   a long one with a commit pending, and
                                                                                                   both resets cutting a frame
``+test=ring_reset +seed=1`` and 2                                              0.92 ms    2.6 s   Ring reset during a fit, with a commit
                                                                                                   pending, cutting frames, and across a
                                                                                                   pending interrupt
``+test=reset_sweep +seed=1``                                                   3.86 ms    10.8 s  Each reset against every offset of a
                                                                                                   commit and a discard
``+test=errors``                                                                1.12 ms    3.1 s   Errors case, directed single and double
                                                                                                   errors on fit and update reads, and a
                                                                                                   single error at every row bit read by
                                                                                                   an update
``+test=lookup``                                                                25 us      0.1 s   Latency, backpressure, table writes
                                                                                                   against continuous and sparse lookups,
                                                                                                   starvation limit, step 0 during the
                                                                                                   valley search
``+test=rules``                                                                 198 us     0.6 s   Register map, frames of wrong length,
                                                                                                   commands, every slot filled, refilled,
                                                                                                   broken and discarded, sample rules,
                                                                                                   discards, clears back to back,
                                                                                                   interrupts, limits of zero
``+test=config``                                                                21 us      0.1 s   Configuration writes and commits against
                                                                                                   fits
==============================================================================  =========  ======  ========================================

4.1 Workload
------------

The workload case sends 16 channels of full sweeps of 4-beat samples back to
back, with fits running and lookups alongside. The cases iteration_a and
iteration_b follow, each after both resets, and time the fit iteration.

The run ends with order discards under the snapshot of iteration_b, with
25% random lookups, half of them on group 30. Samples are sent whole, one
after the other, and all but the sweep of step 2 are 4 beats long, so a
break in every sample clears a slot every 4 cycles. The steps are listed
below.

=====  ==========================================================================
Step   Samples
=====  ==========================================================================
1      Slots 30, 31 and 16 to 29 filled in step order, each to a last step of 56
       to 62, so that every slot holds counts in row 7. Each slot is then sent
       a step that it has already taken, 16 breaks back to back.
2      Slot 30 filled to step 45 and broken at step 47, slot 31 filled to step
       20, and slot 30 given the last sweep of iteration_b, whose fit runs 12
       iterations.
3      While the fit runs, 90 breaks on slots 0 to 29 (step 0, then a step out of
       order), a clear every 8 cycles, then 60 breaks of steps 0, 1 and 7, a
       clear every 12 cycles. The discard command of slot 31 is sent when the
       sweep of step 2 has closed.
4      Rounds of 31 breaks of steps 0, 1 and 7 on slots 0 to 29 and 31, until a
       lookup returns the entry of slot 30, and one round more, so that the
       clear after the fit meets them.
=====  ==========================================================================

No cycle of the steps may stall the stream. The stall cycles from the first
break of step 1 to the start of step 3 are reported apart from the others.
The fit of slot 30 must end after the last of the 60 breaks of step 3, a
break must follow it, and its entry must equal the model's, which holds only
if neither clear of slot 30 in steps 1 and 2 left a count behind. All eleven
counters are then compared with the model. Step 1 adds about 4,000 cycles
to the run, which takes 113,233 cycles in all.

The run was also made on copies of ``rtl/`` that hold the store of an
earlier commit, with the results below.

=====================  ===============================  ============  ============  ==================================
Store                  Clear                            Stalls,       Stalls,       Other failures
                                                        steps 1, 2    steps 3, 4
=====================  ===============================  ============  ============  ==================================
``rtl/``               One cycle at the head, no row    0             0             None, BENCH PASS
                       written
bf398a1                Rows 0 to the highest row        12            0             None
                       written, beside the updates
9b85350 (release 1.2)  All 8 rows of the slot, on an    20            939           Two samples met a slot still being
                       empty pipeline                                               cleared (``DISCARD_BUSY`` 2), so
                                                                                    counters 0 and 4 are one short
=====================  ===============================  ============  ============  ==================================

Its figures are printed as below.

==================================  ==========================================================
Figure                              Measurement
==================================  ==========================================================
``FIGURE stream_stall_cycles``      Cycles with ``s_axis_tready`` low while a beat waits to be
                                    sent, during the workload case and the order discards,
                                    which must be 0
``FIGURE iteration_cycles``         (t12 - t4) / 8, where t is the time from the accepted
                                    step-63 beat of the slot to the first lookup that returns
                                    the new entry, polled with back-to-back requests
``FIGURE lanes``                    ``CAPABILITY`` bits 3:0
``FIGURE lookup_latency_cycles``    The largest uncontended lookup latency
==================================  ==========================================================

The iteration period must not exceed 512 / LANES + 48 cycles. The polling
lookups meet the 4-per-5-cycle limit of outstanding requests, so t moves by
a cycle or two, and the figure can have a fraction.

4.2 Resets against the command handshake
----------------------------------------

A command frame is sent at a random point against the status mirror, and
one reset is asserted at a set offset after the falling ring edge that
drives its last byte. The core reset is swept from 0 to 150 ns in steps of
one core cycle. A ring reset acts at the next ring edge, so it is swept from
2 to 142 ns in steps of one ring cycle.
For a commit, slots 20 and 21 have groups of the old snapshot and other
groups in the registers, and both are fitted after the reset with a
histogram that fails in its first iteration. The groups that hold the entry
show which snapshot was used, which must be the old one or the new one
whole. A core reset clears the snapshot, so after it the next commit must
give the new groups. A discard is followed by the rest of the sweep, whose
counters show whether the slot was cleared. After each reset the next
commit must end with ``STATUS`` 0x13.

4.3 Every slot and every row bit
--------------------------------

The slot table and the update decoders hold one copy of their logic for
each slot and each word, so the tests below reach every copy. The refill
test runs first after the power-on reset in ``+test=rules``, before any slot
has been used, so it also sees the sweep counts that the reset leaves.

======================  ==================================================================
Test                    Content
======================  ==================================================================
Refill                  Under ``MIN_SWEEPS`` 2, two rounds of two zero sweeps of one-beat
                        samples on all 32 slots, slots s and s + 16 on channel s. No fit
                        may follow the first sweep of a round. Each round writes its own
                        32 groups (0x380 and 0x3A0 upward).
Order break             On every slot, steps 0 to 2, step 5 and then step 3 in each of
                        the next two beats. Both must be counted in ``DISCARD_BUSY``,
                        because the slot is still being cleared. The first is judged on
                        the entry forwarded from the break, and the second on the BUSY
                        state that the break wrote into the slot table (Hameln-RLT Unit
                        Interfaces, section 4).
Discard                 On every slot, a discard after 8 of 64 six-beat samples. At least
                        one sample must be busy, and all 64 are counted once.
Clears back to back     Order breaks on four channels in four cycles, so a clear waits
                        in the second command register of the store.
Row bits                Under ``MIN_SWEEPS`` 2, three slots of two sweeps with errors
                        injected into the row writes of the first sweep. Every bit 0
                        to 77 is flipped once where the next update reads it as its own
                        word and once where that update rewrites it as the other word.
                        Every fit must give the entry of a clean fit, and only the first
                        kind is counted in ``ERR_CORRECTED``.
Valley search           A step 0 placed 80 cycles before the table write of a fit, taken
                        from an identical fit, must be counted in ``DISCARD_BUSY``.
======================  ==================================================================

5 Design review coverage
========================

Each finding of the design review that the testbench owes is covered by
the test and run listed below.

=======  ===============================================================  ==============================
Finding  Test                                                             Run
=======  ===============================================================  ==============================
R1       Two slots interleaved on one channel, entries against the model  replay (interleave)
R2       Refill from step 26 after a fit                                  replay (refill)
R2       Step 0 accepted in the first cycle in which a lookup returns     lookup
         the new entry, then the rest of the sweep
R3       Abandoned sweep, discard, new sweep                              replay (discard), rules
R5       Single and double errors met by fit reads at 6 and 8 fixed       errors
         iterations, each counter rising by exactly one
R6       Core reset mid-sweep, then the rest of the sweep and a new one   core_reset
R6       Skipped, repeated and reversed steps, step 0 before step 63      replay (order), rules
R7       Configuration writes spanning the end of a fit                   config
R7       Ring reset alone during a fit                                    ring_reset
R8       Core reset in a stream pause three beats into a page             core_reset
R9       Double error in one word, updates to both words of its row,      errors
         fit with the damaged bit
R11      Requests held across each reset edge, accepted in the first      core_reset, ring_reset,
         cycle of ready high and the first ring cycle that is taken       reset_sweep
R12      Ring reset in mid-frame, then frames from the first ring cycle   ring_reset
R14      ``FIGURE iteration_cycles`` against 512 / LANES + 48             workload
=======  ===============================================================  ==============================

The cases of the second review are covered as below.

===========================================================  =======================
Case                                                         Run
===========================================================  =======================
A core reset alone loses the snapshot                        core_reset
A core reset mid-page discards the first sample per channel  core_reset
An empty component or no crossing gives valid clear          replay (fail), rules
Any out-of-order step clears the slot                        replay (order), rules
Discard against an update in flight                          rules
Ring reset during a pending commit                           ring_reset, reset_sweep
===========================================================  =======================

R4 is covered by the unit testbench of the histogram store. R10, R13 and R15
are covered by the flow.

6 Reset and scan simulations
============================

Two short simulations stand beside the testbench.

The four-state reset simulation (``tests/reset/``, ``make reset-sim``) runs
the RTL in Icarus Verilog with every flop unknown at the start. Both resets
are held for exactly their minimum lengths (16 ``clk`` and 8 ``ring_clk``
cycles), with every valid input low and every data input unknown. Three
orders are run (both together, core first, ring first), each at two phases
of ``ring_clk``. The control outputs listed below must be known in every
cycle after their own domain's reset ends, for 3,000 ``clk`` and 300
``ring_clk`` cycles.

=========================  ==========  ==============================
Output                     Domain      After reset
=========================  ==========  ==============================
``s_axis_tready``          clk         Low until initialization ends
``lookup_req_ready``       clk         Low until initialization ends
``lookup_rsp_valid``       clk         Low
``scan_out``               clk         Tied low in the RTL
``ring_out_valid``         ring_clk    Low while no frame passes
``irq``                    ring_clk    Low
=========================  ==========  ==============================

Data outputs are reported but not judged. ``make reset-sim-bad`` runs the
same simulation on a copy of ``rlt_offset_table.sv`` whose outstanding
request counter has no reset, and passes only when ``lookup_req_ready``
fails. Icarus takes the else branch of an unknown condition, so the RTL
simulation is optimistic where a control register's next state depends on
an unknown condition. The gate-level runs of sign-off start from random
states and cover that case.

The scan shift simulation (``tests/scan/``, ``make scan-sim``) runs the
routed netlist in Verilator, with cell models written from the kit's Liberty
at run time. ``scan_en`` is 1 and both clock ports are driven from one
100 MHz clock. A pseudo-random pattern is shifted into all eight chains for
twice the chain length and more. Each chain's length is measured as the delay
from ``scan_in`` to ``scan_out`` and must equal N/8 rounded down or up, where
N is the number of scan flops in the netlist, and the whole flushed sequence
must equal the input, inverted when the chain holds an odd number of flops.
The run is repeated with ``ring_clk`` 2 ns late and with ``clk`` 2 ns late,
so a missing lockup latch shows. ``make scan-sim-bad`` moves one SI pin of a
copy of the netlist past its neighbour and passes only when that chain fails.
The simulation has no delays, so hold on the shift paths is left to the
timing checks.

7 Not covered
=============

The twelve runs do not reach the saturation of the 16-bit counters, of a
32-bit bin or of a 24-bit sample count, which would take tens of thousands
of samples or a sample of 65,536 beats. The saturation run of section 8.1
brings ``ERR_CORRECTED`` and ``SAMPLES_ACCEPTED`` to 0xFFFF.
The other counters, a bin and a sample count are never driven to their
limits. The testbench runs at the default parameters
only, so LANES of 2 and 8 are not simulated. An error injected into the
write of a clear, a read of a write-only register, interrupt bit 3 across a
reset and scan shift are not tested by the testbench (section 6).

Every ring reset lasts the 8 ``ring_clk`` cycles of its minimum or longer,
so the node is never judged after a shorter one. The core copies are held to
their refresh of at most 16 ``ring_clk`` cycles, and the exact cycle in which
a copy follows the core is not checked.

Capture cycles in scan mode and the order of the flops within a chain are not
simulated.

7.1 Surviving mutants
---------------------

Sign-off's mutant check leaves the survivors below, which no test at the
ports can catch. Six come from the sign-off draw and three from two further
draws of the check. The other survivors of those draws are caught: bit 6 of
the constant in ``lo`` and bit 10 of ``mean_high`` in the valley solver by
the fit of two pairs of close states in the case fail, the divider's
mantissa bit 1, bit 3 of the M-step product ``p2_hh`` and bit 8 of lane 1's
responsibility product by the fit of three 256-beat sweeps in the case
multisweep, and the load enable of the second injection bit by the commit
between an injection and its row write in ``+test=errors``.

Each survivor was read against the RTL and the specifications, and a
scratch copy of the RTL with the mutant applied was run through all twelve
runs. Every output port was recorded in every cycle, and the traces were
compared run by run with those of the released RTL. The readings are
arguments backed by these simulations, not proofs of equivalence.

The survivors are listed below with the place of each, its change and its
reading.

======================  ==================================  ==========================================================
Place                   Change                              Reading
======================  ==================================  ==========================================================
``rlt_hist_store``,     Bit 6 of a bank address inverted    Only reorders the 256 writes of zero. Port traces equal in
line 194                during the initialization           every run.
``rlt_clock_gate``,     Test enable of the lane clock       The lane clock runs in every cycle. Every lane register
line 12                 gate inverted                       that holds state has its own enable. Port traces equal in
                                                            every run.
``rlt_hist``, line 168  Bit 4 of ``sweeps_after`` stuck at  A filling slot has completed fewer than ``MIN_SWEEPS``
                        0 in the due test                   sweeps, at most 14, so the count plus one never sets bit
                                                            4. Port traces equal in every run.
``rlt_ring``, line 363  ``rst_stage1`` stuck at 0 for the   The index returns to 0 within the 8-cycle minimum ring
                        patch index                         reset. Port traces equal in every run.
``rlt_core_regs``,      ``mirror_req`` inverted             The copies of core state are sampled later, within the
line 262                                                    refresh bound of 16 ``ring_clk`` cycles (Hameln-RLT
                                                            Interface Specification, section 9.1), which the
                                                            specification leaves open.
``rlt_ring``, line 141  ``rst_stage1`` stuck at 0 in the    Stale bytes reach ``ring_out_data`` only while
                        ring stages                         ``ring_out_valid`` is low, where the data are left open.
``rlt_clock_gate``,     Enable of the lane clock gate       As for the test enable above: the lanes also clock while
line 12                 stuck at 1                          the fit engine is idle, and the pipeline registers between
                                                            the enabled ones are read only under their valid flags.
                                                            Port traces equal in every run.
``rlt_valley``,         Reset value of ``valley_fail`` set  ``valley_fail`` is read only with ``valley_done``, and the
line 82                 to 1                                ``valley_go`` that starts every search clears it first.
                                                            Port traces equal in every run.
``rlt_sched``,          Exit condition of the write state   The scheduler leaves the write state in the cycle after it
line 163                inverted                            hands the entry over, not once the table has taken it. A
                                                            fit is then counted in ``FITS_DONE``, a waiting commit is
                                                            taken and the next due fit starts up to 16 cycles early,
                                                            while the write still waits for its cycle (section 5.3).
                                                            The commit thus comes before the table write that section
                                                            11 puts ahead of it. The specification fixes neither the
                                                            length of a fit nor the cycle in which the ring's copies
                                                            follow the core, and gives no latency from a sample's last
                                                            beat to the rules, which a test would need to place a
                                                            sample between the two snapshots. Port traces differ in
                                                            six runs by timing alone, first where fits back to back
                                                            write their entries earlier, and every check passes.
======================  ==================================  ==========================================================

Two survivors of a later draw are caught by checks added since. The first
is the condition of the slot table's reset in ``rlt_hist`` (line 198) stuck
at 0, so that a core reset leaves the state and sweep count of a slot as
they were. With the reset lost on all 32 slots, ``+test=core_reset``,
``+test=ring_reset`` and ``+test=reset_sweep`` already fail. With the reset
lost on one slot alone, those runs failed only for slots 2, 3 and 22, which
an earlier core reset meets filling or busy. ``+test=core_reset`` now ends with
a core reset while every slot is filling, each at a random step from 0 to
62, and one slot is due with a fit of 31 iterations in progress. Step 0 of
every slot must then be accepted, and all eleven counters are compared. The
section adds 6 to 7 us to each of its three runs.

The second is bit 13 of lane 0's delayed density in ``rlt_fit_lane``
(line 365) stuck at 0. It can change an entry only where component 0 or 4
has a density of 8192 or more (Hameln-RLT Fit Specification, section 9.1).
The states of every earlier case have about equal shares, and those
densities stayed at 6,907 or below. The case fail now ends with a mostly
erased page, 40% of its cells in state 0 with a standard deviation of one
bin, fitted in 8 iterations without a threshold. From the second iteration
on, component 0 reaches 11,429 to 11,839 at bins 3 and 4. The model gives
the entry 0x41FF_FEFF_FEFE_FEFE, and 0x41FF_FEFF_FEFE_FE00 with the bit
cleared, where valley 0 lies two quarter bins higher. The page adds about
4 us to the replay run.

Each mutant was applied to a copy of ``rtl/`` and simulated with the
testbench and cases from before and after these checks. The copy of the slot
table takes the slot whose reset is lost from a plusarg. The results are
listed below.

==================  ======================  ===========================  ===============================================
Copy                Testbench and cases     Runs                         Result
==================  ======================  ===========================  ===============================================
Reset lost on all   Before the checks       All twelve                   core_reset, ring_reset and reset_sweep fail,
slots                                                                    the other six pass
Reset lost on one   Before the checks       core_reset, ring_reset and   Fail for slots 2, 3 and 22 only. With slot 20,
slot, 0 to 31                               reset_sweep for each slot    all twelve runs pass.
Reset lost on one   With the checks         core_reset 1 to 3 for each   All 96 fail. A filling slot shows in
slot, 0 to 31                               slot                         ``DISCARD_ORDER`` and the due slot in
                                                                         ``DISCARD_BUSY``.
Density bit 13      Case fail before the    replay                       Pass
                    erased page
Density bit 13      With the checks         All twelve                   replay fails at the lookup of group 1, which
                                                                         returns 0x41FF_FEFF_FEFE_FE00. The other
                                                                         eleven pass.
``rtl/``            With the checks         All twelve, four at a time   Pass
==================  ======================  ===========================  ===============================================

8 Corrected-error interrupt
===========================

``IRQ_CORRECTED`` (Hameln-RLT Interface Specification, section 8) is checked
in the runs of section 4 listed below and in the saturation run of section
8.1. In every run the expected value of a counter saturates at 0xFFFF, and
a counter check compares all 32 bits of the register, so a counter that
wraps cannot pass on its low bits.

====================  ==========================================================
Run                   Checks
====================  ==========================================================
``+test=errors``      Each injected single error raises ``ERR_CORRECTED`` by one
                      and sets bit 0 within the 16-cycle refresh bound. ``irq``
                      stays low with bit 1 clear, rises with it set and falls
                      when it is cleared. Writing bit 2 clears bit 0 until the
                      next error. 4,096 errors in 64 sweeps are acknowledged
                      sweep by sweep. A 1.0 driver's interrupt service (all
                      ones to ``IRQ_ENABLE``, ``IRQ_ACK`` of bits 0 to 3 until
                      ``IRQ_STATUS`` reads 0) ends, ``irq`` stays low through a
                      further corrected error and ``ID`` reads 0x524C5401.
``+test=ring_reset``  After a ring reset alone with the counter non-zero and
                      acknowledged, bit 1 reads 0 and bit 0 is pending again.
``+test=core_reset``  A core reset clears the counter and bit 0, and keeps
                      bit 1.
``+test=rules``       0x07 reads 0 after reset, bits other than 1 read back 0,
                      and the register is independent of ``IRQ_ENABLE``. 0x08
                      is read as an unlisted address.
====================  ==========================================================

8.1 Saturation run
------------------

65,535 corrected errors take about 15.5 ms of simulated time, more than the
40 s that the runs of ``design.json`` may take together, so the errors run
stops at 4,096. Saturation has a run of its own, ``+test=saturation``,
which is not in that list. ``make bench-saturation`` builds the testbench
on ``rtl/`` in a folder of its own, runs it and passes only on the line
BENCH PASS. The run is stopped after 900 s, and a time-out fails it.

The errors are injected as in the deep count of the errors run, 64 single
errors in each sweep, all read by the fit. Every sweep is checked as there,
on the entry of its fit, on ``ERR_CORRECTED`` and, where the errors are not
yet acknowledged, on ``irq``. The steps and their checks are listed below.

=====  ======================================  ====================================================
Step   Stimulus                                Checks
=====  ======================================  ====================================================
1      1,023 sweeps, each acknowledged         Counter after every sweep, ``irq`` high before each
                                               acknowledgement and low after it, 0xFFC0 at the end
2      One error read by an update, then       Bit 0 set within the refresh bound, ``irq`` rising
       acknowledged at 0xFFC1                  within its bound
3      One sweep, 65,537 errors in all         Counter exactly 0xFFFF, bit 0 set, ``irq`` high
4      One more sweep                          Counter still 0xFFFF, bit 0 set, ``irq`` high
5      Acknowledgement at 0xFFFF, then a       Bit 0 clear and ``irq`` low in every ring cycle,
       sweep and an error read by an update    ``IRQ_STATUS`` and ``IRQ_ENABLE`` 0
6      Ring reset alone                        Bit 0 set again with bit 1 clear, ``irq`` high once
                                               bit 1 is set. After a new acknowledgement a further
                                               error leaves bit 0 clear and ``irq`` low
7      Core reset                              Every counter 0, with ``SAMPLES_ACCEPTED`` at
                                               0xFFFF before it, bit 0 clear and bit 1 kept. The
                                               first error sets bit 0 and raises ``irq``
=====  ======================================  ====================================================

The figures below were measured in this run with Verilator 5.046, on a
machine shared with other work. The run takes one core, and the build two
compiler jobs.

==================================  ==============
Figure                              Measured
==================================  ==============
Simulated time                      15.51 ms
Wall time of the run                52.4 s
Simulation speed                    296 us/s
Build of the bench                  706 s
==================================  ==============

``make bench-saturation-bad`` applies
``tests/cases/saturation_bad/counter_wrap.patch`` to a copy of ``rtl/``, in
which every core counter then wraps from 0xFFFF to 0, builds it and runs the
saturation run. It passes only when the run fails, and its first failure is
``counter 6 is 1 (status 0), expected 65535`` at step 3.

9 Status mirror across resets
=============================

The holding register of the status mirror, and the request that loads it,
are held while the ring node can take a copy. ``irq`` then rises only for a
cause of section 8 of the Hameln-RLT Interface Specification, a core reset
alone in any phase of a mirror transfer never raises it, and every copy
holds values that the core's counters held. ``design.json`` holds the
twelve runs that sign-off allows, so the mirror cases of this section sit
in ``+test=reset_sweep`` and in both ``+test=ring_reset`` runs, after their
other cases.

9.1 Armed causes
----------------

Each case first brings every interrupt cause to a non-zero acknowledged
value, so that a copy of cleared counters taken before the node has seen
the core reset shows as a pending cause. The steps are listed below. They
run after a commit, on slot 23 and channel 2.

=====  =============================================  ======================================
Step   Stimulus                                       Result
=====  =============================================  ======================================
1      Single error injected into the row write of    ``ERR_CORRECTED`` 1, read by the
       step 0, bit 48 (bin 4's word)                  update of step 4
2      Double error injected into the row write of    ``ERR_UNCORRECTABLE`` 1, read by the
       step 8, bits 41 and 59 (bin 12's word)         update of step 12
3      Zero samples of steps 0 to 63, then one of     ``DISCARD_BUSY`` 1, and ``FITS_FAILED``
       step 5 on the same channel                     1 from the fit, whose first iteration
                                                      finds an empty component
4      Discard of slot 23 while its fit runs          Refused, ``IRQ_STATUS`` bit 3 set and
                                                      ``last_result`` 2
5      Ten zero samples of slot 22 on channel 4       Slot 22 left filling
6      ``IRQ_ENABLE`` 0xF, ``IRQ_ACK`` 0xF,           ``IRQ_STATUS`` 0, ``IRQ_CORRECTED``
       ``IRQ_CORRECTED`` 0x6                          0x2, ``irq`` low
=====  =============================================  ======================================

The acknowledgement is written after ``FITS_DONE`` has shown the fit, so it
takes the copy that holds every count. The first case of each sweep also
reads all eleven counters against their expected values before it.

9.2 Resets across a mirror transfer
-----------------------------------

A discard of slot 22 is sent at a random point, and the core reset is
asserted at an offset after the falling ring edge that drives the frame's
last byte, as in section 4.2. The testbench cannot see the mirror's request,
so the offsets cover a span rather than observed phases. The core copies
are refreshed at least every 16 ring cycles (Hameln-RLT Interface
Specification, section 9.1), so no transfer lasts longer than 160 ns, and
160 offsets in steps of one ``clk`` cycle pass every phase of one transfer.
The sweeps below are run, each case with the arming of section 9.1.

=====================  ==================  =====  ================================================
Sweep                  Run                 Cases  Resets
=====================  ==================  =====  ================================================
Offset                 reset_sweep         160    Core reset of 16 cycles (the minimum) at 0 to
                                                  159 ns
Length                 reset_sweep         160    Core reset of 17 to 176 cycles at a random
                                                  offset of 0 to 159 ns
Second reset           reset_sweep         160    Core reset of 16 cycles at a random offset,
                                                  then a second one of 16 cycles asserted 240
                                                  to 399 cycles after the first one's release
Offset with ring       ring_reset 1        160    As the offset sweep, with a ring reset of 8
                                                  ring cycles
Length with ring       ring_reset 2        160    As the length sweep, with a ring reset of 8
                                                  ring cycles
=====================  ==================  =====  ================================================

The length sweep moves the release of the reset, and with it the end of the
initialization 256 cycles later, through 160 ns in steps of one cycle, so
that the first transfer after the initialization and the rise of
``core_ready`` at the node meet in every phase. The second reset is
asserted at every cycle from 16 cycles before the end of the first
initialization to 143 after it, across the first transfer that follows it.
The ring reset is asserted at a random point from 80 ns before the core
reset to the core reset's release, so the two always overlap. The odd seed
of ``+test=ring_reset`` runs the offset sweep and the even seed the length
sweep, which keeps each run short.

9.3 Checks
----------

From the end of the resets the testbench reads the node back to back until
the core is up, the discard is no longer pending, and five more reads have
been made. The reads cycle through ``STATUS``, ``IRQ_STATUS``, counters 5,
7, 9 and 6, ``IRQ_CORRECTED`` and one further counter, which moves on by one
in each case so that every counter is read. The node has seen the core
reset by the fourth ring cycle after ``rst_n`` falls (three ``clk`` cycles
in the core's reset pipeline and two ring stages), so a read issued from
then on, or after a read that found the core down, must see the cleared
core. The rules are listed below.

=================  ==========================================================================
Observation        Rule
=================  ==========================================================================
``irq``            Low in every ring cycle from the acknowledgement to the end of the case
``STATUS``         ``config_valid`` clear once the node has seen the core reset.
                   ``commit_pending`` never set. ``command_pending`` only for a discard that
                   the node accepted and no ring reset cancelled, with ``last_result`` 2 (the
                   refused discard before it) while pending and 1 once it is not. A discard
                   answered CORE_DOWN leaves 2, and after a ring reset ``last_result`` is 0
``COUNTER[i]``     CORE_DOWN or 0 once the node has seen the core reset, and before that 0 or
                   the armed value
``IRQ_STATUS``     0 in every read
``IRQ_CORRECTED``  Bit 0 clear in every read, bit 1 as last written
=================  ==========================================================================

A ring reset clears the enables and the acknowledged values. After it
``IRQ_ENABLE`` must read 0 and ``STATUS`` bits 5:1 must be clear, and
every cause is enabled again (``IRQ_ENABLE`` 0xF, ``IRQ_CORRECTED`` 0x2)
before the reads, by which time the node has seen the core reset. A copy
that is not zero then shows on ``irq``.

9.4 Mirror hold assertion
-------------------------

``rlt_ring`` holds an assertion outside synthesis. At every ``ring_clk``
edge at which the node is out of its own reset (``rst_stage1`` low),
``mirror_req_sync`` is high and ``mirror_ack`` is low, ``mirror_counters``,
``mirror_config_valid`` and ``mirror_result`` must equal their values at
the edge before. These are the edges at which the node takes a copy of the
counters, ``config_valid`` or a command's result. The edges with
``core_ready_sync`` low are included, because the result is taken there
too. On a change the simulation stops with an ``%Error`` line that holds
MIRROR HOLD and a non-zero exit, and the run fails. The flops are random
before the first ring reset, so the check starts at the first edge that
sees it. ``+verilator+error+limit+N`` makes it non-fatal.

9.5 Checks against the RTL of release 1.1
-----------------------------------------

``make mirror-check`` runs the directed check of the mirror
(``tests/mirror/``) on ``rlt_core_reset``, ``rlt_core_regs`` and
``rlt_ring`` of ``rtl/``. Its seven runs move the ``ring_clk`` phase
against ``clk``, two of them with a synchronizer whose first stage can take
one more cycle to resolve, and each run must end in MIRROR PASS.
``make mirror-check-bad`` runs the same check on a copy of ``rtl/`` with
``eco/1.2/rtl.patch`` reversed and the assertion of section 9.4 removed,
which leaves the units of release 1.1. It passes only when all seven runs
end in MIRROR FAIL with an error count.

The testbench itself is checked against the RTL of release 1.1 by three
targets that run at the commit of tag v1.2 (a69d0ca).
``make eco12-bench-bad`` builds the RTL of release 1.1 with the assertion
of section 9.4 and the testbench of release 1.2. It runs the reset sweep
and both ring reset runs twice, first as listed and then with the assertion
made non-fatal. It passes only when each run first stops on MIRROR HOLD,
and, with the assertion non-fatal, fails first on one of the checks of
section 9.3. The first failures measured are listed below.

=============================  ===================================  ===================================================
Run                            Assertion (first error)              Testbench, assertion non-fatal (first BENCH FAIL)
=============================  ===================================  ===================================================
``+test=reset_sweep +seed=1``  22.4 us, in the command handshake    1,385.7 us, ``irq`` high after a core reset of 16
                               sweep of section 4.2                 cycles at 0 ns, the first case
``+test=ring_reset +seed=1``   79.9 us                              79.9 us, ``irq`` high, core reset of 16 cycles at
                                                                    1 ns and ring reset at 0 ns, the second case
``+test=ring_reset +seed=2``   111.2 us                             111.2 us, ``irq`` high, core reset of 24 cycles at
                                                                    97 ns and ring reset at 120 ns, the eighth case
=============================  ===================================  ===================================================

Each assertion message gives the inputs before and after the change. In
every run above the counters went to zero and ``config_valid`` from 1 to 0,
which is the load of the cleared core while the node could still copy it.

The RTL of release 1.1 raises ``irq`` before any read can see a wrong copy,
so the two other targets show the reads on their own. Each builds the same
sources with a case patch from ``tests/cases/eco12_mirror_bad/`` and runs
the reset sweep with ``+irq_unchecked``, which leaves ``irq`` unjudged
across the resets, and with the assertion non-fatal. The cases are listed
below.

=========================  =======================  ======================================  ==================================
Target                     Case patch               Fault                                   Must fail on
=========================  =======================  ======================================  ==================================
``eco12-bench-hold-bad``   ``hold_until_ready``     Mirror data held until ``core_ready``,  A read of ``STATUS``, a counter
                                                    request as in release 1.1 (finding Q1   copy or ``IRQ_STATUS``, before
                                                    of the design review)                   any other check
``eco12-bench-reset-bad``  ``reset_lost``           ``config_valid``, and                   ``config_valid`` in ``STATUS`` and
                                                    ``ERR_UNCORRECTABLE`` at 1, kept        the copy of counter 7
                                                    through a core reset
=========================  =======================  ======================================  ==================================

Both targets passed. The hold case failed first at 1,585.4 us, in the case
at 40 ns of the offset sweep, with ``STATUS`` 0x20: the discard pending
across the reset was reported with REFUSED, the result of the discard before
it, as finding Q1 predicts. The same case then read ``IRQ_STATUS`` 0x8, the
refused cause raised by that stale result. The reset case failed in its
first case on ``IRQ_STATUS`` 0x2, ``STATUS`` 0x23 (``config_valid`` set
after the reset) and counter 7 reading 1.

9.6 Design review coverage
--------------------------

The findings of the Hameln-RLT Design Review, section 5, that the testbench
owes are covered as below.

=======  ================================================================  =============================
Finding  Test                                                              Run or target
=======  ================================================================  =============================
Q1       Core resets whose release, and so the end of the initialization,  reset_sweep, ring_reset 1 and
         moves through 160 ns, and a second reset around the end of the    2, eco12-bench-hold-bad at
         first initialization, with ``irq``, ``STATUS``, the copies and    tag v1.2
         the discard's result checked
Q2       Ring resets overlapping a core reset with the assertion in place  ring_reset 1 and 2
Q5       No new run and no bench probe. Both the assertion and the         eco12-bench-bad at tag v1.2
         testbench fail on the RTL of release 1.1
=======  ================================================================  =============================

9.7 Figures
-----------

The mirror cases lengthen three runs as below. The figures were measured
with Verilator 5.046, each run alone on one core of a machine shared with
other work, on the sources of releases 1.1 and 1.2, of which only 1.2 has
the mirror cases.

==============================  ==================  ==================  ======================
Run                             Release 1.1         Release 1.2         Mirror cases
==============================  ==================  ==================  ======================
``+test=reset_sweep +seed=1``   1.38 ms, 4.2 s      3.85 ms, 11.2 s     480 resets, 4,660 reads
``+test=ring_reset +seed=1``    0.07 ms, 0.3 s      0.91 ms, 3.2 s      160 resets, 960 reads
``+test=ring_reset +seed=2``    0.07 ms, 0.4 s      0.92 ms, 2.7 s      160 resets, 960 reads
All twelve runs                 10.8 s              23.9 s
==============================  ==================  ==================  ======================

The twelve runs stay within the 40 s that sign-off allows them together. A
build of the bench takes about 11 minutes with two compiler jobs, and each
target of section 9.5 that runs the testbench builds a copy of its own.

9.8 Limits
----------

The mirror cases have the limits below.

- The testbench sees the mirror only through the ports. A transfer is
  covered by a span of offsets, not by phases observed, and a copy that the
  node takes and replaces before the next read is seen only through
  ``irq``. Reads are about 20 ring cycles apart.
- In the ring reset runs the causes are enabled again only after the node
  has seen the core reset. A copy taken between the end of the ring reset
  and that point is seen by the assertion alone.
- A copy of zero counters taken before the node has seen the core reset is
  accepted at the ports, since the counters held zero. It is an error only
  where an acknowledged value is not zero, through ``IRQ_STATUS`` and
  ``irq``.
- The assertion compares the inputs at consecutive ring edges. A change
  that is undone within one ring cycle, or one in the same instant as a ring
  edge, is not caught. In the testbench the ring edges lie 3.3 ns off the
  core edges.
- The clocks keep the ratio and phase of section 3.1 in every case, so the
  phases of a transfer against ``clk`` are those of that ratio alone.
- Only a discard is pending across the resets. A commit pending across a
  core reset is the case of section 4.2, without armed causes. An injection
  is not sent across a reset.
- The ring reset is placed at one random point per case, so not every ring
  phase meets every core phase. The second reset runs without a ring reset.
- After the first case the armed counters hold small values (1 for each
  cause counter, 74 for ``SAMPLES_ACCEPTED``), so a copy taken from the
  wrong counter of an equal value is not seen. The counters are read one at
  a time, so a copy whose counters come from different transfers is seen
  only through ``IRQ_STATUS`` and ``irq``.
- The bad inputs of section 9.5 make the rules on ``irq``, ``IRQ_STATUS``,
  ``config_valid``, the counter copies and ``last_result`` after the
  discard fail. The rule on ``IRQ_CORRECTED``, the rules that no commit or
  other command is pending and that ``last_result`` stays 2 while the
  discard is pending, and the ``STATUS`` read after a ring reset have not
  been seen to fail on a bad input by a target.
- The assertion runs on the RTL alone, since synthesis leaves it out.
  Sign-off's gate simulation ran the twelve runs, the mirror cases among
  them, on the resynthesized and the ECO netlists of release 1.2 without
  it, and passed (run r29).

10 Unit tests
=============

``make unit`` runs the unit testbenches below under Verilator, each from its
own ``run.sh``, which fails when its run does not end in a pass line.

=======================  =============================  ===================================================
Test                     Units                          Content
=======================  =============================  ===================================================
``tests/unit/store``     ``rlt_hist_store``             Cycle-exact model of the command buffer, the update
                                                        stages, the clear and the reports, with fit reads
                                                        checked against a copy of the banks. Prints
                                                        ``FIT_READ_LATENCY``
``tests/unit/hist``      ``rlt_ingest``, ``rlt_hist``,  Random and lockstep streams on 16 channels with step
                         ``rlt_hist_store``             errors, discards, two sweeps per fit and core
                                                        resets, against a model of the sample rules
``tests/unit/fit``       ``rlt_div``, ``rlt_valley``,   Vectors of the fit reference model, at LANES of 4,
                         ``rlt_fit``, ``rlt_fit_lane``  2 and 8
``tests/unit/control``   ``rlt_offset_table``,          Lookups against table writes, fit scheduling
                         ``rlt_sched``, ``rlt_ring``,   against stand-ins, ring frames, registers and
                         ``rlt_core_regs``              resets
=======================  =============================  ===================================================

The store test follows every command through the command buffer and the
read, raw, fix and write stages of an update, and judges every cycle:
``cmd_ready``, each bank access and row write with its data, and the cycle
of ``done_valid``, ``damage_valid`` and both error pulses, with the slot of
the first two. A clear must be taken in the first cycle at the head without
the done pulse of an update, be answered in the next cycle and write no row.
The bit of each slot is set when its update of bin 63 is issued and cleared
by its clear, and while it is clear, an update of an even bin must read its
row as zero. An update still in the read or raw stage when the clear of its
slot is taken must count a double error that it reads, without
``damage_valid``. An armed injection must land on the next update row
write, also when a clear comes first.

Directed cases reach each of these rules, and the test fails if one is not
reached. Slot 10 is swept twice and then refilled to rows 1, 0 and 7 after
clears, and its counts are compared bin by bin with the increments since
the last clear. Clears run beside the updates of other slots and behind
updates of their own slot. A clear meets the done pulse of an update. A
double error is read by an update cleared in its read stage, as it leaves
the raw stage and while held there by a fit read. Injections are armed
before, in and after the cycle of a clear.

The test passed under seeds 1 to 3. It fails on the stores of bf398a1 and
of release 1.2 (9b85350) from the fill on, since both read every row from
its bank, and on the row writes and done reports of every clear. It was
also run on copies of the store with one fault each, and every fault failed
as below.

============================================  ==========================================================
Fault                                         Failing checks, phase of the first failure
============================================  ==========================================================
Slot bit not cleared by a clear               Update write, histogram, fit read and memory, from the
                                              first update after a clear
Slot bit never set                            Update write, fit read and memory from the fill,
                                              histogram in the refill
Zero read removed                             Update write, fit read and memory from the fill,
                                              histogram in the refill
Damage of cleared updates not suppressed      Damage report alone, 27 times, in the cases of double
                                              errors read by cleared updates
Clear taken beside an update's done pulse     Done report alone, 64 times, where a clear meets an
                                              update's done pulse
Injection never taken                         Update write, error counts, damage report and fit read,
                                              from the injection phase
============================================  ==========================================================
