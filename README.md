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

![Placement](runs/place.png)

The block is **not signed off**. The RTL is frozen and its outline fixed.
Run r10 carried it through scan, clock trees and routing to GDS with no
router violation, but the full sign-off run on that layout has not been
made yet. The picture shows the placement of run r10 on the frozen
RTL: LVT cells grey, SLVT orange, banks blue with their pin edge red, the
keep-out outlined in red.

## Targets

The table gives each target of the statement of work against its measured
figure, with the run and commit that gave it. Commit c742672 is the RTL
before the freeze, on which runs r01 to r09 were made.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Stream throughput | 0 stall cycles | 0 | `FIGURE stream_stall_cycles`, test=workload, frozen RTL |
| Iteration at four lanes | 176 cycles | 172.75 | `FIGURE iteration_cycles`, test=workload, frozen RTL |
| Offset lookup latency | 4 cycles | 4 | `FIGURE lookup_latency_cycles`, test=workload, frozen RTL |
| Histogram fit read latency | 4 cycles | 4 | tests/unit/store, frozen RTL |
| Macros, none of 2048x39 | at most 8 | 8 (4 x 256x128, 4 x 256x64), absent from the kit copy | floorplan check, run r09 |
| Outline | 1.6:1 at 54% | 265.680 x 166.050 um core, 53.95% | synthesis of the frozen RTL |
| Setup at SS, 5% OCV | WNS >= 0 | +9.5 ps, TNS 0 (flow's final report, its own extraction) | run r10, frozen RTL; not yet sign-off |
| Hold at SS and FF | WNS >= 0 | +0.4 ps (flow's final report) | run r10, frozen RTL; not yet sign-off |
| SLVT share | at most 28% | 8.3% of 134,372 logic cells | floorplan check at global routing, run r09 |
| Keep-out contents | nothing on M1 to M7 | no cell, macro or grid shape; routing not yet judged | floorplan check, run r09 |
| Static IR drop | 2.5% per rail | not measured | needs a routed layout |
| Port budgets, skew | limits file | clk and ring_clk means 2.0 ps apart; two macro clock pins 51 and 53 ps after the mean | clock report at global routing, run r09 |
| DRC, LVS | no error | router: 0 violations; decks not run | run r10 |

## Using the repository

The project needs the tools of the ASAP7 flow machine: OpenROAD-flow-scripts
at `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
Python 3, and the sign-off command `signoff`, which is the project's
sign-off. Only a `signoff` verdict of SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make test` | The test command, run by CI: model self-checks, case files against their generator, lint, unit tests, the four-state reset simulation (also on its bad input), `signoff run --only lock,design,bench,coverage,mutants`, and the flow through placement with the early sign-off run and the floorplan check (also on its bad input) |
| `make bench` | The top-level testbench alone, every run |
| `make cases` | Rewrites `tests/cases/` from the reference model |
| `make flow-finish` | The flow from synthesis to GDS (`flow-cts`, `flow-grt`, `flow-route` stop earlier) |
| `make signoff` | The flow to GDS, the whole sign-off run, and the project's own target checks |
| `make scan-sim`, `make reset-sim`, `make own-checks` | The project's own checks: scan shift simulation, four-state reset simulation, layout, clock and power-window checks; each has a `-bad` target that must fail |

The design is described in `doc/`: the design specification (floorplan and
clocking), the interface specification (ports, registers, resets and every
case in which two requests meet), the fit specification (bit-exact
arithmetic and cycle table), the unit interfaces, the verification plan, the
design review and the physical plan. `runs/` holds the table of flow runs
and their records. The block is one flat level, so timing across a hierarchy
does not apply.

## Status

Closed:

- Specification, unit interfaces, design review table, bit-exact reference
  model and its generated cases.
- RTL of every unit at full size, with LANES = 4, now frozen. The last change
  reads the histogram unit's slot table a cycle ahead, because every critical
  path of runs r03 to r09 ran through that read (doc/physical.rst, section
  3.1). Synthesis of the frozen RTL gives 128,574 cells and 23,630 um2 with
  the macros.
- Top-level testbench in twelve runs, all passing. Coverage passes. The
  mutation check meets both bars on the frozen RTL (27 of 30 over all
  modules, 17 of 20 in control logic). The order-break test now sends a
  second busy step on every slot, which catches a dropped BUSY write that the
  look-ahead read had hidden.
- Four-state reset simulation in Icarus: no control output unknown after
  either reset, in three reset orders.
- Scan: every flip-flop a scan flop, eight chains of 1,665 and 1,666 flops
  stitched by placement with one lockup latch, port buffers at both ends. The
  scan shift simulation passes on the netlist of run r09.
- Clock trees with the SRAM clock pins on the register tree and every branch,
  the ring tree included, balanced at its root; setup and hold met by the
  flow after the tree on the frozen RTL (run r10).
- Global routing without overflow, with setup and hold repaired at SS and FF
  and met by the flow's estimate (run r10).

Open, each listed in `signoff/pending` with its reason:

- Detailed routing converged to no violation in run r10, and its GDS was
  written at the end of this stop. The sign-off run on it is next.
- The full sign-off run, and the own checks on the final layout (scan
  shift on the routed netlist, keep-out wiring, skew on extracted parasitics,
  the hottest window). The scripted ECO stage (`make flow-eco`) is written but
  has not been run.
- Two outer histogram banks have their clock pins 51 and 53 ps after the
  register mean at SS (limit of the project's clock report 50 ps), because
  the nearest register leaf is 40 um away.
- The synthesized design holds 128,574 cells against the planned 50,000. The
  plan's cell figures were estimates, and the size check allows 150,000.
