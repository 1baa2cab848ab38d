======================================
r22 Release 1.1 routing trials
======================================

r22 runs the ECO of release 1.1 on r21's database (release 1.0, rebuilt)
up to its routing, and tries three ways of routing the changed nets alone.
All steps ran with the scripts of commit b40ca08 in a checkout whose
``RELEASE_ROOT`` named r21's build folder.

Patch and placement
===================

The steps before routing gave the figures of their first runs again::

    patch.py: 656 cells added, 185 removed, 6 cones replaced, 1131 nets to route
    compare: 40988 of 40988 points proved, 0 differ, 0 undecided, 2 registers renamed
    place.py: 656 cells placed, chains [1669, 1669, 1669, 1668, 1668, 1668, 1668, 1668]
    repair.tcl: 15 scan connections, 35 buffers, 44 fill cells removed, 207 fillers inserted

``make eco-repair-timing`` times the repaired database on sign-off's
extraction of r21 with the changed nets estimated from placement. The new
flops' clock arrivals lie between those of clk and ring_clk:

=====================  ==========  ==========  ==========  ==========
Figure (ps)            SS func     SS shift    FF func     FF shift
=====================  ==========  ==========  ==========  ==========
Setup, whole block     +20.93      +920.51     +185.97     +958.79
Setup, new cells       +535.65     +4603.81    +702.15     +4631.22
Hold, whole block      +25.85      +14.30      +5.11       +2.07
Hold, new cells        +35.20      +35.20      +12.48      +12.48
=====================  ==========  ==========  ==========  ==========

No slew, capacitance or fanout limit is missed. ring_clk's register mean
is +7.1 ps from clk's at SS and +3.8 ps at FF, as in 1.0, and the new
flops' mean is 397.7 ps at SS and 230.9 ps at FF.

The repaired database has 1,204 nets whose pins differ from 1.0 (513 of
them with 1.0 wiring, the rest new). The frozen check of the sign-off
command, run on the repaired database against 1.0 with the except list of
``signoff/hameln_rlt_eco.toml``, passed ports, pins, pin order, outline,
placement and clock tree and gave ``cells_added=691 cells_removed=185
cells_resized=0 cells_moved=0``. Fill and decap cells are not counted by it.

Routing attempts
================

========  ==============================================  ==========  ==========================
Attempt   Method                                          Memory      Result
========  ==============================================  ==========  ==========================
1         Held: every other net as special wiring         22-24 GB    60 markers after 10
                                                                      iterations (stopped)
2         Stock router, every other net regular wiring    38-42 GB    DRT-1231 in iteration 2,
          (``make eco-route-incremental``)                            524 markers after 1
3         Held, with the 1,123 held nets whose M1 or M2   28 GB       10 markers after 16
          wiring crosses a new cell released                          iterations, all on M2
========  ==============================================  ==========  ==========================

Attempt 1 ran earlier, on a host that has since been replaced, with the
scripts committed in 4b1339b (``make eco-route``). Its logs were lost with
that host, and only its counts were kept: 4,003 markers after the first
iteration and 60 after the tenth (M2 shorts 50, end-of-line keep-out 6,
spacing 2), when the session passed a 24 GB guard and was stopped. Most
markers stood on new cells.

Attempt 2 keeps every other net as a regular net with its 1.0 wiring. The
router leaves nets with wiring alone in its first iterations and checks
every rule against them, corner spacing too, which the held wiring cannot
give. On eight threads the whole block took 38 to 41 GB. Markers fell from
3,518 after iteration 0 to 524 after iteration 1 (M2 shorts 118, M2
spacing 64, M1 spacing 47, M2 end of line 38), and then the router stopped::

    [ERROR DRT-1231] Pin u_fit.g_lane\[0\].u_lane.q2_state\[1\]\[12\]$_DFFE_PP_/SE does not have access point

The router computes pin access only for the pins of the nets that it has
to route. Once an iteration rips up a 1.0 net beside a marker, such a
pin has no access point and the session ends. The M1 spacing markers
after iteration 1 lie between new cells' pins and 1.0 wiring, the cause
that attempt 3 addresses.

Attempt 3 lists, with ``eco/release_over.py``, every held net with M1 or
M2 wiring (vias to them included) within 0.036 um of a new cell, because
such wiring covers the new cell's pins or every access point above them.
In 1.0 the router ran over filler and decap cells there, which have no
pins. The held session then routed 2,327 nets (1,204 changed and 1,123
released) among 130,933 held ones on eight threads in 35 minutes, at a
peak of 28 GB. The markers fell fast once the new cells' pins were free::

    markers after each iteration: 5698 1272 844 49 37 35 32 32 16 16 16 11 11 11 11 10
    [INFO FLW-0986] eco: 0 of 2327 nets unrouted, 10 router violations
    [INFO FLW-0952] route_assemble: 2327 nets routed again, 131150 held nets as input, 0 held nets differ

The ten markers are all on M2, seven end-of-line keep-outs, two metal
spacings and one short, at four places: (67.4, 35.2), (189.4, 67.9),
(193.2, 70.9) and (194.8, 69.2) um. Each names a pair of nets, one
routed again and one held. The routed wiring was read back into the
repaired database (``build/eco/route_release/routed.odb``) with every
held net's wiring as its input. A picture of the region by the ring node
with the new cells and the wiring of the nets routed again was drawn by
``make eco-picture`` from this database. ``runs/eco_region.png`` now holds
r23's picture of the whole-block route.

Neither the corner spacing against held wiring, which the router does not
check, nor the rest of sign-off has been run on this database, since the
finish and GDS step (``make eco-final``) has not run on it yet.

Open
====

- Ten router markers of attempt 3, each between a routed and a held net.
  Releasing the held partner of each marker for one more round is the
  next step of this method, with the sign-off's routing and DRC checks on
  the finished database to see corner spacing.
- If that round does not reach zero markers at sign-off, the two-pass
  whole-block route of the 1.0 ECO stage follows, with ``nets_rerouted``
  recorded without a bound.
- The counts of attempt 1 rest on figures kept from a lost log.
