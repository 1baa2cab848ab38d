===================================================
r05 Balanced clock branches and grouped scan chains
===================================================

r05 repeated the clock tree stage of r04 with the branch balancing, the
grouped chains and the 10 ps hold margin. Before balancing, the branch means
at SS were::

    cts_post: branch {clk} mean insertion 397.2 ps
    cts_post: branch {clk u_ingest.u_gate.u_icg} mean insertion 406.4 ps
    cts_post: branch {ring_clk} mean insertion 219.0 ps

One buffer went on the ungated register branch and eight on the ring_clk
root. The lane branch (3,430 flops below ``u_fit.u_lane_gate``) is missing
from the list, because the script looked up each register by its timing
name, in which the brackets of ``g_lane[1]`` carry no escape, and skipped the
names that the database did not find. The lane registers were therefore
neither measured nor balanced. The lookup now converts the timing instance
directly (``sta::sta_to_db_inst``).

================================  ============  ============
Figure after the tree stage       r04           r05
================================  ============  ============
Hold buffers                      10,923        2,422
Flow setup WNS at SS, ps          +11.1         +5.4
Flow hold WNS at FF, ps           -55.6         +9.1
Design area after repair, um2     not kept      25,499
================================  ============  ============

The scan shift simulation of the project read the netlist of this database
and found every ``scan_out`` bit driven twice. The sign-off command, run with
``--only`` on a copy of this database, showed what that does to the
function. The netlist writer joins the leftover tie net to the port, and the
port to the last flop's output net, so each of the eight flops that end a
chain had its functional output shorted to a tie::

    FAIL  equiv        5 of 6 items passed, 236 s
            fail registers: 507 of 13326 registers' next states differ from the synthesised netlist: u_core_regs.counter[2][0], ...
    FAIL  gatesim      12 of 24 items passed, 395 s
            fail final/test=workload: ... BENCH FAIL 18933.3 ns workload: FITS_DONE is 64 after 180 cycles, expected 16

The differing registers are the ingest accumulators, two lanes' weighted
sums, one event counter and one status counter, each fed from one of those
flops. A comparison of the database with the floorplan database found the
same cells, functions and connections through buffers apart from five
legal pin swaps, so the fault lies only in the written netlist. ``scan_stitch.tcl`` had kept
the tie cells that held the ports low, because its test for a lone tie cell
counted the cell's supply pins, and ``write_verilog`` then tied the leftover
nets to the ports by name. The test now looks only at the tie's own output
net, and the stage ran again within r07. Every chain shifted correctly once
the eight ties were removed from a copy of the netlist.
