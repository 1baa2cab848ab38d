=====================================
Hameln-RLT Interface Specification
=====================================

1 Overview
==========

Hameln-RLT (``hameln_rlt``) is the read-level tracking engine of the SSD
controller. The channel sequencer streams sample reads at stepped reference
voltages into the stream port. The engine counts the ones of each sample,
forms a 64-bin threshold-voltage histogram for each of 32 block slots, fits an
eight-component Gaussian mixture to a slot once it holds enough sweeps, and
writes the seven valleys between adjacent states as 8-bit read offsets into
an offset table of 1,024 block groups. The sequencer reads the table on the
lookup port. The host configures the engine through a register ring.

Everything that a testbench needs to check the block from its ports is given
here. The fixed-point arithmetic of the fit is given in the fit
specification, and the internal structure in the design specification.

2 Parameters
============

The block has two parameters. A testbench uses the defaults.

=================  =========  ==========================================
Parameter          Default    Meaning
=================  =========  ==========================================
``LANES``          4          Component lanes of the fit engine: 2, 4 or 8
``RING_NODE_ID``   8'h21      Node address on the register ring
=================  =========  ==========================================

3 Ports
=======

All ports are listed below by interface. Inputs and outputs of the core are
sampled and driven on the rising edge of ``clk``, and those of the ring on the
rising edge of ``ring_clk``. Every output comes straight from a register.

==========================  =====  =====  ========  ==========================================
Port                        Dir    Width  Clock     Function
==========================  =====  =====  ========  ==========================================
``clk``                     in     1      --        Core clock, 1.0 GHz
``rst_n``                   in     1      async     Core reset, active low
``s_axis_tvalid``           in     1      clk       Stream beat valid
``s_axis_tready``           out    1      clk       Stream beat accepted
``s_axis_tdata``            in     256    clk       Sample bits of one beat
``s_axis_tuser``            in     32     clk       Slot, step and channel
``s_axis_tlast``            in     1      clk       Last beat of a sample read
``lookup_req_valid``        in     1      clk       Lookup request valid
``lookup_req_ready``        out    1      clk       Lookup request accepted
``lookup_req_group``        in     10     clk       Block group to look up
``lookup_rsp_valid``        out    1      clk       Lookup response valid
``lookup_rsp_ready``        in     1      clk       Lookup response accepted
``lookup_rsp_offsets``      out    64     clk       Table entry of the group
``ring_clk``                in     1      --        Ring clock, 100 MHz
``ring_rst_n``              in     1      async     Ring reset, active low
``ring_in_valid``           in     1      ring_clk  Ring byte valid from the upstream node
``ring_in_data``            in     8      ring_clk  Ring byte from the upstream node
``ring_out_valid``          out    1      ring_clk  Ring byte valid to the downstream node
``ring_out_data``           out    8      ring_clk  Ring byte to the downstream node
``irq``                     out    1      ring_clk  Interrupt, level, active high
``scan_en``                 in     1      --        Scan shift enable, 0 in functional mode
``scan_in``                 in     8      --        Scan chain inputs
``scan_out``                out    8      --        Scan chain outputs, 0 while ``scan_en`` is 0
==========================  =====  =====  ========  ==========================================

``s_axis_tuser`` is split into the fields below. Bits 31:15 are ignored.

========  ==========  ==================================
Bits      Field       Meaning
========  ==========  ==================================
4:0       slot        Block slot, 0 to 31
10:5      step        Reference step, 0 to 63
14:11     channel     Flash channel, 0 to 15
========  ==========  ==================================

4 Stream port
=============

4.1 Beats and samples
---------------------

A beat is accepted in a cycle in which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. A sample read is the run of accepted beats of
one channel up to and including the beat with ``s_axis_tlast`` high. Beats of
the sixteen channels may interleave in any order. The channel field is read
from every beat, and the slot and step fields from the last beat of the
sample only.

The count of a sample is the number of ones in the ``s_axis_tdata`` of its
beats, saturated at 2^24 - 1. Each closed sample becomes one sample event
(slot, step, channel, count) for the histogram.

``s_axis_tready`` is low during a core reset and during the memory
initialization that follows it (section 10). After that it is high except
when the event queue is nearly full. When every sample read is at least four
beats long, the queue never fills and ``s_axis_tready`` stays high, so the
stream is accepted at one beat per cycle, whatever the fit engine is doing.
Shorter samples are accepted too, but can make ``s_axis_tready`` drop.

