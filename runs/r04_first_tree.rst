==============================================
r04 First clock tree with stitched scan chains
==============================================

r04 continued the placed design of r03 through the clock tree stage. Before
the tree, ``scan_stitch.tcl`` stitched the 13,326 scan flops into eight
chains of 1,665 and 1,666 flops, each covering one vertical strip of the core
in placement order, with the 1,003 ring_clk flops at the head of chain 6
behind one lockup latch. The eight macro clock pins were held off the tree and
joined its nearest leaf afterwards. The constraints were read again after the
tree, with ``scan_en`` left free so that shift paths take part in the repair.

The tree builder made one tree for the ungated registers of clk, one for each
clock gate (ingest, lanes) and one for ring_clk. Hold repair with a 20 ps
margin then inserted 10,923 buffers and stopped with endpoints still failing::

    [INFO RSZ-0046] Found 10089 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 10923 hold buffers.
    worst slack max 11.1
    worst slack min -55.6

A separate timing session at FF read 228 failing hold endpoints, worst
-39.2 ps. Nearly all are shift paths from a register of the ungated tree into
the SI pin of a lane or ingest register, and the rest are stream inputs into
the ingest registers. The clock paths show the cause. At FF the ungated
registers are clocked at about 212 ps and the lane registers at about 254 ps,
because the lane tree hangs below its clock gate on a separate branch six
buffers deep::

    211.7 ^ u_fit.mean_sq_reg[3][0]$_DFFE_PP_/CLK     (ungated tree)
    254.0 ^ u_fit.g_lane[1].u_lane.share_low[36]$_DFF_P_/CLK   (lane tree)
    -39.2   slack (VIOLATED)

The chains ran through both trees many times within each strip, so about
10,000 shift paths crossed a 40 ps step in latency. The stream inputs are
timed from the mean arrival, which the later ingest tree also misses.

An earlier attempt of the same stage was stopped after its macro step,
because the nearest-leaf search had put offset bank 3 on a ring_clk leaf. The
search compared only the clock gates above each leaf, and both trees have
none. It now compares the clock port as well.

Fixes carried into r05:

- ``cts_post.tcl`` delays each clock branch at its root (the clock gate's
  output, the ungated register net, the ring_clk port) until its mean
  insertion is within 8 ps of the latest clk branch.
- ``scan_stitch.tcl`` keeps the flops of one branch together within each
  strip, so a chain crosses between branches only a few times.
- ``HOLD_SLACK_MARGIN`` falls from 20 to 10 ps. A shift path between
  neighbouring flops of one leaf has about 12 ps of hold slack at FF, so a
  20 ps margin puts a buffer on nearly every chain link.
