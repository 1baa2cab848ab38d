=========================
Hameln-RLT Design Review
=========================

1 Result
========

The plan was reviewed against the statement of work by engineers who had no
part in it. They worked concrete cases through it and reported only faults
that they could show. Every fix below is in the specification, and no
requirement was eased. Each finding is owed the testbench run (``test=NAME``)
or flow run named in its last column.

2 First review
==============

The findings of the first review are listed below.

=====  ====================================================  ========  ==================================================================  =====================================
No.    Failing case                                          Severity  Fix                                                                 Test or run
=====  ====================================================  ========  ==================================================================  =====================================
R1     The previous count was kept per channel. Two slots    high      Previous step and count per slot, and a bin only for step 0 or      case interleave in test=replay
       interleaved on one channel took each other's counts             the previous step plus one
       as their step-1 bin.
R2     A slot reopened mid-sweep after a fit and was fitted  high      A slot leaves IDLE only at step 0, and the entry is written         case refill in test=replay, and a
       on 38 bins. The entry was written before the clear,             after the clear                                                     step-0 sample right after the new
       so a step-0 sample could be lost.                                                                                                   entry in test=rules
R3     An abandoned sweep could not be emptied, so old       medium    Discard command through the clear path, refused while the slot      case discard in test=replay, refusal
       counts reached the next fit.                                    is busy                                                             in test=rules
R4     The four-cycle fit read was not visible at the        medium    Assertion in rlt_hist_store and a unit testbench of the store       tests/unit/store, own target check
       ports.                                                          that prints the latency                                             ``fit_read_latency``
R5     One flipped bit in a 20-iteration fit counted 20      medium    Fit-read errors counted in the first iteration only                 test=errors
       times.
R6     After a core reset at step 40 the first bin took the  high      A core reset returns every slot to IDLE with no previous count,     test=core_reset, case order in
       whole cumulative count. Skipped and reversed steps              and an out-of-order step is discarded                               test=replay
       were merged or clamped.
R7     A configuration written across the end of a fit was   high      Snapshot only after a commit, between fits, with configuration      test=config, test=ring_reset
       half used, and a ring reset during a fit loaded                 writes answered BUSY while it is pending, and a ring reset
       defaults into the next snapshot.                                cancelling the commit
R8     With synchronous resets a clock gate closed in a      high      The synchronized reset is ORed into every clock gate enable         test=core_reset (reset in a stream
       pause stayed closed through the reset.                                                                                              pause mid-page), gate simulation
R9     A double error in an update was rewritten with a      high      Per-slot damage flag and the entry's damaged bit; the other         test=errors
       good code, and the fit wrote a valid entry.                     word is written back as stored after a double error
R10    In shift mode about 600 ring-to-core endpoints        medium    Ring tree insertion matched to the core tree, and hold on the       shift-mode hold at SS and FF in the
       missed hold by about 180 ps.                                    functional D pins of ring-to-core capture registers cut in          sign-off run
                                                                       shift, because scan_en at 1 selects SI
R11    A registered ready was still high at the edge where   medium    Each ready is dropped from the first stage of the reset             test=core_reset, test=reset_sweep
       the logic behind it entered reset.                              pipeline
R12    Holding ring_out_valid low in a ring reset cut a      medium    A frame is exactly eight valid bytes between idle cycles, and       test=ring_reset
       frame with no marker, so framing was lost.                      any other run is executed by no node
R13    A histogram bank is taller than the core above the    high      Banks at least 10 um clear of the keep-out, select and SEC-DED      floorplan check, congestion map of
       keep-out, so banks facing its channel ran past it.              in the upper part of the channel                                    the placement run
R14    With a seven-cycle reciprocal an iteration took 179   medium    Count reads issued ahead and a divider of six cycles or less        FIGURE iteration_cycles in
       cycles against 176.                                                                                                                 test=workload
R15    The cell ceiling of 100,000 lets a netlist of         medium    None: the planned size is an estimate and the ceiling is twice      cell counts at synthesis and
       150,000 cells pass the size check.                              it, because synthesis settings alone move the count by half         placement in runs/
=====  ====================================================  ========  ==================================================================  =====================================

3 Second review
===============

A second reading of the plan gave the cases below. Each held for the plan and
is fixed in the specification.

=====  ====================================================  ========  ==================================================================  =====================================
No.    Failing case                                          Severity  Fix                                                                 Test or run
=====  ====================================================  ========  ==================================================================  =====================================
S1     A core reset alone lost the snapshot, and the engine  high      Samples are discarded and counted until a new commit, and           test=core_reset
       fitted with reset values into the wrong group.                  STATUS.config_valid shows the snapshot
S2     A core reset mid-page turned the rest of a step-0     high      The first sample of each channel after a core reset is              test=core_reset
       page into a valid, short sample.                                discarded and counted
S3     A fit with an empty component or no crossing was      high      Empty components (S0 below 256) and pairs with no crossing fail     case fail in test=replay
       written as valid offsets.                                       the fit, whose entry has its valid bit clear
S4     A skipped or reversed step left partial counts that   high      Any out-of-order sample clears the slot and returns it to IDLE      case order in test=replay,
       were fitted.                                                                                                                        test=rules
S5     A discard could be overwritten by an update already   medium    The slot stops taking samples, and the clear is queued behind       case discard in test=replay,
       in flight.                                                      its accepted updates                                                tests/unit/hist
S6     A ring reset during a pending commit could load       medium    The commit request drops first and the configuration registers      test=reset_sweep
       default or mixed values into the snapshot.                      reset two cycles later
