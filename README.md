# Hameln-RLT

Hameln-RLT (`hameln_rlt`) is the read-level tracking engine of the SSD
controller: one flat block on ASAP7 at 1.0 GHz with eight SRAM macros. The
channel sequencer streams sample reads at stepped reference voltages on a
256-bit AXI4-Stream port. The engine popcounts them into 64-bin histograms for
32 block slots, held with SEC-DED on four 256x128 banks, fits an
eight-component Gaussian mixture to a slot by fixed-point
expectation-maximization on four component lanes, and writes the seven valleys
as 8-bit read offsets into a table of 1,024 block groups on four 256x64 banks.
The sequencer reads the table on a valid/ready lookup port. A register ring on
its own 100 MHz clock configures the engine.

<img src="runs/layout.png" alt="Placed cells of r30 by unit, with macros and keep-out" width="600">

Release: **1.3.1**, run r31, tag `v1.3.1` (commit 6e81d1d). `make signoff
SIGNOFF_ARGS=--release` from a clean clone of that commit, with an empty
build folder, built the block from synthesis through the flow and its ECO
stage to GDS, gave SIGNOFF PASS under `--release` (29 passed, record 20
of 20, 54 minutes) and passed every own target check; `make handoff`
built the views from it and `make handoff-check` passed every view
(runs/, r31 record). r31's final database is r30's (release 1.3) byte
for byte, so 1.3.1 has 1.3's function and layout, and its timing models
read each output at the load that a top gives it. Release 1.3 is the previous release, tag `v1.3` (commit f1739a1).

Against 1.3:

- The timing models read each output's clock-to-output table at the
  port's load plus the capacitance of the block's own net on the port,
  which the output pin carries and a timer adds to the load outside. The
  models of 1.3 read it at the load outside alone, and gave `irq` and
  `ring_out_data[1]`, `[5]` and `[7]`, whose nets hold 2.7 to 3.2 fF of
  wire, 5.4 to 6.3 ps more hold at SS than flat timing. The models of r31
  read every port of every view as flat timing does (model less flat
  -0.0 to 0.0 ps). `make handoff-check` reads every table at that point
  too, and `make test` runs the model finish on a small case
  (`make liberty-load-check`, and `-bad`, which must fail).
- The layout was built by `make signoff` from a clean checkout. The
  database of 1.3 had been built by the flow up to the ECO stage's second
  pass, with the third pass, the finish and the final timing run by hand
  at a later commit.

Release 1.3 against 1.2:

