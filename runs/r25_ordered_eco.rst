======================================
r25 ECO steps in a defined order
======================================

r25 builds release 1.1.1, the ECO of release 1.1, with the scripts of
commit fcf2583 in the working checkout on r21's database of release 1.0
(sha256 ``71416ab656765fec...``, named by ``RELEASE_ROOT``). r26 started
the same build from a clean clone of that commit as the release run. Both
ran on a host that was later replaced, which took their build folders and
r21's database with it. The figures below were read from the build logs
while the runs were going.

Cause
=====

Two builds of one commit gave different binary databases in r23 and r24,
and different routes (+9.7 and +20.5 ps setup at SS). ``eco/patch.py``
swept dead gates in the order of a Python set of net names. A set of
strings is ordered by the string hash, which Python seeds anew in each
process, so the destroy order changed from run to run, and the placement
and repair steps reused the freed object ids in that order. The set of
anchor cells held odb objects, which hash by object id, and those ids
moved with the sweep. The names, connections and places were the same, so
the DEF did not show it.

Fix
===

Commit fcf2583 takes the nets, driver cells and anchor cells of
``eco/patch.py`` by name, and ``eco/place.py`` tries the start sites of a
hole in site order. The hash seed is left unset, so that a further
dependence on it would show as a difference between two builds. Every other
place that the ECO build runs through and that walks a set, a map, a
directory listing, a Tcl array or a make wildcard is listed in
``r25_order_audit.rst`` with the order it now follows. None of them
decides a database any longer. Three further points came out of that
listing and are fixed in commit 35cdd31 or handled by the comparison:

- The changed-register list opens with comment lines that name the
  netlists by absolute path and give the run time. The patch step skips
  them, and ``make eco-repeat`` now compares the list without them.
- The thread count of the whole-block route was set with ``?=`` and could
  be taken from the environment. It is now fixed at 12.
- The GDS headers carry the time of writing. ``make eco-repeat`` hashes
  the twelve date words of each library and structure header as zeros.

Steps before routing under four hash seeds
==========================================

``make eco-patch eco-place eco-repair`` was run four times on one input,
with ``PYTHONHASHSEED`` unset and set to 1, 12345 and 7. Before the fix the
three databases differed between seeds 1 and 12345. After it, each step
wrote one database under every seed. The number of cells, nets and placed
sites is that of the unsorted scripts, and only the order of the removed
cells in ``patch_report.txt`` changed (name order within each sweep round).

==============  ====================================  =======================
Database        sha256 under every seed (first 8)     Before the fix
==============  ====================================  =======================
patched.odb     ``03821abd``                          differs between seeds
placed.odb      ``5e04d00e``                          differs between seeds
repaired.odb    ``924bf5bd``                          differs between seeds
==============  ====================================  =======================

Build
=====

``make eco-build`` ran in 73 minutes. Its counts are those of 1.1::

    compare: 27601 of 27607 points proved, 6 differ, 0 undecided, 2 registers renamed
    patch: 656 cells added (17 flops, 639 gates), 185 removed
    eco-check: 40988 of 40988 points proved
    repair: 35 buffers on 15 scan connections
    [INFO GRT-0014] Routed nets: 1204
    markers after each iteration: 37366 5404 3538 116 17 0
    [INFO FLW-0986] eco: 0 router violations

The whole-block route cleared the wiring of 132,056 nets and routed them
in six iterations on twelve threads, in 3,028 s with a peak of 41.5 GB.
The final database of variant eco11 has the sha256
``4cabcf0c02764ad8...``, equal to that of the routed database.

r26, the release run from a clean clone, wrote patched, placed and
repaired databases equal to r25's by sha256 and was in the first iteration
of its route when the host was replaced. r25's final DEF and GDS sums were
not read before that, and neither run was signed off. r27 rebuilt 1.0's
database on the new host and repeated the build from a clean clone.
