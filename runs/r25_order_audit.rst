==============================================
r25 Iteration order in the ECO build
==============================================

1 Build
=======

Release 1.1.1 is built by ``make eco-build`` as a functional ECO on the
final database of 1.0. The build runs ``eco-base``, ``eco-src``,
``eco-synth``, ``eco-patch`` (which first makes ``changed.txt``, the work of
``eco-changed``), ``eco-check``, ``eco-place``, ``eco-repair``,
``eco-reroute`` and ``eco-final``. The last one runs the stock ``do-finish``
and ``do-gds`` steps in variant ``eco11``. The build must repeat byte for
byte.

This audit lists every place in that build where the code walks a container
whose order could differ between two processes. It covers the clone at
commit fcf2583, which sorts the dead-gate sweep, the driver check and the
anchor average of ``eco/patch.py`` and the candidate starts of
``eco/place.py``. Nothing in the clone was changed and the flow was not run.
The container behaviour quoted below comes from small Python, OpenROAD
Python, tclsh and make snippets (section 3).

"Database order" means the order in which odb returns objects
(``getInsts``, ``getNets``, ``getITerms``, ``getRows``). It follows the
object ids, so it repeats when the input database and every edit before it
repeat. Yosys JSON order is the order in which Yosys writes a netlist, which
is the same for the same netlist and Yosys version.

2 Iterations
============

Every place found is listed below in the order of the build, with the order
that applies at fcf2583 and what that order decides.