- The stream is taken at one beat per cycle whatever the clears do. A clear
  takes one cycle of the histogram store and writes no bank row, and the
  first update of each row after a clear reads the row as zero (design
  specification, sections 3.1 and 4). In 1.2 a clear wrote the slot's 32
  rows after the update pipeline had emptied, so order discards every 8
  cycles took 14 store cycles each and dropped `s_axis_tready`. The
  workload run now holds 16 order discards back to back on slots filled to
  step 56 or more, order discards every 8 and every 12 cycles, a discard
  command and the clear after a fit, all while a fit reads the banks
  (0 stall cycles; 939 and 20 on 1.2's store).
- Every register is clocked in scan shift. The shift constraints hold
  `scan_en`'s value on the scan flops' SE pins and the scan_out gates
  instead of the port, which had stopped the clock at the lane and ingest
  clock gates and left 4,099 flops untimed in shift. The flow's constraint
  check reads the shift constraints too and fails on a register that no
  clock edge reaches (`make check-constraints-shift`, and `-bad` on 1.2's
  constraints). The ECO stage has a third pass that buffers `scan_en` at
  its pin and repairs hold on the shift constraints (one buffer in r30).
- The interface specification states what it left unsaid at the ports
  (write-only registers, frames answered other than OK, `last_result`
  while a command is pending, the first byte after a ring reset, a lowered
  `MIN_SWEEPS`, injection, CORE_DOWN over BUSY, the samples before a
  discard's clear, latency behind a held response, when a table write
  becomes pending).
- The sources of releases 1.1 and 1.2, which were patches applied to a
  copy, are the RTL, model and testbench as written, and the layout is
  built by the flow from them. The ECO scripts and patches of 1.1.1 and 1.2
  stay in `eco/` and run at tag `v1.2` (commit a69d0ca).

## Releases

Each release is built from its tag. Its README gives the commands and its
run records in `runs/` give the runs.

| Release | Tag, commit | Run | Build at the tag | Layout |
|---|---|---|---|---|
| 1.3.1 | `v1.3.1`, 6e81d1d | r31 | `make signoff`, then `make handoff` | 1.3's layout, built by `make signoff` from a clean checkout, with timing models read at the port's load plus the pin capacitance |
| 1.3 | `v1.3`, f1739a1 | r30 | `make signoff`, then `make handoff` | The flow and its ECO stage from the sources as written |
| 1.2 | `v1.2`, a69d0ca | r29 | `make signoff-eco ECO_REL=1.2`, then `make handoff HANDOFF_RELEASE=1.2` | ECO on 1.1.1's layout: 612 cells added, 367 removed, 2,350 nets routed again |
| 1.1.1 | `v1.1.1`, 1ca1f80 | r27 | `make signoff-eco`, then `make handoff` | ECO on 1.0's layout, built again so that it repeats byte for byte |
| 1.1 | `v1.1`, 956497d | r24 | `make signoff-eco`, then `make handoff` | ECO on 1.0's layout: 691 cells added, 185 removed |
| 1.0.1 | `v1.0.1`, 5804c9f | r20 | `make signoff`, then `make handoff HANDOFF_RELEASE=1.0` | 1.0's layout, with timing models that are never optimistic |
| 1.0 | `v1.0`, e502093 | r18 | `make signoff`, then `make handoff` | The flow and its ECO stage |

1.1 added the register `IRQ_CORRECTED`, a corrected-error interrupt, and 1.2
held the status mirror through a core reset so that `irq` rises only for a
cause that the interface specification names (sections 8 and 10.4). Both
are part of 1.3's RTL. A sign-off of an earlier release from this commit
would fail the record check, since `runs/signoff.csv` holds 1.3's figures
(r30's record run, which r31's database repeats).

## Targets

The table gives each target of the statement of work against its measured
figure in the release runs. r18 is the release run of 1.0 (`make signoff`
from a clean checkout of commit f5f21ba), whose figures 1.0.1's run r20
repeated, r24 that of 1.1, r27 that of 1.1.1 and r29 that of 1.2, each an
ECO on 1.0's layout. r30 is the build of 1.3, and r31 that of 1.3.1 from a
clean checkout, whose final database is r30's (see above). Sign-off figures
come from each run's whole sign-off run (r31: its release run), the others
name their check.

| Target | Limit | r18 (release 1.0) | r24 (release 1.1) | r27 (release 1.1.1) | r29 (release 1.2) | r31 (release 1.3.1) | Source |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Stream throughput | 0 stall cycles | 0 | 0 | 0 | 0 | 0 | `FIGURE stream_stall_cycles`, test=workload, sign-off bench |
| Stream throughput under dense clears | 0 stall cycles | -- | -- | -- | 939 (on 1.2's store, measured in r30's bench) | 0 | dense-discard phase of test=workload, sign-off bench |
| Iteration at four lanes | 176 cycles | 172.75 | 172.75 | 172.75 | 172.75 | 172.75 | `FIGURE iteration_cycles`, sign-off bench |
| Offset lookup latency | 4 cycles | 4 | 4 | 4 | 4 | 4 | `FIGURE lookup_latency_cycles`, sign-off bench |
| Histogram fit read latency | 4 cycles | 4 | 4 | 4 | 4 | 4 | tests/unit/store |
| Die area (outline fixed at freeze) | 45,270 to 45,273 um2 | 45,271 um2 | 45,271 um2 | 45,271 um2 | 45,271 um2 | 45,271 um2 | sign-off goals |
| Macros, none of 2048x39 | at most 8 | 8 | 8 | 8 | 8 | 8 | floorplan check and sign-off macros |
| Setup at SS, 5% OCV | WNS >= 0 | +20.9 ps | +20.5 ps | +19.9 ps | +19.8 ps | +21.6 ps | sign-off slack |
| Hold, every mode and corner | WNS >= 0 | +5.1 ps (FF) | +5.5 ps (FF) | +5.4 ps (FF) | +5.6 ps (FF) | +5.2 ps (FF), shift +8.5 ps (SS) and +5.2 ps (FF) with every register clocked | sign-off slack |
| Shift timing of every register | every register clocked, WNS >= 0 | -- | -- | -- | 4,099 flops unclocked in shift | 13,375 registers with a clock edge; shift hold +8.5 ps SS, +5.2 ps FF | `make check-constraints-shift`, sign-off slack |
| Clock slew, port skew | 60 ps, 50 ps | 19.9 ps, 32.4 ps | 19.9 ps, 31.6 ps | 20.1 ps, 32.5 ps | 20.1 ps, 32.3 ps | 38.2 ps, 30.8 ps | sign-off clocks |
| Electrical (slew, load, port buffers) | no violation | 13 of 13 items | 13 of 13 items | 13 of 13 items | 13 of 13 items | 13 of 13 items | sign-off electrical |
| SLVT share | at most 28% | 7.0% | 7.0% | 7.0% | 7.0% | 6.1% | floorplan check |
| Keep-out contents | nothing on M1 to M7, no grid | none | none | none | none | none | floorplan check |
| Static IR drop | 2.5% per rail | 1.82% | 1.82% | 1.82% | 1.82% | 1.85% | sign-off ir |
| Power on the workload | none | 66.3 mW | 66.3 mW | 66.3 mW | 66.4 mW | 66.5 mW | sign-off power |
| DRC | no error | none (the same 92 windows) | none (the same 92 windows) | none (the same 92 windows) | none (the same 92 windows) | none (sign-off draw) | sign-off drc |
| Routing | no error | none | none | none | none | none | sign-off routing |
| LVS | pass | pass | pass | pass | pass | pass | sign-off lvs |
| Equivalence, RTL, gate simulation | pass | pass | pass | pass | pass (run 10); of the nine runs on the same inputs that judged, rtl passed in runs 1 and 10 and failed in seven | pass | sign-off equiv, rtl, gatesim |
| Coverage | 90% lines and branches | 99.1%, 99.2% | 99.1%, 99.2% | 99.1%, 99.2% | 99.2%, 99.2% | 99.2%, 99.2% | sign-off coverage |
| Mutants | bars of the limits | 90% all, 85% control | 90% all, 85% control | 90% all, 85% control | 90% all, 90% control | 90% all, 85% control | sign-off mutants |
| Skew and insertion delay | ring within 25 ps of clk, macros within 50 ps | ring +7.1 ps SS, +3.8 ps FF | ring +8.3 ps SS, +4.5 ps FF | ring +7.6 ps SS, +4.0 ps FF | ring +8.6 ps SS, +4.5 ps FF | ring +12.6 ps SS, +0.0 ps FF | clock report on sign-off's SPEF |
| Hottest window of standard-cell logic | within 5 um of the keep-out | 0 um (1.216 mW) | 0 um (1.216 mW) | 0 um (1.217 mW) | 0 um (1.217 mW) | 1.97 um | hottest-window check on sign-off's power report |
| Scan chains | every chain shifts | SCAN PASS, 8 chains, 13,330 flops | SCAN PASS, 8 chains, 13,347 flops | SCAN PASS, 8 chains, 13,347 flops | SCAN PASS, 8 chains, 13,353 flops | SCAN PASS, 8 chains, 13,366 flops | scan shift simulation of the routed netlist |
| Reset | no control output unknown | pass | pass (patched RTL) | pass (patched RTL) | pass (patched RTL) | pass | four-state reset simulation (RTL) |
| Corrected-error interrupt (1.1) | as the interface specification | -- | bench of 1.1 passes, saturation run passes | bench of 1.1 passes | bench of 1.2 passes, saturation run passes | bench passes, saturation run passes (RTL) | sign-off bench, `make eco-bench-saturation` |
| ECO against the 1.0 database (1.1) | ports, pins, outline, placement and clock tree kept; at most 691 cells added, 185 removed, 0 moved | -- | kept; 691, 185, 0; 70,044 nets routed again (no bound) | kept; 691, 185, 0; 70,020 nets routed again (no bound) | -- | -- | sign-off frozen and goals |
| ECO against the 1.1.1 database (1.2) | ports, pins, outline, placement and clock tree kept; at most 612 cells added, 367 removed, 0 moved | -- | -- | -- | kept; 612, 367, 0; 2,350 nets routed again (no bound) | -- | sign-off frozen and goals |
| Status mirror across a core reset (1.2) | `irq` only for a named cause, copies hold the core's values | -- | -- | -- | bench of 1.2 passes on the RTL and both netlists, and on the RTL with the assertion MIRROR HOLD (`make eco-bench`), mirror check passes | bench passes on the RTL and both netlists, mirror check passes and fails on 1.1's units | sign-off bench and gatesim, `make eco12-mirror-check` |
| Hand-off views and their checks | every view, every check | 14 views, all checks pass, checksums as r17's but the dates in GDS and SPEF | 18 views, all checks pass, models within -2.7 to +2.1 ps of flat timing | views with one SPEF file, all checks pass (744 func and 776 shift port checks at SS and FF) | views with one SPEF file, all checks pass (HANDOFF_PORTS) | 16 views from r31's own extraction; LEF (411 pins), netlist and GDS (308,306 components) checks pass; Liberty 744 of 744 func and 778 of 778 shift port checks pass at SS and FF, model less flat -0.0 to 0.0 ps; every bad case fails | `make handoff`, `make handoff-check` |
| Size at two lanes (for the record) | none | 115,839 cells, 22,129 um2, 12,572 flops against 128,338, 23,584 and 13,330 at four |  |  |  |  | synthesis r13 |

Up to r29 the shift constraints held `scan_en` at 1 on the port, which
stopped the clock at the lane and ingest clock gates, so the hold figures of
r18 to r29 leave out the 4,099 flops behind them in shift.

## Using the repository

The project needs the tools of the ASAP7 flow machine: OpenROAD-flow-scripts
at `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
Python 3, KLayout's Python module and ImageMagick (for the pictures), and
the sign-off command `signoff`, which is the project's sign-off. Only a
`signoff` verdict of SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make test` | The test command, run by CI, in three lanes side by side: model self-checks, case files against their generator, lint, unit tests, the four-state reset simulation, the status mirror check and `signoff run --only lock,design,bench,coverage,mutants`; the saturation run; and the shift constraint check on three scan flops, the flow through placement, the floorplan check, the shift constraint check on the placed database and the early sign-off run. Each own check that has a bad input also runs on it and must fail |
| `make bench` | The top-level testbench alone, all twelve runs |
| `make cases` | Rewrites `tests/cases/` from the reference model |
| `make flow-finish` | The flow from synthesis to GDS (`flow-cts`, `flow-grt`, `flow-route` stop earlier) |
| `make flow-eco` | The flow to GDS, then the ECO stage on the routed database, to the GDS that sign-off reads |
| `make signoff` | The flow and the ECO stage to GDS, the whole sign-off run (`SIGNOFF_ARGS=--release` for a release), and the project's own target checks |
| `make handoff` | After `make signoff`: the views, namely GDS, LEF abstract, Liberty models (late and early, func and shift at SS and FF), netlists for simulation and LVS, one SPEF file, SDC, scan chain list and a manifest with checksums, in `build/handoff/` |
| `make handoff-check`, `make handoff-check-bad` | Checks of the views (LEF against the database, netlist ports against the RTL, GDS against the final DEF and the manifest, Liberty port slacks against flat timing, the delivered SPEF against sign-off's corner files), and each check on its bad input |
| `make check-constraints-shift`, `-bad`, `-gate` | The flow's constraint check on the shift constraints in a session of its own on the placed database (no SDC warning, no `check_setup` message, a clock edge at every register); the bad target must fail it on constraints that hold `scan_en` at the port (`tests/cases/shift_bad`), and the gate target runs both on three scan flops and a clock gate |
| `make bench-saturation`, `make bench-saturation-bad` | The run `+test=saturation`, which takes `ERR_CORRECTED` to 0xFFFF and is not in the sign-off's list of runs; the `-bad` target must fail it on a copy whose counters wrap |
| `make mirror-check`, `make mirror-check-bad` | The directed check of the status mirror on the core reset, core register and ring units (core resets at every clk offset of a transfer, ring resets and both, seven runs at four ring periods and with a synchronizer model); the `-bad` target must fail every run on 1.1's units |
| `make layout-pictures` | Placed cells by unit and signal routing of the final database, in `build/pictures/` (copied by hand to `runs/layout.png` and `runs/layout_routed.png`) |
| `make drc-draws`, `make drc-windows` | Further draws of sign-off's DRC (`--seed`) until four fifths of the die's windows are covered or the seeds run out, and the count of the windows covered; `make drc-windows-bad` must fail |
| `make handoff-pin-table` | After `make handoff`: the signal pins of the abstract by port group, as the integration notes list them (section 2) |
| `make read-path-slack` | Worst setup and hold slack of every stage of the histogram and offset reads at SS and FF, written to `runs/read_path_slack.rst` |
| `make power-density` | Power and power density by unit from the sign-off power report, with the picture `runs/power_density.png` (copied by hand) |
| `make flow-synth-lanes2` | Synthesis alone at `LANES = 2` (run r13) |
| `make scan-sim`, `make reset-sim`, `make own-checks` | The project's own checks: scan shift simulation, four-state reset simulation, layout, clock and power-window checks; each has a `-bad` target that must fail |

The ECO procedures of releases 1.1.1 and 1.2 (`eco/`, `eco/*.mk`,
`signoff/hameln_rlt_eco.toml` and `signoff/hameln_rlt_eco12.toml`) are no
longer part of the build or of `make test`. They run at tag `v1.2`
(commit a69d0ca), whose README gives their targets.

The design is described in `doc/`: the design specification (floorplan and
clocking), the integration notes (views, pins, supply, clocks, scan and the
bank map with its read-path slack), the interface specification (ports,
registers, resets and every case in which two requests meet), the fit
specification (bit-exact arithmetic and cycle table), the unit interfaces,
the verification plan, the design review and the physical plan. `runs/`
holds the table of flow runs and their records. The block is one flat
level, so timing across a hierarchy does not apply.

## Status

Release 1.3.1 (r31), against the targets above:

- Closed: the sign-off build from a clean checkout. r31 ran
  `make signoff SIGNOFF_ARGS=--release` in a clean clone of commit 6e81d1d
  with an empty build folder: the flow from synthesis (136,040 placed
  cells, 57% of the core, detailed route with no violation), the ECO
  stage's three passes, the finish, the GDS and the final timing, then
  the whole sign-off run, SIGNOFF PASS under `--release` (29 passed,
  record 20 of 20), then the own target checks, all of which passed. The
  final database equals r30's byte for byte (sha256
  `2a45d6745cba8558...`), the GDS equals it but for the dates in its
  headers, and every sign-off figure of the run equals r30's (runs/, r31
  record).
