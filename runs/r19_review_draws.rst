=========================================
r19 Further DRC and mutant draws on 1.0
=========================================

r19 repeats two sampled checks of the sign-off command on release 1.0
under further seeds, to see beyond the sign-off draw. The DRC draws ran on
r18's GDS, which sign-off had passed on 92 of the die's 459 windows, and the
mutant draws on the released RTL and testbench. The layout was not changed.

DRC
===

``make drc-draws`` ran ``signoff run signoff/hameln_rlt.toml --only drc
--seed N -j 10 --out build/signoff/drc_N`` for seeds 1 to 14, each in about
6.5 minutes, and counted after each draw the windows that all draws so far
had covered (``scripts/drc_windows.py``, from the window files that the
check leaves). The die is cut into 27 x 17 windows of 9.97 x 9.89 um. The
draws are listed below with the windows that each added.

==============  =======  =====  =======  ======  ===============  =============
Draw            Windows  New    Covered  Share   Judged markers   Stock markers
==============  =======  =====  =======  ======  ===============  =============
sign-off (r18)  92       92     92       20.0%   0                42,756
seed 1          92       66     158      34.4%   0                41,808
seed 2          92       52     210      45.8%   0                40,960
seed 3          92       31     241      52.5%   0                40,376
seed 4          92       24     265      57.7%   0                39,452
seed 5          92       15     280      61.0%   0                38,843
seed 6          92       13     293      63.8%   0                42,260
seed 7          92       8      301      65.6%   0                42,388
seed 8          92       12     313      68.2%   0                40,531
seed 9          92       6      319      69.5%   0                40,676
seed 10         92       7      326      71.0%   0                42,865
seed 11         92       4      330      71.9%   0                41,778
seed 12         92       4      334      72.8%   0                41,274
seed 13         92       1      335      73.0%   0                42,687
seed 14         92       5      340      74.1%   0                44,903
==============  =======  =====  =======  ======  ===============  =============

Every draw passed with no judged marker. The stock markers lie in the 16
or 17 rules that stock blocks break too (``V4.M5.AUX.2``, ``V7.M8.AUX.2``,
``V2.M3.AUX.2`` and the like), which the command does not judge.

After fifteen draws 340 windows (74.1%) have been checked, short of the
368 (four fifths) that were wanted, and the draws had nearly stopped
adding windows (1 to 7 from seed 9 on). The count's summary::

    22 windows lie wholly under the 8 macros or the 1 keep-out; 0 of them covered
    119 windows not covered: 22 under a macro or the keep-out, 97 elsewhere; 340 of the 437 other windows covered (77.8%)

Of the 97 other windows left, 78 lie in the columns that the macros
partly cover (columns 5 and 6 beside the first pair of histogram banks, 11
to 14 beside the second pair and the keep-out, 23 to 26 around the offset
banks) and most of the rest on the die's north row and west column. These
hold little wire, and the draw favours windows with more. They have not
been checked by any draw, so the die is not fully checked for DRC. No
marker was found, so the flow was not changed.

Mutants
=======

``signoff run signoff/hameln_rlt.toml --only mutants --seed N -j 2`` ran
for seeds 1 and 2 on commit 4e62c5a (the released RTL and testbench). Both
passed the bars, and nine mutants survived, listed below.

====  ====  ========================================================  ==================================
Seed  No.   Mutant                                                    Now
====  ====  ========================================================  ==================================
1     5     ``rlt_valley`` line 52, bit 6 of the constant in ``lo``   Caught, case fail
1     10    ``rlt_fit`` line 516, bit 3 of ``p2_hh`` stuck at 0      Caught, case multisweep
1     20    ``rlt_valley`` line 51, ``mean_high[10]`` stuck at 0      Caught, case fail
1     28    ``rlt_div`` line 47, ``s1_mant[1]`` stuck at 0            Caught, case multisweep
1     90    ``rlt_sched`` line 163, write-state exit inverted         Reading in the verification plan
1     107   ``rlt_hist_store`` line 498, ``inject_b`` load inverted   Caught, ``+test=errors``
2     1     ``rlt_fit_lane`` line 382, lane 1 ``resp_low`` bit 8      Caught, case multisweep
2     16    ``rlt_clock_gate`` line 12, lane gate enable stuck at 1   Reading in the verification plan
2     24    ``rlt_valley`` line 82, ``valley_fail`` reset to 1        Reading in the verification plan
====  ====  ========================================================  ==================================

The case fail now also fits a page whose states 1 and 2, and 5 and 6, lie
a fraction of a bin apart, so valleys fall at both ends of the valley
search range. The case multisweep also fits three sweeps of 256-beat
reads at 31 iterations, which puts over 21,000 counts into every
component. ``+test=errors`` commits between a double injection and the row
write that carries it. Each new check was first seen to fail on a scratch
copy of the RTL with its mutant applied, and every run passes on the
released RTL. The bench's twelve runs take 6.3 s (6.4 s before), and the
workload's figures are unchanged.

The draws were run again in r20 on commit 48f770a, which holds the new
checks. The figures before and after are listed below (all mutants caught,
and control mutants caught).

===================  ====================  ====================
Draw                 Before (4e62c5a)      After (48f770a)
===================  ====================  ====================
sign-off draw        27 of 30, 17 of 20    27 of 30, 17 of 20
seed 1               26 of 30, 18 of 20    30 of 30, 19 of 20
seed 2               27 of 30, 20 of 20    28 of 30, 20 of 20
===================  ====================  ====================

The three survivors left have no test at the ports that can catch them.
Their readings, with the six of the sign-off draw, are in the verification
plan, section 7.1. Each rests on reading and on simulations with every
output port compared in every cycle, not on a proof.
