==================
Hameln-RLT Runs
==================

Each run below went through the flow of ``flow/`` on the full design, and each
that decided something has a record in this folder. Timing is at SS with 5%
OCV and the locked uncertainty, hold at FF, both with ideal clocks before the
clock tree. Overflow is that of a global route estimate of the placed design.
Area is the placed design area (cells and macros) and its share of the core.

=====  ===========================  ==========  ==========  ========  ========  ========  =====  ===================
Run    Change                       Stage       WNS ps      TNS ns    Hold ps   Overflow  DRC    Area um2
=====  ===========================  ==========  ==========  ========  ========  ========  =====  ===================
r01    First synthesis, stock ABC   Placement   -337.2      -559.6    +1.5      0         --     25,280 (59%)
r02    Delay mapping (ABC_AREA)     Placement   +22.8       0         +1.8      --        --     24,825 (56%)
r03    Committed settings, base     Placement   +22.8       0         +1.8      0         --     24,825 (56%)
=====  ===========================  ==========  ==========  ========  ========  ========  =====  ===================

The synthesis and outline figures of the same runs are listed below.

=====  ==========  ==========  ===============  ============  ===========
Run    Cells       Area um2    Core um          Placed cells  SLVT placed
=====  ==========  ==========  ===============  ============  ===========
r01    118,991     23,022      262.2 x 163.9    130,202       8.2%
r02    128,637     23,617      265.7 x 166.1    126,341       8.6%
r03    128,785     23,651      265.7 x 166.1    126,341       8.6%
=====  ==========  ==========  ===============  ============  ===========

No run has reached the clock tree, so DRC is not counted yet. The placement of
r03 is shown in ``place.png``: cells in grey (LVT) and orange (SLVT), macros in
blue with their pin edge in red, the keep-out outlined in red.

Records:

- ``r01_stock_abc.rst``: the stock ABC script leaves ripple carries, -337 ps.
- ``r02_delay_mapping.rst``: the delay mapping meets placement timing.
- ``r03_base.rst``: the committed settings, checks and congestion at the
  keep-out.

A clean clone of commit 404c7bb ran the whole CI command in 22 minutes and
repeated r03 exactly (placed WNS +22.8 ps, TNS 0, 23,651 um2 synthesized).