- Closed: the timing models of `irq` and `ring_out_data[1]`, `[5]` and
  `[7]`. The model writer indexes an output's table by the total
  capacitance of its net and gives the output pin the capacitance of the
  block's own net on the port, which a timer adds to the load outside;
  the models of 1.3 had been shifted to the flat arrival at the load
  outside alone. They are now shifted at the load plus the pin
  capacitance, and `make handoff-check` passes every port of every view
  on r31 with model less flat -0.0 to 0.0 ps; `make handoff-check-bad`
  fails both bad models (runs/, r31 record; integration notes, section 7).
- Closed: the integration notes give r31's pin positions (from its
  abstract, `make handoff-pin-table`), insertion delays, IR drop, hottest
  window, model differences and read-path stage slacks.

Release 1.3 (r30), against the targets above:

- Closed: the stream rate under clears. A clear takes one cycle of the
  histogram store's command head and writes no bank row. A bit for each
  slot, set when its update of bin 63 issues and cleared by its clear,
  tells the store that an update of an even bin is the first write of its
  row since the clear, and that update reads the row as zero (unit
  interfaces, section 5). Updates of the slot still in the pipeline count
  a double error that they read but no longer mark the cleared slot
  damaged, and an armed injection waits for the next update's row write
  (interface specification, section 4.4). The design specification,
  section 4, derives the stream rate with the clears. The workload run's
  dense-discard phase, counted in the stall figure, gives 0 stall cycles
  here, 939 and 20 on 1.2's store and 12 on a store that cleared only the
  rows written (verification plan, section 4.1). The store's unit test
  follows the new clear cycle by cycle and fails on both earlier stores
  and on six one-fault copies of this one (verification plan, section 10).