4.2 Sample rules
----------------

Every sample event is either accepted into its slot's histogram or discarded
and counted in exactly one of the discard counters of section 9.3. The rules
are applied in the order below.

1. After a core reset, the first sample of each channel is discarded
   (counter ``DISCARD_RESET``), since its first beats may have been lost in
   the reset.
2. Until the host has committed a configuration after the last core reset,
   every sample is discarded (``DISCARD_CONFIG``).
3. The sample is then judged by the state of its slot, as in the table below.

Each slot is in one of four states, and starts in IDLE after a core reset.

===========  ======================================================  =============================
State        Sample                                                   Outcome
===========  ======================================================  =============================
IDLE         step 0                                                  accepted, slot becomes FILLING
IDLE         any other step                                          discarded (``DISCARD_IDLE``)
FILLING      the expected step (below)                               accepted
FILLING      any other step                                          discarded (``DISCARD_ORDER``); the slot is cleared
BUSY         any step                                                discarded (``DISCARD_BUSY``)
===========  ======================================================  =============================

In FILLING the expected step is the previous accepted step plus one, and
step 0 after step 63. A skipped, repeated or reversed step, or a step 0 that
comes before step 63, therefore discards the whole histogram of the slot, so
that only whole sweeps reach a fit. BUSY covers a slot that is due, being
fitted, or being cleared.

An accepted sample adds to the bin of its step. Step 0 adds its count to
bin 0. Step s > 0 adds count(s) - count(s-1) to bin s, where count(s-1) is
the count of the previous accepted sample of the slot, and adds 0 when that
difference is negative. A bin saturates at 2^32 - 1.

A sweep is complete when step 63 has been accepted. At the end of each sweep,
a FILLING slot whose complete sweeps are at least ``MIN_SWEEPS`` becomes BUSY
(due). The fit reads the histogram only after the last update of the slot has
been written.

4.3 Fits
--------

Due slots are fitted one at a time, in round-robin order starting after the
slot that was fitted last. A fit starts from the committed initial means and
variance with equal weights and runs expectation-maximization iterations
until the largest change of a mean is at most ``CONV_THRESHOLD`` or
``MAX_ITER`` iterations have run. When ``CONV_THRESHOLD`` is 0 the fit always
runs ``MAX_ITER`` iterations. The valley solver then finds the seven valleys.
The slot's histogram is cleared, the slot returns to IDLE, and only then is
the table entry of the slot's group (``SLOT_GROUP``) written. An entry that
reads back new therefore means that its slot is IDLE again. The arithmetic of
fit and solver is given bit for bit in the fit specification.

A fit fails when a component becomes empty or two adjacent components have
no crossing. A failed fit still writes its entry, with the valid bit clear,
and counts in ``FITS_FAILED``.

4.4 Histogram errors
--------------------

Each 32-bit bin count is stored with a Hsiao (39,32) SEC-DED code. A single
bit error is corrected and counted in ``ERR_CORRECTED``. A double error is
counted in ``ERR_UNCORRECTABLE`` and raises interrupt bit 1.

* An update that reads a double error in its own bin rewrites the bin as the
  new increment alone and sets the slot's damage flag.
* The other bin of an updated row is written back corrected after a single
  error, and with its stored bits after a double error, so a wrong count
  never gets a valid code. Its errors are repaired but not counted, so an
  update counts at most one error.
* A fit that reads a double error uses the stored data bits and sets the
  damaged bit of the entry. So does a fit of a slot whose damage flag is set.
  Errors met by fit reads are counted in the first iteration only.
* The damage flag is cleared with the slot.

The error-injection command (section 9.2) flips one or two chosen bits of the
next row write of the histogram store. A clear writes no row, so an armed flip
waits for the next row write of an update. Bit positions 0 to 38 are the word
of an even row half (bins with bin[2] = 0) and 39 to 77 the word of the odd
half (bin[2] = 1). Within a word, bits 31:0 are the count and bits 38:32 the
check bits.

5 Lookup port
=============

5.1 Transfers
-------------

