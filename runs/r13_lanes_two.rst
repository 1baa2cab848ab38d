=====================================
r13 Synthesis at two lanes, for size
=====================================

The fit engine keeps ``LANES = 4``, because the statement of work gives the
iteration target at four lanes (176 cycles, 172.75 measured on the sign-off
bench). r13 synthesizes the frozen RTL once at ``LANES = 2`` to put a
measured size beside that choice. It is a synthesis only, in the ``lanes2``
variant, and no layout is made from it.

Run
===

The target ``flow-synth-lanes2`` of ``flow/size.mk`` runs the flow's
synthesis with the settings of ``flow/config.mk``, the array mapping of
``synth_memory.tcl`` included, and sets ``VERILOG_TOP_PARAMS`` to ``LANES 2``.
The slang front end of the flow passes it to ``read_slang`` as
``-G LANES=2``. The run was made from the repository root with::

    make -f Makefile -f flow/size.mk flow-synth-lanes2

Yosys ran on one thread for 2 min 47 s, and the whole target took 4
minutes, with the database step on four threads.

The elaborated design holds two lane modules,
``rlt_fit_lane$hameln_rlt.u_fit.g_lane[0].u_lane`` and ``g_lane[1]``, where
r12 has four, and ``fit_rd_count`` is 64 bits wide in place of 128. The flops
of the netlist name ``u_fit.g_lane[0]`` (1,326) and ``u_fit.g_lane[1]``
(1,346) and no other lane.

Results
=======

The statistics of the two netlists, from ``synth_stat.txt`` of each
variant::

    r12    128338 2.36E+04 cells
           13330 3.89E+03   DFFHQNx1_ASAP7_75t_L
           Chip area for module '\hameln_rlt': 23584.389320

    r13    115839 2.21E+04 cells
           12572 3.67E+03   DFFHQNx1_ASAP7_75t_L
           Chip area for module '\hameln_rlt': 22128.605480

Both include the eight SRAM macros (8,255.6 um2 in the libraries), so the
whole saving lies in the standard cells. The figures are compared below.

======================  ==============  ==============  ================
Figure                  LANES 4, r12    LANES 2, r13    Change
======================  ==============  ==============  ================
Cells                   128,338         115,839         -12,499 (-9.7%)
Area um2, with macros   23,584.4        22,128.6        -1,455.8 (-6.2%)
Standard cell area um2  15,328.7        13,873.0        -1,455.8 (-9.5%)
Sequential area um2     3,887.0         3,666.0         -221.0
Flip-flops              13,330          12,572          -758 (-5.7%)
======================  ==============  ==============  ================

The largest units by flop count are listed below, from the instance names of
the flops in ``1_2_yosys.v``. Only the lanes change.

==========================================  ==========  ==========
Unit                                        LANES 4     LANES 2
==========================================  ==========  ==========
u_fit lanes (g_lane)                        3,430       2,672
u_fit outside the lanes                     3,088       3,088
u_hist                                      2,208       2,208
u_ring                                      990         990
u_ingest                                    980         980
u_core_regs                                 940         940
u_hist_store                                587         587
u_valley, u_offset_table, u_sched, others   1,107       1,107
==========================================  ==========  ==========

Halving the lanes removes only 22% of the lane flops. Each lane of two runs
four components where a lane of four runs two, and keeps sum_t, sum_u,
sum_v, g_state, dg_state and q2_state for each of them. These hold 1,736
flops at either lane count. The saving comes from the datapath of the two
removed lanes (exponent, responsibility and share, 1,150 down to 596 flops)
and from density_delay (544 down to 340), whose depth grows from 8 to 10
stages per lane.

What the saving buys
====================

The core is frozen at 265.680 x 166.050 um, so the smaller netlist would
only lower its use. By the outline script's own sums (LEF areas, cells and
macros over the core), the utilization would fall from 53.85% to 50.55%. At
a utilization of 0.54 the outline's estimate would be 257.040 x 160.650 um
in place of 265.248 x 165.780 um, but a new core moves every pin, bank and
strap that the freeze holds.

It does not buy the iteration target. The fit specification (section 9.3)
gives an iteration period of 299 cycles at two lanes against 173 at four,
above the 176-cycle limit of the statement of work. Two lanes would
therefore have to be paid for in fit throughput.

Not checked
===========

Timing, the rtl check and the equivalence check were not run on the lanes2
netlist, and no placement was made from it. The testbench runs at the
default parameters only (verification plan, section 7), so ``LANES = 2`` is
not simulated. The iteration period at two lanes is the figure of the fit
specification, not a measurement.
