==========================================
r01 First synthesis, stock ABC script
==========================================

The first synthesis of the whole design used the stock ABC speed script, with
the synthesis settings of section 2 of the physical implementation document
otherwise in place. It ran through detailed placement.

Yosys counted 118,991 cells and 23,022 um2, of which 14,766 um2 are standard
cells and 8,427 um2 the eight macros. The cell area is twice the planned
7,000 um2, so the outline came out at 262.2 x 163.9 um for a core at 54%
instead of the planned 214 x 134 um.

Placed setup missed by 337 ps at SS, with 3,868 failing endpoints. The path
summary groups them by register::

    slack ps    ends levels  start -> end
      -337.2     18     38  u_fit.g_lane[0].u_lane.sum_v -> u_fit.g_lane[0].u_lane.sum_v
      -320.8     35     38  u_fit.g_lane[3].u_lane.sum_u -> u_fit.g_lane[3].u_lane.sum_v
      -317.3     30     39  u_fit.g_lane[2].u_lane.sum_u -> u_fit.g_lane[2].u_lane.sum_u
      -305.8     13     41  u_fit.g_lane[0].u_lane.sum_t -> u_fit.total_low
      -297.9     16     39  u_fit.g_lane[0].u_lane.count_held -> u_fit.g_lane[1].u_lane.share_high

The worst path is the 50-bit accumulation ``sum_v <= sum_v + sum_u`` of a lane,
a registered add that fits a stage. In the netlist it is a ripple carry of
about 30 MAJx2 cells in a row (from the setup path report)::

    2.2  20.2  32.8  832.9 v _201737_/Y (MAJx2_ASAP7_75t_SL)
    1.8  19.8  31.9  864.9 v _201738_/Y (MAJx2_ASAP7_75t_SL)
    2.2  21.5  32.8  897.8 v _201739_/Y (MAJx2_ASAP7_75t_SL)
                        1283.8   data arrival time

The cause is the mapping, not the RTL. The stock script (``&nf`` with
``&if -g``) maps for area and takes no delay target, and the carries come out
of it as ripples. The fix that followed (r02) is
the ``ABC_AREA`` script, whose ``map`` command maps for delay.

=======================  ==========
Figure                   r01
=======================  ==========
Synthesized cells        118,991
Synthesized area um2     23,022
Core um                  262.2 x 163.9
Placed WNS ps            -337.2
Placed TNS ns            -559.6
Hold, FF, ideal ps       +1.5
SLVT share               8.2%
Design area um2          25,280 (59%)
=======================  ==========

A global route estimate of this placement found no overflow (M2 at 39% of its
tracks, the busiest layer). Clock tree, routing and DRC were not run.