A request is accepted in a cycle in which ``lookup_req_valid`` and
``lookup_req_ready`` are both high. ``lookup_rsp_valid`` rises exactly four
cycles after that cycle when the response side is ready: a request accepted in
cycle n is answered in cycle n + 4. A response is held, with
``lookup_rsp_valid`` high and ``lookup_rsp_offsets`` stable, until a cycle in
which ``lookup_rsp_ready`` is high. Behind a held response, the next one is
valid in the cycle after the held one is taken, or in cycle n + 4 if that is
later. Responses leave in request order. At most four requests are
outstanding, and ``lookup_req_ready`` is low while four are, so a stalled
response side stops the request side without losing anything.
``lookup_req_ready`` is low during a core reset and the memory initialization.

5.2 Table entry
---------------

Each of the 1,024 entries holds 64 bits, as in the table below. Every entry
is zero after the memory initialization.

=========  ===========  ================================================
Bits       Field        Meaning
=========  ===========  ================================================
7:0        offset 0     Read offset of valley 0, two's complement
...        ...          ...
55:48      offset 6     Read offset of valley 6
56         valid        The fit succeeded and the offsets hold
57         converged    The fit stopped on ``CONV_THRESHOLD``
58         damaged      The histogram had an uncorrectable error
63:59      iterations   Iterations run, 1 to 31
=========  ===========  ================================================

Offset k is the valley between components k and k + 1 less ``NOMINAL[k]``,
in quarter bins, saturated to -128 and 127. A failed fit writes zero offsets.

5.3 Lookups against table writes
--------------------------------

Lookups have priority over the writes of the fit engine. A table write becomes
pending in the cycle after its slot's clear is done, which the ports do not
show. A pending write takes a cycle in which ``lookup_req_ready`` is low. It
takes the cycle after one in which ``lookup_req_valid`` was low, and at the
latest the 17th cycle after it became pending, so it never waits longer than
16 cycles. A lookup accepted before that cycle returns the old entry, and one
accepted after it returns the new entry. This holds for every group, on any
bank.

6 Register ring
===============

6.1 Frames
----------

The ring carries bytes with a valid bit. A frame is exactly eight
consecutive valid bytes, with at least one idle cycle before and after. A run
of valid bytes of any other length is no frame: no node executes it, and it
passes on unchanged. The bytes of a frame are given below.

======  ==========  ==============================================================
Byte    Field       Content
======  ==========  ==============================================================
0       node        Address of the node that is to execute the frame
1       control     Bits 1:0 operation (0 none, 1 read, 2 write); bits 6:4 status;
                    bit 7 acknowledge
2       address     Register address
3 - 6   data        Register data, byte 3 holds bits 7:0
7       tag         Free for the host, passed on unchanged
======  ==========  ==============================================================

Every byte, in a frame or not, leaves the node on ``ring_out_*`` exactly ten
``ring_clk`` cycles after it arrived on ``ring_in_*``, in order, with idle
cycles kept. The node executes a frame whose node byte equals
``RING_NODE_ID``, whose acknowledge bit is clear and whose operation is 1 or
2. It sets the acknowledge bit and the status, and for a read it replaces the
data bytes with the register value. A frame answered other than OK keeps its
data bytes. An executed frame keeps bits 3:0 of its control byte. The node
passes every other frame unchanged.

The status codes are listed below.

======  ===============  ======================================================
Code    Name             Meaning
======  ===============  ======================================================
0       OK               Executed
1       BUSY             Not executed: a commit or command is pending
2       CORE_DOWN        Not executed: the core is in reset or initializing
3       BAD_ADDRESS      Not executed: no such register, or a write to a
                         read-only one
======  ===============  ======================================================

6.2 Ring resets
---------------

During a ring reset ``ring_out_valid`` is low, bytes on ``ring_in_*`` are
dropped, and ``irq`` is low. A frame that is cut by the reset becomes a run
of the wrong length downstream, which no node executes. The node takes its
input again from the fourth ``ring_clk`` rising edge after the first edge
that samples ``ring_rst_n`` high: a byte presented in the cycle that ends at
that edge is the first one taken. The cycles before the first byte taken
count as idle.

7 Configuration and commit
==========================

The core uses the configuration only through a snapshot. The host writes the
configuration registers and then the commit command. The core takes the
snapshot between fits, in one step, and the commit is then done. While a
commit is pending, writes to configuration registers are answered BUSY and
are not executed, so a half-written configuration is never used.

A core reset alone clears the snapshot, and the core discards every sample
until a new commit has been taken (section 4.2). ``STATUS.config_valid``
shows whether a snapshot is held. A ring reset alone restores the register
defaults and cancels a pending commit. The core then keeps its last snapshot
until the host commits again.

8 Interrupt
===========

