=================================================
r15 ECO release rounds against corner spacing
=================================================

r15 is the ECO stage of r14 run again on the routed database of r12, with
the detailed router's checker on the assembled wiring and the release of
the neighbours that it names into further routing rounds. It was stopped
after the repair session, because the question was answered there. Its
result was not signed off.

Cause
=====

Sign-off on r14 failed drc (M2.S.6 4, M3.S.6 10) and routing (corner
spacing on M2 8, on M3 16). Every marker lies between a net that the ECO
stage rerouted and a held neighbour::

    Corner Spacing/M3: _032628_ and _048023_ at 259.695 91.661 um
    Corner Spacing/M2: _007954_ and _041346_ at 123.397 68.139 um
    Corner Spacing/M3: scan_en and scan_out_gated_0 at 11.943 1.140 um

The routing session holds unchanged nets as special wiring, and the router
reported no violation. The pair at 259.695 91.661 um is the lower M3
enclosure of a VIA34 of ``_032628_`` and that of a VIA23 of ``_048023_``,
corner to corner 18 nm apart. The detailed router's checker
(``drt::check_drc``) was run on that window in three databases:

================================================  =======
Database                                          Markers
================================================  =======
Routing session output of r14, held nets special  0
Routing session output of round 3, both routed    0
Assembled database of r14, every net regular      1
================================================  =======

The shapes of both nets are the same in all three. The checker sees corner
spacing only on the assembled wiring, as sign-off does.

Trial
=====

The stage ran the checker after each round and released every held net
named in a marker::

    eco: routing round 1 took 321 s, 0 of 40 nets unrouted, 0 router violations
    eco: check of round 1 took 163 s, 24 markers on rerouted nets, 24 held nets in them
    eco: routing round 2 took 540 s, 0 of 64 nets unrouted, 0 router violations
    eco: check of round 2 took 448 s, 27 markers on rerouted nets, 1 held nets in them
    eco: routing round 3 took 781 s, 0 of 65 nets unrouted, 0 router violations
    eco: check of round 3 took 396 s, 27 markers on rerouted nets, 0 held nets in them
    eco: 65 nets routed again, 132714 held nets as input, 0 held nets differ

The checker found in round 1 exactly the 24 markers of sign-off's routing
check on r14. Released neighbours were routed again to the same place, and
the same corner-spacing pairs came back, now between two rerouted nets,
with one end-of-line keep-out and one metal spacing marker on ``net15458``
added. Timing after the rounds was +24.9 ps setup at SS and +6.2 ps hold at
FF in the ECO session.

Result
======

Release rounds do not remove the markers, because the routing session
cannot see them. They stay off (``ECO_CHECK_ROUNDS`` 0), and the checker
remains as a report of the markers on the assembled wiring. Routing the
changed nets in a session where every other net is regular wiring, which
the router would then see, was not tried. Corner spacing between ECO routes
and held wiring is open.