- Closed: shift timing of every register. The shift constraints hold
  `scan_en`'s value on the scan flops' SE pins and on the scan_out gates,
  and leave the clock gates' SE pins free, so the 3,430 flops behind the
  lane gate and the 669 behind the ingest gate are clocked and timed in
  shift. The flow's constraint check reads the shift constraints in a
  session of its own and fails on a register that no clock edge reaches
  (`make check-constraints-shift`, in CI), and it fails on 1.2's
  constraints (4,099 registers) and on a three-flop case. The ECO stage's
  third pass buffers `scan_en` at its pin, which the shift constraints no
  longer hold constant, and repairs hold on the shift constraints: in r30
  one buffer on `scan_in[6]`, whose chain begins at a ring_clk flop that
  func does not time against clk (runs/, r30 record).
- Closed: the interface specification's cases at the ports (section
  "Against 1.2" above).
- Closed: the sources of 1.1 and 1.2 are the RTL, model and testbench as
  written. The unit tests, the saturation run and the status mirror check
  run on them, and the mirror check fails on 1.1's units
  (`make mirror-check-bad`).
- Closed: the layout of r30. The flow from synthesis placed 136,040 cells
  in 57% of the core fixed at the freeze, routed with no violation (754,068
  um), and the ECO stage's three passes left setup at SS +21.6 ps and hold
  at FF +5.2 ps in func, hold +8.5 ps at SS and +5.2 ps at FF in shift. The
  record run gave SIGNOFF PASS with every check that applies: routing, DRC
  on sign-off's draw and LVS clean, IR drop 1.85%, 66.5 mW, clock slew
  38.2 ps and port skew 30.8 ps, coverage 99.2% of lines and branches,
  mutants 86.7% and 85% against bars of 85% and 70%. The release run on
  the same database, with the checks below added to the bench, gave
  SIGNOFF PASS under `--release` (29 passed, record 20 of 20, mutants 90%
  and 85%). The own target
  checks pass: scan shift simulation of all eight chains (13,366 flops),
  four-state reset simulation, SLVT 6.1%, keep-out empty, ring_clk 12.6 ps
  after clk at SS and 0.0 ps at FF, every SRAM clock pin within 50 ps, and
  the hottest standard-cell window 1.97 um from the keep-out (runs/, r30
  record).