``irq`` is high while any bit of ``IRQ_STATUS`` and the same bit of
``IRQ_ENABLE`` are both set, and also while bits 0 and 1 of ``IRQ_CORRECTED``
are both set. Bits 0 to 2 are pending while the counter that they follow
differs from the value that the host last acknowledged by writing a 1 to that
bit of ``IRQ_ACK``. Bit 3 is set by a refused command and cleared by writing a
1 to bit 3 of ``IRQ_ACK``. After either reset the acknowledged values are 0,
so a non-zero counter shows as pending again.

=====  ======================  ============================================
Bit    Name                    Follows
=====  ======================  ============================================
0      busy_discard            ``DISCARD_BUSY``
1      uncorrectable           ``ERR_UNCORRECTABLE``
2      fit_failed              ``FITS_FAILED``
3      command_refused         A discard command that was refused
=====  ======================  ============================================

Corrected single errors of the histogram store are a cause too, so that
firmware can schedule the scrubbing of a wearing block. The cause has a
register of its own, ``IRQ_CORRECTED`` at 0x07, and is not part of
``IRQ_STATUS`` or ``IRQ_ENABLE``. A block of release 1.0 answers BAD_ADDRESS
at 0x07, which is how software finds whether the cause is present. The bits
of ``IRQ_CORRECTED`` are given below.

=====  ======  =====  ==================================================
Bit    Access  Reset  Function
=====  ======  =====  ==================================================
0      RO      0      Pending: the ring's copy of ``ERR_CORRECTED``
                      differs from the acknowledged value.
1      RW      0      Enables bit 0 onto ``irq``.
2      WO      0      Writing a 1 acknowledges: the acknowledged value
                      takes the present copy of ``ERR_CORRECTED``.
                      Reads 0.
=====  ======  =====  ==================================================

Every write sets bit 1 from the written value, so an acknowledgement that
keeps the cause enabled writes 0x6. Like the other acknowledged values, that
of ``IRQ_CORRECTED`` is 0 after either reset. ``ERR_CORRECTED`` saturates at
0xFFFF, so once 0xFFFF has been acknowledged no further corrected error sets
bit 0 until a core reset clears the counter.

``irq`` rises only for a cause that this section names, that is a counter
that differs from its acknowledged value, a refused command, or a corrected
error. A core reset alone never makes it rise, in whatever phase of a status
mirror transfer it begins. It can make ``irq`` fall, because the counters and
the acknowledged values both return to 0 (section 10.4).

9 Registers
===========

9.1 Register map
----------------

Every register is 32 bits wide. Unused bits read 0 and are ignored on write. A
write-only register reads 0. Registers marked core are copies of core state.
They are refreshed at least every 16 ``ring_clk`` cycles, and a read of one
while the core is in reset or initializing is answered CORE_DOWN. An address
that is not listed is answered BAD_ADDRESS.

Every copy holds values that the core's counters and snapshot held together at
one time, and no copy is older than the one before it. A copy taken after the
ring has seen a core reset holds values from after that reset.

==========  ===================  ======  ================  ==========================================
Address     Name                 Access  Reset             Content
==========  ===================  ======  ================  ==========================================
0x00        ID                   RO      0x524C5401        Block identifier
0x01        CAPABILITY           RO      see 9.4           Sizes of this instance
0x02        STATUS               RO      see 9.4           Node and core state
0x03        COMMAND              WO      --                Commit, discard or error injection
0x04        IRQ_STATUS           RO      0                 Pending interrupt causes, bits 3:0
0x05        IRQ_ENABLE           RW      0                 Interrupt enables, bits 3:0
0x06        IRQ_ACK              WO      --                Acknowledge, write 1 to a bit
0x07        IRQ_CORRECTED        RW      0                 Corrected-error interrupt, bits 2:0
                                                           (section 8)
0x10        MIN_SWEEPS           RW      1                 Bits 3:0, sweeps before a slot is due
                                                           (0 acts as 1)
0x11        MAX_ITER             RW      16                Bits 4:0, iteration limit (0 acts as 1)
0x12        CONV_THRESHOLD       RW      0x0040            Bits 15:0, mean change in 1/1024 bin;
                                                           0 runs ``MAX_ITER`` iterations
0x13        INIT_VARIANCE        RW      0x1000            Bits 21:0, initial variance in
                                                           1/1024 bin^2
