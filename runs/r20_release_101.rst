===================================
r20 Release 1.0.1 on r18's database
===================================

r20 is the release run of 1.0.1, which changes no shape of the layout. In
a clean clone of commit 48f770a, build/ held hard links to the flow
results of r18 (release 1.0) and nothing else, and the following ran in
order: the whole sign-off run under ``--release``, the own target checks,
the two further mutant draws, and the hand-off with its checks and bad
inputs. The flow did not run.

Sign-off
========

``signoff run signoff/hameln_rlt.toml -j 8 --release`` took 24.4 minutes,
with the locked limits compared and ``signoff/pending`` empty::

    PASS  bench        16 of 16 items passed, 128 s
    PASS  coverage     3 of 3 items passed, 149 s
    PASS  slack        36 of 36 items passed, 565 s
    PASS  clocks       16 of 16 items passed, 1075 s
    PASS  gatesim      24 of 24 items passed, 1208 s
    PASS  drc          3 of 3 items passed, 1421 s
    PASS  mutants      2 of 2 items passed, 1453 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hameln_rlt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Of the report's 101 figures, 100 equal r18's, the testbench of 1.0.1
included (coverage 99.14% of lines and 99.16% of branches, mutants 90% and
85% of the sign-off draw). The other is the RTL simulation's run time. The
own target checks all passed: fit read latency 4 cycles, reset simulation
SIM PASS, scan shift simulation SCAN PASS, floorplan check (SLVT 7.0%),
clock report (ring_clk +7.1 ps at SS and +3.8 ps at FF from clk) and
hottest window (0.00 um from the keep-out).

Mutant draws
============

The two further draws of r19 ran again on this commit, side by side with
the hand-off (``--only mutants --seed N -j 4``)::

    seed 1: PASS  mutants  100 % (at least 85), 30 of 30 caught; control 95 % (at least 70), 19 of 20 caught
    seed 2: PASS  mutants  93.333 % (at least 85), 28 of 30 caught; control 100 % (at least 70), 20 of 20 caught

The survivors are the three whose readings the verification plan gives
(section 7.1): the scheduler's write-state exit (seed 1), and the lane
clock gate's enable and the reset value of ``valley_fail`` (seed 2).

Hand-off
========

``make handoff`` with ``HANDOFF_RUN`` naming r18 as the run that made the
database, then ``make handoff-check`` and ``make handoff-check-bad``.

The 18 views were built in 19.8 minutes and checked in 7.7 minutes, and the
bad inputs took 53 s::

    abstract: die 269.136 x 168.210 um, 411 pins
    netlists: 298640 instances, 165391 of them fill, tap or decap (15 masters)
    check_lef: all checks passed
    check_netlist: all checks passed
    check_gds: all checks passed
    func_SS: 744 passed, 0 failed
    func_FF: 744 passed, 0 failed
    shift_SS: 776 passed, 0 failed
    shift_FF: 776 passed, 0 failed

The manifest names the run (r18, ``make signoff`` with ``signoff
--release`` at f5f21ba), commit 48f770a with no local change, and the
database ``build/flow/results/asap7/hameln_rlt/eco/6_final.odb`` (sha256
71416ab656765fec...). The GDS, LEF, both netlists, both SDC files and the
scan chain list have the checksums of r18's views. The SPEF files differ
from r18's in their date line alone. The eight models are new, and a first
build of them on commit 13375d1 gave the same eight files byte for byte.

The timing models are checked in a wrapper with the flat session's port
budgets, the late model read for setup and the early one for hold. Each
model's difference from flat timing is listed below (model less flat, ps,
bounds -30 and +5).

=========  ==============  ==============  =======
View       Setup           Hold            Ports
=========  ==============  ==============  =======
func SS    -2.6 to 0.0     0.0 to +2.0     744
func FF    -1.2 to 0.0     0.0 to +1.1     744
shift SS   -2.6 to 0.0     0.0 to +2.0     776
shift FF   -1.2 to 0.0     0.0 to +1.1     776
=========  ==============  ==============  =======

The largest setup differences are on ``lookup_rsp_offsets``, whose output
tables are steepest at the 10 fF load. The bad inputs all failed as they
must: one clock-to-output arc of the late func SS model slowed by a
quarter (``lookup_rsp_valid`` setup 126.0 ps pessimistic), the model
writer's own arcs as release 1.0 carried them (667 of 744 port checks
fail, ``s_axis_tready`` hold 82.8 ps and the reset ports' setup up to
366.8 ps optimistic), and the LEF, netlist and GDS cases.

Not checked
===========

No TT model is written, and the three SPEF views are one extraction. The
DRC deck ran on the sign-off draw's 92 windows here; the fourteen further
draws of r19 bring the windows checked to 340 of 459.