- Closed: a survivor of sign-off's mutant draw on 1.3's RTL, bit 13 of
  lane 0's delayed density stuck at 0, is caught by the case `fail`, which
  now ends with a page whose lane 0 density passes 8,192 (release run).
  `+test=core_reset` now ends with a core reset while every slot is
  FILLING and one is fitting (verification plan, section 7.1).

Open:

- Open: six survivors of sign-off's draw in the release runs of r30 and
  r31, the same six in both. Five have the
  same port traces as the RTL or change only what the interface
  specification leaves open (`rlt_hist_store` line 192, `rlt_clock_gate`
  line 12, `rlt_hist` line 168, `rlt_ring` lines 142 and 370), as read in
  the verification plan, section 7.1, by simulation and not by proof. The
  sixth, `u_core_reset.rst` stuck at 0 in the slot table's reset
  (`rlt_hist` line 198), survives the new core reset case although every
  one-slot and all-slot copy planted by hand fails it, so the drawn mutant
  is not what those copies assumed; it has not been read further.
- The timing models were checked with OpenSTA alone, as the top's timer
  and in the wrapper check. That a timer adds an output pin's capacitance
  to the load outside was read in OpenSTA's model writer and seen in the
  check; a timer that does not would read each output at the load outside
  alone, up to 3.2 fF less, and the models would err by about what 1.3's
  erred the other way on the ring outputs at SS: hold about 6 ps smaller
  (pessimistic) and setup about 8 ps larger (optimistic) than flat timing.
