=====================================================
r08 Upright offset banks, clock tree and global route
=====================================================

r08 ran the flow again from macro placement with the offset banks upright
(section 5 of the physical plan), the tie fix of r05 and the lane branch
measured in the balance. Placement met setup within a picosecond::

    [INFO FLW-0951] path_summary: 1332 endpoints under 50 ps in 14 groups
    worst slack max -0.9
    worst slack min -0.0
    place_report: 127449 logic cells, 116645 LVT, 10804 SLVT (8.5%)

The worst groups are all in the histogram unit and start at the register
that holds the event's slot::

    slack ps    ends levels  start -> end
        -0.9     96     24  _242355_ -> u_hist.prev_step
         0.0    120     25  _242355_ -> u_hist.queue_slot
         1.7    318     24  _242355_ -> u_hist.prev_count
         4.5    576     27  _242355_ -> u_hist.queue_increment

The clock branches before and after the balance, at SS, were::

    cts_post: branch {clk} mean insertion 464.8 ps
    cts_post: branch {clk u_ingest.u_gate.u_icg} mean insertion 469.4 ps
    cts_post: branch {clk u_fit.u_lane_gate.u_icg} mean insertion 481.7 ps
    cts_post: branch {ring_clk} mean insertion 270.4 ps
    cts_post: branch {clk} 1 delay buffers, mean insertion 490.9 ps, target 481.7 ps
    cts_post: branch {clk u_ingest.u_gate.u_icg} 1 delay buffers, mean insertion 492.4 ps, target 481.7 ps

Each ``BUFx4`` adds about 26 ps, and the rule adds one whenever a branch is
more than 8 ps early, so the two balanced branches overshoot the target by
9 and 11 ps. A rule that adds a buffer only where it brings the branch
closer would leave them within 13 ps, and a smaller delay cell closer still.
That change waits for the next run of the tree stage.

After the tree and its repair (2,365 hold buffers) the flow read hold
+9.9 ps and setup -64.9 ps on one endpoint. A separate timing session at SS
found it to be ``scan_in[5]`` into the first stage of the ring reset
synchronizer, which heads chain 5, against the 1 ns crossing bound of func.
The port's delay counts from the mean clock arrival of about 490 ps, and the
stream's 400 ps budget then leaves the wire to the flop too little. The
equivalence, structure and crossings checks of the sign-off command passed
on a copy of this database.

Global routing reached no overflow after four extra iterations (M2 46%,
all layers 19.5%), but its repair then ran for 40 minutes without finishing.
A stack trace showed ``repair_design`` rerouting the dirty nets after each
repeater. The scan enable net has 13,329 pins and no buffer tree, because the
case analysis of the earlier stages held it constant and repair passed it by::

    [WARNING GRT-0281] Net scan_en has a large fanout of 13329 terminals.
    #5  est::EstimateParasitics::ensureWireParasitic(sta::Pin const*, sta::Net const*) ()
    #7  rsz::RepairDesign::makeRepeater(...)

The stage was stopped. ``grt_pre.tcl`` now repairs the design on placement
parasitics before global routing, with ``scan_en`` free, and legalizes the
new buffers (1,007 buffers in 15 nets, in two minutes). Global routing was
then run again as r09.