0x18+k      INIT_MEAN[k]         RW      (4 + 8k) x 1024   Bits 15:0, initial mean of component
                                                           k in 1/1024 bin, k = 0 to 7
0x20+k      NOMINAL[k]           RW      (8 + 8k) x 4      Bits 7:0, nominal level of valley k in
                                                           quarter bins, k = 0 to 6
0x40+s      SLOT_GROUP[s]        RW      s                 Bits 9:0, block group of slot s,
                                                           s = 0 to 31
0x80+i      COUNTER[i]           RO      0                 Bits 15:0, core counter i (9.3), core
==========  ===================  ======  ================  ==========================================

Addresses 0x10 to 0x5F are the configuration registers of section 7.

9.2 Commands
------------

A write to ``COMMAND`` starts the command in bits 3:0. One command is
pending at a time. A write to ``COMMAND`` while one is pending is answered
BUSY, and while the core is in reset or initializing CORE_DOWN. CORE_DOWN
takes precedence over BUSY.

=======  ====================  =====================================================================
Code     Command               Fields and effect
=======  ====================  =====================================================================
1        commit                The core takes the snapshot between fits
2        discard               Bits 8:4 slot. A FILLING slot stops taking samples and is cleared
                               after every earlier sample of it has been written. An IDLE slot
                               is left as it is. A BUSY slot is refused.
3        inject                Bits 15:9 bit A and bits 22:16 bit B, 0 to 77. Bit A of the next
                               row write is flipped, and bit B too when bit 23 is set (section
                               4.4). When bit B equals bit A, that bit is flipped once. Done once
                               armed.
other    --                    Done at once, no effect
=======  ====================  =====================================================================

A discard cannot lose an update. Every sample of the slot that closes at the
stream port before the node executes the frame is written before the clear.

9.3 Counters
------------

The core counters are 16 bits wide and saturate at 0xFFFF. All are cleared by
a core reset.

=====  ======================  ================================================
i      Name                    Counts
=====  ======================  ================================================
0      SAMPLES_ACCEPTED        Samples added to a histogram
1      DISCARD_CONFIG          Samples discarded for want of a snapshot
2      DISCARD_RESET           First samples of a channel after a core reset
3      DISCARD_IDLE            Samples other than step 0 for an IDLE slot
4      DISCARD_ORDER           Samples out of step order
5      DISCARD_BUSY            Samples for a BUSY slot
6      ERR_CORRECTED           Single errors corrected
7      ERR_UNCORRECTABLE       Double errors detected
8      FITS_DONE               Table entries written by fits
9      FITS_FAILED             Fits that wrote an entry with valid clear
10     SLOTS_DISCARDED         Slots cleared by the discard command
=====  ======================  ================================================

9.4 Identification and status
-----------------------------

``CAPABILITY`` reads ``LANES`` in bits 3:0, the 8 components in bits 7:4, the
64 bins in bits 15:8 and the 32 slots in bits 23:16, so 0x0020_4084 at four
lanes. ``STATUS`` is answered in every state of the core, with the fields
below.

=====  ======================  ==============================================
Bit    Name                    Meaning
=====  ======================  ==============================================
0      core_ready              Core out of reset and initialized
1      config_valid            The core holds a snapshot (core)
2      commit_pending          A commit command is pending
3      command_pending         Any command is pending
5:4    last_result             Result of the last command reported, held
                               while a command is pending: 0 none, 1 done,
                               2 refused
=====  ======================  ==============================================

10 Resets and initialization
============================

Both resets are asserted low and may be asserted asynchronously. Each is
brought into its own domain by a two-stage synchronizer, and every
flip-flop has a synchronous reset or none.

10.1 Core reset
---------------

``rst_n`` must stay low for at least 16 ``clk`` cycles. It is sampled by
two stages and then drives a reset pipeline of three stages, whose first
stage drops ``s_axis_tready`` and ``lookup_req_ready`` one cycle before the
logic behind them enters reset. The clock gates of the lanes and the ingest
are held open while the reset is asserted, which costs one more cycle. Seven
cycles are therefore the least that resets every flip-flop, and 16 leave
margin for a reset that arrives just after a sampling edge.

A core reset alone clears the whole core domain: slots, histograms, the
ingest accumulators, the fit, the snapshot, the counters and any pending
lookup. The ring keeps its registers. After the reset the core writes zero
to every row of both stores, all banks in parallel, in 256 cycles. Until
that ends, ``s_axis_tready`` and ``lookup_req_ready`` stay low and the ring
answers accesses to core state and commands with CORE_DOWN. A command that
was pending when the core reset began, and that the core had not finished,
is executed once the initialization ends (section 10.4).