- Open: clock slew at the registers rose from 20.1 ps in r29 to 38.2 ps in
  r30 and r31 (limit 60 ps). Its cause has not been traced.
- The ECO procedures of 1.1.1 and 1.2 and their checks (`eco/`) run only
  at tag `v1.2`. Their open items are recorded there and in the r22 to r29
  records: the 1.1 ECO's changed nets could not be routed alone, and
  sign-off's comparison with the RTL gave both verdicts on 1.2's ECO
  netlist.
- DRC has been checked on 340 of the die's 459 windows (74.1%) of 1.0's
  GDS over fifteen draws (r19). 1.3's GDS has had sign-off's own draw only.
- The checks of the status mirror keep the weaknesses of the verification
  plan, section 9: the bench sweeps 160 ns of core reset offsets at one
  clock ratio and phase instead of observing the mirror's phases, only a
  discard is pending across the resets, and the mirror check runs without
  delays, with stand-ins for the scheduler and the counter pulses. Its
  copy without the `core_ready` term passes, because the wait alone also
  covers a core reset.
- The saturation run is not in the sign-off's bench and runs on the RTL
  only. It uses seed 1 alone, does not provoke both kinds of error in the
  cycle that crosses 0xFFFF, and drives no counter other than
  `ERR_CORRECTED` and `SAMPLES_ACCEPTED` to saturation.
- No TT timing model is written. The models hold for loads near the 10 fF
  of the budgets.
- The synthesized design holds 131,204 cells against the planned 50,000.
  The plan's cell figures were estimates, and the size check allows
  150,000.

Runs and their records are in `runs/`. `runs/signoff.csv` holds the
figures of r30's record run, which r31's release run repeated (record 20
of 20).