=====  ====================================================  ========  ==================================================================  =====================================

4 Review of release 1.1
=======================

The plan of release 1.1, the corrected-error interrupt as a functional ECO
on the 1.0 layout, was reviewed before the change was made. Its findings
are listed below.

=====  ====================================================  ========  ==================================================================  =====================================
No.    Failing case                                          Severity  Fix                                                                 Test or run
=====  ====================================================  ========  ==================================================================  =====================================
P1     With the new cause as bit 4 of IRQ_STATUS, which the  medium    The cause gets its own register, IRQ_CORRECTED at 0x07, which       A 1.0 driver's interrupt service
       enables do not mask, a 1.0 driver that acknowledges             1.0 answers BAD_ADDRESS, and no 1.0 register changes                with corrected errors present, in
       bits 0 to 3 and reads until the status is 0 loops                                                                                   test=errors
       forever. All ones written to IRQ_ENABLE give an
       interrupt that it never acknowledges, and a new ID
       breaks a driver that matches it.
P2     ERR_CORRECTED saturates, so once 0xFFFF has been      medium    The interface specification states the limit (section 8)            The run +test=saturation
       acknowledged the cause never becomes pending again                                                                                  (make bench-saturation)
       until a core reset.
P3     Seventeen ring flops added to chain 5 ahead of the    high      clk flops move from chain 5's tail to the other chains' tails,      Floorplan check and scan shift
       lockup latch make it 1,683 against 1,666, and the               three chains of 1,669 and five of 1,668                             simulation on the ECO netlist,
       floorplan check wants a spread of one.                                                                                              r23 and r24
P4     Copying the changed cones in and sweeping the old     high      Removed and moved cells are listed under except with a reason,      The ECO's sign-off runs r23 and
       ones removes 1.0 cells, which frozen placement                  with goals on cells_removed and cells_moved from measured           r24 (frozen, goals)
       fails, and the cones are a few hundred cells.                   counts
P5     Routing only the changed nets has not come out        high      A trial of the patch on the 1.0 database decides the method,        Trial records r22 and r23, the
       clean: held routing left corner-spacing markers                 with bounds set from it. After three well-founded attempts the      ECO's sign-off run r24
       against held wires in r14 to r16, and the router                two-pass whole-block route is used, nets_rerouted is recorded
       ripped up every net on the routed block in the r17              but not bounded, and the miss is listed
       trial.
=====  ====================================================  ========  ==================================================================  =====================================

5 Review of releases 1.1.1 and 1.2
==================================

The plans of release 1.1.1, an ECO build that repeats, and of release 1.2,
the status mirror held through a core reset, were reviewed against the
interface specification and the mirror's RTL, sign-off configuration, ECO
scripts and run records before either was built. Their ECO procedures and
the checks that need them run at the commit of tag v1.2 (a69d0ca). The
findings are listed below.

=====  ====================================================  ========  ==================================================================  =====================================
No.    Failing case                                          Severity  Fix                                                                 Test or run
=====  ====================================================  ========  ==================================================================  =====================================
Q1     With only the holding flops changed, mirror_req       high      The request is a changed register and rises in the cycle that       test=reset_sweep (reset lengths
       rises in the first cycle after a core reset, so a               loads the holding register, and both wait for core_ready            across the end of initialization),
       round during initialization carries values from                                                                                     make mirror-check, and
       before the reset. The ring copies them with                                                                                         eco12-bench-hold-bad at tag v1.2
       core_ready_sync already high, irq rises on a
       DISCARD_BUSY of 3, STATUS reads config_valid 1,
       and a refused discard reports the previous result.
Q2     In a ring reset alone core_ready stays high. The      medium    The holding register and the request load no earlier than 33 clk    test=ring_reset under seeds 1 and 2
       core drops its request on the ring's acknowledge,               cycles after the request falls, longer than the ring's              with the assertion MIRROR HOLD in the
       the ring's reset clears the acknowledge, and the                synchronizer can show it, and the ring node's assertion holds the   ring node, make mirror-check
       core reloads while the ring's synchronized request              data while the ring, out of its own reset, can take a copy
       is still high.
Q3     A second patch in eco/ would be applied to the one    medium    Each release has its own folder in eco/ with its patch list,        Run r28: release 1.1.1's steps and
       copy that release 1.1's sign-off reads, so 1.1.1's              copy, sign-off configuration and flow variant, and 1.2 applies      finish from the commit that holds
       sign-off would check 1.2's RTL and bench against                1.1's list and then its own                                         1.2, equal to r27's (make
       1.1's netlist.                                                                                                                      eco-repeat), and eco-check-patches,
                                                                                                                                           both at tag v1.2
Q4     The GDS of two builds cannot be equal byte for        medium    The GDS is compared with the dates of its library and structure     The comparison tables of r25, r27 and
       byte, because the stream writer sets the dates of               headers masked, the DEF and every database byte for byte            r28 (make eco-repeat at tag v1.2)
       its headers (r17 and r18 differed there alone).
Q5     A thirteenth bench run or a bench assertion on the    medium    The sweeps go into the reset sweep and the ring reset runs, and     make eco12-bench-bad at tag v1.2: the
       holding register fails sign-off's design check,                 the assertion into the ring node's RTL, which sees the mirror's     assertion and the bench's checks fail
       which allows twelve runs and no reach into the                  inputs and its synchronized request                                 the three runs on 1.1's RTL
       design.
=====  ====================================================  ========  ==================================================================  =====================================