10.2 Ring reset
---------------

``ring_rst_n`` must stay low for at least 8 ``ring_clk`` cycles. It is
sampled by two stages. The first cycle of the internal ring reset drops
``ring_out_valid`` and the commit request to the core. The configuration
registers return to their defaults two cycles later, so the core's own
two-stage synchronizer of the commit request has fallen before any
configuration bit changes. A core that is about to take a snapshot therefore
sees either the old request with stable registers or no request. Two stages,
one cycle for the request and two for the registers make five cycles, and
eight leave margin for the asynchronous edge.

A ring reset alone restores the register defaults, clears ``IRQ_ENABLE``,
the enable bit of ``IRQ_CORRECTED``, the acknowledged counter values and the
command state, cancels a pending commit or command, and leaves the core and
its snapshot as they are.

10.3 Both resets
----------------

The two resets are independent, and may overlap in any way. Each crossing
between the domains is a four-phase handshake whose two sides return to
their idle level in their own resets, so either side can be reset in any
phase of a transfer and the next transfer completes normally.

10.4 Ring view of a core reset
------------------------------

The ring sees a core reset through ``core_ready``, which falls at most four
``clk`` cycles after ``rst_n`` falls and reaches the ring through its own
two-stage synchronizer, within three ``ring_clk`` cycles. Until then the ring
keeps its copies and may take one more, which holds values from before the
reset, and it may report the result of a command that the core finished before
the reset. From then until the initialization has ended, the core is down for
the ring: the copies read 0 and the acknowledged values of section 8 are 0.
The first copy after the initialization holds counts from after the reset and
``config_valid`` 0. The table below gives what the ring shows while the core
is down and after the initialization. It holds in every phase of a status
mirror transfer, and with a ring reset overlapping the core reset, apart from
the fields that the ring reset itself restores (section 10.2).

======================  ==============================  ==============================
Field                   Core down                       After the initialization
======================  ==============================  ==============================
STATUS.core_ready       0                               1
STATUS.config_valid     0                               0 until a commit is taken
STATUS.commit_pending,  As before the reset             Cleared when the command's
command_pending                                         result is reported
STATUS.last_result      Held                            Result of the pending command,
                                                        once reported
COUNTER[i]              Answered CORE_DOWN              Counted from 0
IRQ_STATUS bits 0 - 2,  0                               Pending when a counter differs
IRQ_CORRECTED bit 0                                     from its acknowledged value, 0
IRQ_STATUS bit 3        Held                            Set by a refused discard
``irq``                 Can fall, never rises           Rises only for a cause of
                                                        section 8
======================  ==============================  ==============================

A command whose result has not been reported when a core reset begins is
reported with the result of its own execution, never with that of an
earlier command. When the core had finished it before the reset, that result
is reported, and a discard refused then reads refused and sets
``IRQ_STATUS`` bit 3. Otherwise the core executes it once the initialization
ends, on the cleared core, where a discard finds its slot IDLE and is done.
The ports do not show which of the two applies. A commit taken before the
reset is reported done although the reset has cleared its snapshot, so after
a core reset the host must read ``STATUS.config_valid`` and commit again
when it reads 0.

11 Requests that meet on one resource
=====================================

The outcome of each case in which two requests meet on one address or
resource is given below.

===============================================  ==============================================================
Case                                             Outcome
===============================================  ==============================================================
Two updates to one histogram row                 Both take effect, in the order of their samples
Fit read and update on one bank                  The fit read goes first and the update waits. They never touch
                                                 one row, since a slot being fitted takes no samples. A clear
                                                 uses no bank (4.4).
Discard command and an update of the slot        The update is written, then the clear (9.2)
Lookup and table write on one entry or bank      As in section 5.3: old entry before the write's cycle, new after
Two samples of one channel                       Counted in arrival order; the order between channels is free
Ring access during a core reset or init          CORE_DOWN for core registers and commands; ring registers answer
Configuration write during a fit                 Executed. The fit keeps using the snapshot that it started with.
Configuration write while a commit is pending    BUSY, not executed
Commit during a fit                              Taken when the fit, its clear and its table write are done
Ring reset with a commit pending                 The commit is cancelled; the core keeps its last snapshot
===============================================  ==============================================================
