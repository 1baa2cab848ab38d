================================================
r09 Global route met, detailed route without path
================================================

r09 continued r08 from the clock tree with ``grt_pre.tcl``, which gave the
scan enable its buffer tree before routing. Global routing then took 16 s
instead of 13 minutes, with no overflow (M2 46%, all layers 19.6%), and the
whole stage, with its repairs on global-route parasitics, 18 minutes::

    [INFO RSZ-0038] Inserted 1007 buffers in 15 nets.      (before routing)
    [INFO RSZ-0094] Found 1663 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 138 hold buffers.
    global route report_worst_slack
    worst slack max -60.51
    tns max -60.51

Every setup endpoint but one was repaired. The one left is ``scan_in[5]``
into the first stage of the ring reset synchronizer at the head of chain 5,
against the 1 ns crossing bound of func, as in r08. Hold was +10.0 ps.

Detailed routing ran with twelve threads and stopped in its first iteration
after 12 minutes, at 40 GB::

    [ERROR DRT-0255] Maze Route cannot find path of net u_hist_store.g_bank\[0\].u_sram.rdata\[0\] in worker of routeBox ( 35910 79800 ) ( 39900 83790 ).
    [ERROR DRT-0255] Maze Route cannot find path of net u_hist_store.bank_wdata\[404\] in worker of routeBox ( 35910 127680 ) ( 39900 131670 ).

The 27 errors lie in three columns of route boxes, at the pin edges of B0
(x 35.9 um), B2 (x 107.7 um) and T3 (x 227.4 um, y below 64 um). The banks'
M4 pins are 0.024 um squares whose centres must lie on the M4 tracks
(origin 0.012 um, pitch 0.048 um). The row grid (0.270 um) places B0 and B2
at y 82.890 um and T3 at y 27.000 um, which leaves their pins 0.042 and
0.024 um off the tracks. T0 and T1 stand at y 99.360 um, with every pin on a
track, and had no error.

``macros.tcl`` now steps every bank down by whole rows until its clock pin's
centre, and with it every pin, lies on an M4 track (a multiple of 2.16 um in
y). The next run (r10) starts again from synthesis, because the RTL changed
as well (the look-ahead read of the slot table, section 5 of the physical
plan) together with the scan port budgets of func, the scan port buffers and
the finer branch balance.
