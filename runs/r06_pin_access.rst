=============================================
r06 and r07 No pin access on the turned banks
=============================================

r06 started global routing on the clock tree database of r05. Pin access
failed on one pin of each offset bank, and the stage stopped::

    [ERROR DRT-0073] No access point for u_offset_table.g_bank\[0\].u_sram.u_macro/rd_out[0] (fakeram_256x64).
    [ERROR DRT-0073] No access point for u_offset_table.g_bank\[1\].u_sram.u_macro/rd_out[0] (fakeram_256x64).
    [ERROR DRT-0073] No access point for u_offset_table.g_bank\[3\].u_sram.u_macro/rd_out[0] (fakeram_256x64).
    [ERROR DRT-0073] No access point for u_offset_table.g_bank\[2\].u_sram.u_macro/rd_out[0] (fakeram_256x64).
    Error: global_route.tcl, 121 DRT-0073

The offset banks were turned (R90 and R270), so their M4 pins, 0.024 um
squares at a pitch of 0.288 um, lay along a horizontal edge. M4 runs
horizontally and cannot enter a pin along that edge, so each pin needs a via
from an M5 track. Every pin centre was 0.012 um off the M5 tracks, so r07
stepped each turned bank west by whole sites until its pins lay on the
tracks (0.108 um for T0 and T1, 0.324 um for T2 and T3) and ran the flow
again from macro placement. Global routing stopped with the same four
errors.

The bank's LEF shows the cause. ``rd_out[0]`` spans x 0 to 0.024 um and
y 0.048 to 0.072 um, and the M4 supply bar of VSS starts 0.024 um beside it
(RECT 0.048 0.000 16.672 0.096), with the whole bank an M4 obstruction
otherwise. On an upright bank the pin is reached by an M4 wire from the west
that runs away from the bar. On a turned bank only a via can reach it, and
the via's M4 enclosure cannot keep its spacing to the bar. Every other pin
stands at least 0.288 um from a bar and had access.

The offset banks now stand upright (R0) with their pins facing west, two
above and two below the lookup pins, each pair side by side in the east
fifth with a 5 um channel for the east bank's pins (run r08).

r07 also showed two other faults, which are left open for the next run
because its flow scripts were already running:

- After placement the worst setup slack was -23.4 ps, in 576 endpoints of
  the bin increment of ``rlt_hist`` (27 levels from the event's slot select
  through the 32-way previous count, the subtraction and the clamp into the
  32-entry queue). r03 had met the same path by +25.6 ps, so the path is
  within placement noise of the clock period.
- After the tree, the flow's setup slack was -84.7 ps on two paths, both at
  the scan ports in func: ``scan_out[6]`` from the last flop of chain 6
  (-87.0 ps, the flop drives the long wire to the south edge itself) and
  ``scan_in[6]`` into the synchronizer at the head of chain 6 (-28.9 ps,
  against the 1 ns crossing bound). The func constraints give the scan ports
  the stream's 400 ps budget although they carry no data in that mode, and
  the stitching adds no port buffers.