.. list-table::
   :header-rows: 1
   :widths: 18 27 27 28

   * - File and line (at fcf2583)
     - What is iterated
     - Order now
     - Effect on the database or reports
   * - ``eco/eco.mk:10``
     - ``$(wildcard eco/$(ECO_REL)/release.mk)``
     - Existence test
     - None
   * - ``eco/eco.mk:21``
     - ``$(wildcard eco/1.1/*.patch)``
     - ``$(sort)``, by name in byte order
     - Order in which the patches apply to the copy (model, rtl, run, tb). Fixed
   * - ``eco/eco.mk:28-36``
     - Patch list in ``eco_apply``
     - List from line 21
     - None beyond line 21
   * - ``eco/eco.mk:40``
     - ``cp -r $(ECO_COPY)``
     - List in file order
     - None
   * - ``eco/eco.mk:56-63``
     - ``files``, ``inc`` and ``model`` of ``design.json``
     - List in file order
     - The copy's ``design.json`` keeps the list order
   * - ``eco/eco_flow.mk:65-66``
     - ``files`` of ``design.json`` for ``VERILOG_FILES``
     - List in file order
     - Read order of the RTL in synthesis. Fixed
   * - ``eco/eco_flow.mk:77``
     - ``$(wildcard rtl/*.sv)`` as prerequisites, without ``$(sort)``
     - Sorted by GNU make 4.4.1
     - None, prerequisites only
   * - ``eco/eco_flow.mk:80``
     - Shell glob ``rtl/*.sv`` for ``cp -p``
     - Sorted by bash under ``LC_COLLATE``
     - None, each file is copied once
   * - ``eco/eco_flow.mk:81``
     - ``$(ECO_PATCH)``
     - List from ``release.mk`` (one patch)
     - None
   * - ``eco/eco_flow.mk:461-462``
     - Changed nets for ``reroute/route_nets.txt``
     - File order of ``repair/changed_nets.txt``
     - Order of ``route_nets.txt``, a list for the region picture
   * - ``eco/eco_flow.mk:463``
     - Shell glob ``reroute/*.log`` for ``grep -h``
     - Sorted by bash under ``LC_COLLATE``
     - Console output only
   * - ``eco/eco_flow.mk:487``
     - Shell glob ``6_*`` for ``rm -f``
     - Sorted by bash
     - None
   * - ``flow/scripts/platform.sh:19``
     - ``find -name ... -print -delete``
     - Directory order
     - Console listing only
   * - ``flow/scripts/platform.sh:26-31``
     - ``grep -rl`` and the glob ``lib/NLDM/*.gz``
     - Directory order, and bash order under ``LC_COLLATE``
     - Error message only
   * - ORFS ``Makefile:204`` (``do-klayout``)
     - ``$(wildcard platforms/asap7/*map)``, without ``$(sort)``
     - Sorted by GNU make 4.4.1, and empty because asap7 has no map file
     - None, ``klayout.lyt`` names no map file
   * - ORFS ``scripts/variables.mk:188-192``
     - ``RESULTS_ODB`` and the other result wildcards
     - ``$(sort)``
     - None
   * - ORFS ``util/genElapsedTime.py:45``
     - ``Path.glob("**/*.log")``
     - ``sorted()``
     - Console output only
   * - ``eco/netlist.py:36``
     - ``glob.glob`` of each Liberty pattern
     - ``sorted()`` by path
     - Read order of the Liberty files in Yosys. Fixed
   * - ``eco/netlist.py:65-66``
     - Ports of every cell from the Yosys JSON
     - Yosys JSON order, lookups only
     - None
   * - ``eco/netlist.py:71-90``
     - ``logic``, a set of cell names
     - Set, membership only (``patch.py``, ``compare.py``, ``support``)
     - None
   * - ``eco/netlist.py:73``
     - ``types``, a set of Yosys primitive names
     - Set, tested with ``any()``
     - None
   * - ``eco/netlist.py:78-89``
     - ``driven`` and ``inputs``, sets of bits
     - Set, membership only
     - None
   * - ``eco/netlist.py:116-138``
     - Ports, cells and netnames of the netlist
     - Yosys JSON order
     - ``Graph.names`` keeps the first name met for a bit (a public name
       wins over a ``$`` name). These names are given to the nets that
       ``patch.py`` creates. Fixed for the same netlist
   * - ``eco/netlist.py:152-166``
     - ``found`` and ``seen`` in ``support()``
     - Sets. ``found`` is returned for an intersection, ``seen`` is
       membership only
     - None
   * - ``eco/compare.py:64-85``
     - ``graph.driver`` and ``graph.loads``
     - Dict in netlist order
     - Order of the assigns in ``miter.v``. No effect on the verdicts
   * - ``eco/compare.py:100-118``
     - Lone registers, ``shared`` (set of names) and ``signatures``
       (dict keyed by frozensets of names)
     - Dict insertion order, which is the register order of the netlist.
       The set is intersected and the frozensets are equality keys only
     - Order of the ``renamed`` lines in ``compare.txt`` and
       ``changed.txt``. Fixed
   * - ``eco/compare.py:127-131``
     - Intersections, differences and the union of point names
     - ``sorted()`` by name
     - Input and output numbering of the miter. Fixed
   * - ``eco/compare.py:156``
     - Set of bits
     - ``sorted()`` (integers)
     - Wire declarations of the miter
   * - ``eco/compare.py:166``
     - ``graph.cells``
     - Yosys JSON order
     - Gate order in the miter
   * - ``eco/compare.py:289-294``
     - Verdicts of each register (set of strings) and ``status``
     - Set, membership and equality only. Dict insertion order
     - None, the file is written sorted (next row)
   * - ``eco/compare.py:304-306``
     - Registers of each kind
     - ``sorted()`` by name
     - Line order of ``changed.txt``, which ``patch.py`` reads in that order
   * - ``eco/patch.py:57``
     - ``graph.cells`` into ``registers``
     - Yosys JSON order, lookups only
     - None
   * - ``eco/patch.py:61-72``
     - Lines of ``changed.txt``
     - File order
     - Creation order, and so the ids, of the new flops and their nets
   * - ``eco/patch.py:91-93``
     - ``getInsts()`` into ``cut_cells``
     - Database order, lookups only
     - None
   * - ``eco/patch.py:142-147``
     - Ring node flops
     - Database order, summed
     - Ring centre. The coordinates are halves of integers, so the sum is
       exact in any order
   * - ``eco/patch.py:156-163``
     - Leaf buffers of the ring flops, nearest one taken with ``min()``
     - Dict in database order, a tie goes to the first
     - Clock net of the new flops. Fixed
   * - ``eco/patch.py:169``
     - Ring flops, nearest one taken with ``min()``
     - Database order
     - Scan enable net of the new flops. Fixed
   * - ``eco/patch.py:200-215``
     - ``cone`` (set of cell names), ``seen`` (set of bits), ``pending``
     - ``cone`` is read only through ``sorted()``. ``seen`` is membership
       only. ``pending`` is a list
     - None
   * - ``eco/patch.py:259-273``
     - Cone gates and their pins
     - ``sorted()`` by cell name, pins in Yosys JSON order
     - Creation order and ids of the cone gates and their nets. Fixed
   * - ``eco/patch.py:276-287``
     - Changed and new registers
     - File order of ``changed.txt``
     - Order in which D pins are reconnected
   * - ``eco/patch.py:102, 135, 283, 285, 334``
     - ``touched``, a set of net names
     - Read only through ``sorted()`` at lines 316-319, 344, 364 and 417
     - See those rows
   * - ``eco/patch.py:296``
     - ``new_names``, a set of cell names
     - Set, membership only
     - None
   * - ``eco/patch.py:316-338``
     - Dead-gate sweep. ``candidates`` (set of net names) and ``drivers``
       (dict built from it)
     - Nets sorted by name, then gates sorted by cell name, in each round
       (fcf2583)
     - Destroy order of gates and nets, and with it the reuse of freed
       ids. Before fcf2583 this followed ``PYTHONHASHSEED`` and changed
       ``patched.odb`` and every database after it
   * - ``eco/patch.py:329-338``
     - Pins of a removed gate
     - Master pin order
     - Destroy order of its nets. Fixed
   * - ``eco/patch.py:344-353``
     - Driver check over ``touched``
     - ``sorted()`` by net name (fcf2583)
     - Which failing net the error names first. None on the database
   * - ``eco/patch.py:363-370``
     - ``anchors``, cells on the touched nets
     - Dict by cell name, summed in name order (fcf2583)
     - Anchor line of ``patch_report.txt``. The sum is exact in any order
   * - ``eco/patch.py:375-382, 392``
     - ``occupied`` (dict of lists by row)
     - Keyed lookups, intervals set flags
     - None
   * - ``eco/patch.py:384, 444``
     - Free sites per radius
     - Order of the ``SITE_RADII`` tuple
     - None
   * - ``eco/patch.py:409``
     - Masters of fill and tap cells (set)
     - ``sorted()``
     - ``write_verilog -remove_cells``. None
   * - ``eco/patch.py:417``
     - Touched nets that survive
     - ``sorted()``
     - Report lines
   * - ``eco/patch.py:447-450``
     - ``Counter`` of masters added and removed
     - ``sorted()``
     - Report lines
   * - ``eco/patch.py:453-457``
     - ``added``, ``removed``, ``redriven``
     - Creation order and sweep order
     - Report lines, in name order within each sweep round
   * - ``eco/place.py:87-92``
     - Unplaced cells
     - ``sorted()`` by name
     - Order of the target sweeps, placement ties and leaf spread
   * - ``eco/place.py:91, 544``
     - ``new_names``, a set of cell names
     - Set, membership only, written ``sorted()``
     - ``place/new_cells.txt`` in name order
   * - ``eco/place.py:94-99``
     - Ring node flops
     - Database order, summed
     - Ring centre
   * - ``eco/place.py:107-140``
     - Pins of each new cell and the pins of each of its nets
     - Master pin order and database order, float sums in that order
     - Target of each new cell. Fixed for a repeated database
   * - ``eco/place.py:157-214``
     - Rows, cells and blockages of the window
     - Database order. Fill sorted by first site (204), fixed intervals
       sorted (207)
     - Holes of each row
   * - ``eco/place.py:227-237``
     - Candidate starts in a hole (set of integers)
     - ``sorted()`` by site (fcf2583)
     - A tie now goes to the lowest site. Before fcf2583 the set held
       integers, whose order does not depend on ``PYTHONHASHSEED``
   * - ``eco/place.py:242-264``
     - New cells, rows
     - Cells by width and then name. Rows by distance with a stable sort,
       ties in database order
     - Site of each new cell
   * - ``eco/place.py:278-289``
     - ``under``, fill under the new cells (dict by name)
     - Insertion order, new cells by name and fill by site
     - Destroy order of that fill. ``removed_fill`` is ``sorted()``
   * - ``eco/place.py:292-299``
     - Cells to lock
     - Database order
     - None, status only
   * - ``eco/place.py:300``
     - ``getLocation()`` before and after legalization
     - Lists of integers compared by value
     - Legalization count in the report
   * - ``eco/place.py:315-338``
     - Leaves (dict), flop and leaf pairs, changed leaves
     - Pairs ``sorted()`` by distance, flop name and leaf name. Changed
       leaves sorted by distance, ties in database order
     - Clock and scan enable leaf of each new flop, report tables
   * - ``eco/place.py:349-357``
     - ``clock_leaves`` and ``enable_leaves``
     - Dict in database order
     - As the row above
   * - ``eco/place.py:355, 423, 427``
     - ``touched``, a set of net names
     - Set, written ``sorted()`` at line 601
     - Report lines
   * - ``eco/place.py:379-412``
     - ``seen`` and ``visited``
     - Sets, membership only
     - None
   * - ``eco/place.py:452``
     - Nearest new flop with ``min()``
     - Distance, ties in name order
     - Order of the new flops in chain 5
   * - ``eco/place.py:483``
     - Permutations of the short chains
     - Sorted chain indices, the first cheapest wins
     - Balance moves
   * - ``eco/place.py:516-517``
     - Fill masters (set)
     - ``sorted()``
     - Master list of ``filler_placement``
   * - ``eco/place.py:520, 580``
     - ``Counter`` of inserted fill
     - ``sorted()``
     - Report line
   * - ``eco/place.py:529-541``
     - Pin sets of each net (dict of frozensets)
     - Frozensets compared for equality only, names ``sorted()``
     - ``place/changed_nets.txt`` in name order
   * - ``eco/place.py:594-600``
     - Scan connections
     - Program order
     - Report lines and wire sums
   * - ``eco/repair.tcl:49-65``
     - Changed nets and the pins of each
     - File order (``place.py`` writes it sorted), then database order
     - Order of the long connections and so the buffer names
       (``eco11_scan_<index>_<step>_``)
   * - ``eco/repair.tcl:122-129``
     - ``row_spans``, a Tcl dict
     - Insertion order, keys ``lsort -integer``
     - None
   * - ``eco/repair.tcl:132-150``
     - ``cells`` and ``decaps``, Tcl dicts
     - Keyed lookups, intervals ``lsort -integer -index 0`` (stable)
     - Site search
   * - ``eco/repair.tcl:163-180``
     - Candidate starts of a buffer
     - List order, the first cheapest wins
     - Buffer sites
   * - ``eco/repair.tcl:233-264``
     - ``getInsts()`` for fill under the buffers
     - Database order. Buffer boxes ``lsort -command`` by ``xMin``
     - Destroy order of fill, order of ``removed_fill.txt`` and of the gaps
   * - ``eco/repair.tcl:268-279``
     - Gaps beside the buffers
     - List order, names from a counter
     - Names and ids of the new fillers
   * - ``eco/lists.tcl:13-16, 26-35``
     - Lines of a list file
     - File order
     - None
   * - ``eco/reroute_prepare.tcl:60-67``
     - Changed nets
     - File order
     - Order in which wires and guides are dropped
   * - ``eco/reroute_prepare.tcl:75-80``
     - ``getNets()``
     - Count only
     - None
   * - ``flow/scripts/eco_reroute.tcl:98-103``
     - ``getNets()``, every signal wire destroyed
     - Database order
     - Freed wire ids. Fixed for a repeated database
   * - ``flow/scripts/eco_reroute.tcl:114``
     - ``FILL_CELLS``
     - Platform list order
     - Master list of ``filler_placement``
   * - ``/opt/signoff/sdc.tcl:10-15`` (sourced by ``constraints/func.sdc``)
     - ``sta::all_registers -clock_pins`` into a Tcl dict
     - OpenSTA pin set, ordered by pin id (``PinIdLess`` in the OpenSTA
       source, not measured here), kept by the dict
     - Runs only with ``::clock_tree_built`` set, which in this build is the
       final report (``read_constraints.tcl``)
   * - ``/opt/signoff/sdc.tcl:87-88``
     - Latencies of each corner
     - Dict order, float sum in that order
     - Mean clock arrival
   * - ``/opt/signoff/sdc.tcl:129-137``
     - Registers ranked by distance from the mean
     - ``lsort`` by full pin name, then stable ``lsort -real``
     - Reference pin of the port delays in the final timing reports. No
       effect on the database, DEF or GDS
   * - ORFS ``scripts/util.tcl:94-96``
     - Tcl ``glob`` of SDC files
     - ``lsort -decreasing -dictionary``
     - None, ``find_sdc_file`` is not called in this build
   * - ORFS ``scripts/final_report.tcl:40, 49``
     - ``dict for`` over the supply voltage settings
     - Order of the setting
     - Report only
   * - ORFS ``util/def2stream.py:50-126``
     - Cells of the layout, ``in_files``
     - KLayout cell index order, ``GDS_FILES`` list order
     - GDS structure order. Fixed

The rows of ``eco/compare.py`` and ``eco/netlist.py`` apply to both
``eco-changed`` and ``eco-check``. No Tcl ``array names`` or ``array get``
is walked in this build. The only
array, ``::clock_arrival::chosen`` in ``/opt/signoff/sdc.tcl:138``, is
written and never read here.

2.1 Comparison of database objects
----------------------------------

No ECO script at fcf2583 holds odb objects in a set, sorts them or compares
them by id or address. The comparisons that remain are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File and line
     - Comparison
   * - ``eco/place.py:127``
     - Instances compared by name
   * - ``eco/place.py:300``
     - Locations compared as lists of integers
   * - ``eco/place.py:344``
     - Type test with ``isinstance``
   * - ``eco/repair.tcl:52``, ``eco/reroute_prepare.tcl:63``,
       ``flow/scripts/eco_reroute.tcl:99``
     - Handle tested against ``NULL``
   * - ``eco/repair.tcl:253``
     - Buffer boxes sorted by ``xMin``, never by handle
   * - ``/opt/signoff/sdc.tcl:15, 129-137``
     - Pin handles (strings that hold addresses) are dict keys, walked in
       insertion order and ranked by pin name

Before fcf2583, ``patch.py`` held the anchor cells in a set of ``dbInst``
objects. In the installed OpenROAD (26Q2) the Python binding compares two
objects by their C++ pointer and hashes them as
``hash((getObjectType(), getId()))``. Such a set therefore followed the
database ids, not the address or ``PYTHONHASHSEED``. The ids themselves
moved with the sweep order, so the anchor order moved with it. The average
did not, since it is an exact sum. A binding without these methods would
hash by proxy identity and keep one entry per proxy, so odb objects should
stay out of sets and sort keys in new code.

3 Container Behaviour
=====================

The checks below were run with the installed tools to confirm the orders
quoted in section 2.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Python 3.11 set of 12 net-like strings under ``PYTHONHASHSEED`` 1
       and 12345
     - Two different orders
   * - Python set of seven integers, some negative, under the same seeds
     - One order
   * - Python dict keyed by frozensets, under the same seeds
     - Insertion order both times
   * - OpenROAD 26Q2 Python, two proxies of one ``dbNet``
     - Not the same object, equal, equal hash, one entry in a set
   * - OpenROAD 26Q2 Python, set of eight nets under seeds 0, 1 and 12345,
       and in three runs with address randomization on
     - One order every time. The bytecode of ``__hash__`` is
       ``hash((self.getObjectType(), self.getId()))``
   * - OpenROAD 26Q2 Python, ``dbNet`` destroyed and a new net created
     - The new net takes id 1 and the first place in ``getNets()``
   * - OpenROAD 26Q2 Python, ``<`` between two nets
     - ``TypeError``, so odb objects cannot be sort keys
   * - OpenROAD 26Q2 Python, ``dbInst.getLocation()``
     - A list of two integers
   * - tclsh 8.6.16 ``dict lappend`` on keys 300, 100, 200
     - ``dict keys`` gives 300 100 200
   * - tclsh 8.6.16 ``array set`` of zz aa mm bb qq
     - ``array names`` gives bb zz qq mm aa
   * - tclsh 8.6.16 ``lsort -real -index 0`` with two equal keys
     - Input order kept for the equal keys
   * - GNU make 4.4.1 ``$(wildcard *.map)`` on seven files whose directory
       order is not sorted
     - Sorted output

4 Remaining Risks
=================

The places below can still change a database, DEF, GDS or report from one
process to the next.

1. ``changed.txt`` holds the absolute paths of both netlists and the wall
   time of the comparison in its header (``eco/compare.py:280-283`` and
   ``301-303``). The file changes from run to run, and always between two
   checkouts. ``make eco-repeat`` compares it byte for byte
   (``eco/eco_flow.mk:540``), so its ``changed`` row will read ``differs``
   even when the register lists agree. The database is not affected,
   because ``patch.py`` skips comment lines (``eco/patch.py:63``). The same
   header is written to ``changed/compare.txt`` and ``check.txt``, which
   are not compared. It could be fixed by writing the paths relative to
   the root and leaving the time out of ``changed.txt`` (the console line
   can keep it), or by having ``repeat_compare.py`` skip comment lines of
   text lists.

2. Only ``patched.odb``, ``placed.odb`` and ``repaired.odb`` have been shown
   to repeat across ``PYTHONHASHSEED`` values, by the check named in the
   fcf2583 commit. No run since fcf2583 compares synthesis,
   ``changed.txt``, ``reroute/routed.odb``, ``6_final.odb``, ``6_final.def``
   or the GDS. After ``repaired.odb`` the order comes from OpenROAD itself
   (global route on ``ECO_ROUTE_THREADS``, default 4, detailed route on
   ``ECO_REROUTE_THREADS``, default 12, filler placement, final report) and
   from KLayout. No order dependency was found in the project code of these
   steps, but the C++ tools were not read. Both thread counts are set with
   ``?=``, so the environment can change them and with them possibly the
   route. The risk can be closed by two clean builds under different
   ``PYTHONHASHSEED`` values, compared with ``make eco-repeat``. Setting the
   thread counts with ``:=`` would keep an environment variable from
   changing the route.

3. The GDS holds the time of writing in its library and structure headers,
   so every GDS differs from the one before. ``eco/repeat_compare.py``
   masks these 24 bytes for the comparison. It could be fixed by writing
   the GDS with KLayout's ``gds2_write_timestamps`` option off, which needs
   a project copy of the stock merge step, or by zeroing the dates after
   ``do-gds``.

The reference pin chosen in ``/opt/signoff/sdc.tcl`` follows the pin ids
and the pin names, and the ids repeat once the patch repeats, so it is not
listed as a risk.

5 Files and Targets
===================

The make targets and files below were read in full unless a part is named.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Group
     - Read
   * - Make targets
     - ``eco-build``, ``eco-base``, ``eco-src``, ``eco-synth`` with
       ``flow-platform`` and ``$(ECO_RTL)/patched``, ``eco-changed`` with
       its file rule, ``eco-patch``, ``eco-check``, ``eco-place``,
       ``eco-repair``, ``eco-reroute``, ``eco-final``
   * - Make files
     - ``Makefile``, ``eco/eco.mk``, ``eco/eco_flow.mk``,
       ``eco/1.1/release.mk``, ``flow/flow.mk``, ``flow/config.mk``,
       ``own_libs`` in ``scripts/own_checks.mk``
   * - ECO scripts
     - ``eco/compare.py``, ``eco/netlist.py``, ``eco/patch.py``,
       ``eco/place.py``, ``eco/repair.tcl``, ``eco/lists.tcl``,
       ``eco/reroute_prepare.tcl``, ``eco/watch.sh``,
       ``eco/repeat_compare.py`` (for the comparison of risk 1)
   * - Flow scripts and constraints
     - ``flow/scripts/eco_reroute.tcl``, ``platform.sh``, ``keep_sdc.tcl``,
       ``synth_memory.tcl``, ``set_rc.tcl``, ``read_constraints.tcl``,
       ``constraints/func.sdc``, ``/opt/signoff/sdc.tcl``
   * - Stock ORFS
     - ``Makefile`` (``synth``, ``do-finish``, ``do-gds`` and the KLayout
       steps), ``scripts/load.tcl`` (``load_design``), ``scripts/util.tcl``
       (``find_sdc_file``, ``find_physical_only_masters``,
       ``orfs_write_db``), ``scripts/density_fill.tcl``,
       ``scripts/final_report.tcl`` (lines 1-60), ``util/def2stream.py``,
       ``util/generate_klayout_tech.py``, ``platforms/asap7/config.mk``
       (library, GDS and fill lists), ``platforms/asap7/fastroute.tcl``

The make targets and files below were not read, or were only searched for
globs, sets and sorts.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Group
     - Not read
   * - Make targets
     - ``flow-eco`` and the whole 1.0 flow, which ``eco-base`` runs only
       when the base database is absent, and every target outside
       ``eco-build`` (``eco-timing``, ``eco-repair-timing``, the
       ``eco-route`` targets, ``eco-release-*``, ``eco-picture``,
       ``eco-repeat``, ``signoff-eco``, ``eco-own-targets`` and the ``-bad``
       cases)
   * - ECO and flow scripts
     - ``eco/check_place.py``, ``frozen_except.py``, ``region_picture.py``,
       ``release_markers.py``, ``release_over.py``, ``spef_filter.py``,
       ``timing.tcl``, ``route_prepare.tcl``, ``route_assemble.tcl``,
       ``route_incremental.tcl``, and the flow scripts of the 1.0 ECO stage
       (``eco.tcl``, ``eco_def.tcl``, ``eco_rc.tcl``, ``eco_extract.tcl``,
       ``eco_route.tcl``, ``eco_clock.tcl``, ``port_buffers.tcl``) and of
       the base stages
   * - Included make files
     - ``flow/size.mk``, ``flow/read_path.mk``, ``tests/reset/reset.mk``,
       ``tests/scan/scan.mk``, ``flow/handoff.mk``, ``flow/picture.mk``,
       ``scripts/drc_draws.mk``, ``flow/liberty.mk`` and the rest of
       ``scripts/own_checks.mk``, searched only. Their wildcards and shell
       calls set their own variables, which this build does not use
   * - Stock ORFS and tools
     - ORFS synthesis scripts (``synth*.tcl``, ``yosys*.tcl``),
       ``read_liberty.tcl``, ``deleteRoutingObstructions.tcl`` and
       ``report_metrics.tcl``, searched only. The rest of
       ``final_report.tcl``. The C++ of OpenROAD (global and detailed route,
       detailed and filler placement, resizer, odb and its writers), Yosys,
       ABC and KLayout
