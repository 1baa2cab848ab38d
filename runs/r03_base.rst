==========================================
r03 Committed settings through placement
==========================================

r03 is the flow as committed (``ABC_AREA = 1`` in ``flow/config.mk``), rebuilt
from synthesis on the RTL with the decoded valley write, into the ``base``
results that sign-off reads. Every stage ran through detailed placement with
six threads in about 15 minutes.

Synthesis gave 128,785 cells and 23,651 um2, of which 15,395 um2 are standard
cells, 13,326 flops and 12.5% SLVT. The outline script printed::

    outline: cell area        15395.3 um2
    outline: macro area        8426.9 um2
    outline: core          265.680 x 166.050 um
    outline: die           269.136 x 168.210 um
    outline: utilization    54.00 %
    outline: aspect         1.600 core,  1.600 die

After placement every setup endpoint is met at SS with 5% OCV and the
30 ps uncertainty, and hold is met at FF with ideal clocks::

    [INFO FLW-0951] path_summary: 538 endpoints under 50 ps in 5 groups
    worst slack max 22.8
    worst slack min 1.8
    Design area 24825 um^2 56% utilization.
    place_report: 126341 logic cells, 115481 LVT, 10860 SLVT (8.6%)

The path summary first listed failing endpoints only, of which there were
none. It was widened to every endpoint within 50 ps of failing, and the
detailed placement stage was run again with it, with the same figures. The
538 endpoints fall in five register groups::

    slack ps    ends levels  start -> end
        22.8     12     26  u_fit.mcount -> u_fit.qm_high
        25.5      9     27  u_fit.mcount -> u_fit.qm_low
        25.6    476     25  _242355_ -> u_hist.queue_increment
        30.8     20     27  u_fit.mcount -> u_fit.qmm_high
        37.8     21     31  u_fit.mcount -> u_fit.qmm_low

The first, fourth and fifth are M-step products in ``rlt_fit`` taken in one
stage. The third is the bin increment of ``rlt_hist`` (subtract, clamp and
write into the 32-entry queue), launched from a register that synthesis left
unnamed.

A global route estimate of the placed design had no overflow after two extra
iterations, with M2 the busiest layer at 41% of its tracks and 17% over all
layers. The track use of M2 to M7 in 10 um tiles around the keep-out (KK) is
below. The strips beside the keep-out and the tiles above it, where the bank
select and correction logic sit between B1 and B2, carry 35 to 45%, against
2 to 4% over the banks::

       3%   3%   3%  33%  33%  32%  28%   3%   3%   3%
       2%   2%   3%  36%   KK   KK  38%   3%   2%   2%
      23%  17%  15%  28%   KK   KK  37%  31%  33%  31%

=======================  ==============
Check                    Result
=======================  ==============
``check-floorplan``      Pass, scan chains skipped (unstitched)
``check-floorplan-bad``  The check failed as required
``signoff --early``      PARTIAL, lock, placement, sdc, constrained and exceptions pass
=======================  ==============

The design does not meet the size ceiling of the specification's limits
(100,000 cells): synthesis gives 128,785 cells and placement 126,341 logic
cells, against the planned 50,000. Clock tree, routing, DRC, drop analysis
and the shift-mode timing in the flow were not run.
