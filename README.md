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

<img src="runs/layout.png" alt="Routed layout of r14" width="450">

Release: no release yet. Release 1.0 waits for a release run of
`make signoff` and `make handoff` from a clean checkout; the block is
**not signed off**. The last whole sign-off run, r16 (`make signoff` from a
clean checkout of commit 6e7bd7c), failed slack, routing and LVS, with drc
open. The picture shows r14, the best routed database so far. Open items
are in `signoff/pending` and under Status.

## Targets

The table gives each target of the statement of work against its measured
figure in the two latest layouts. r14 is the ECO stage of commit 8409893 on
the routed database of r12 (flow of commit 9f5a50c) and the best database
so far. r16 is `make signoff` from a clean checkout with the flow of commit
a96db8c (repair margins, hot register region) and the ECO stage of commit
6e7bd7c, run with one routing round; `runs/signoff.csv` holds its figures.
Sign-off figures come from each run's whole sign-off run, the others name
their check.

| Target | Limit | r14 | r16 | Source |
|---|---|---|---|---|
| Stream throughput | 0 stall cycles | 0 | 0 | `FIGURE stream_stall_cycles`, test=workload, sign-off bench |
| Iteration at four lanes | 176 cycles | 172.75 | 172.75 | `FIGURE iteration_cycles`, sign-off bench |
| Offset lookup latency | 4 cycles | 4 | 4 | `FIGURE lookup_latency_cycles`, sign-off bench |
| Histogram fit read latency | 4 cycles | 4 | 4 | tests/unit/store |
| Die area (outline fixed at freeze) | 45,270 to 45,273 um2 | 45,271 um2 | 45,271 um2 | sign-off goals |
| Macros, none of 2048x39 | at most 8 | 8 (4 x 256x128, 4 x 256x64) | 8 | floorplan check and sign-off macros |
| Setup at SS, 5% OCV | WNS >= 0 | +9.9 ps | **-0.7 ps**, 2 endpoints | sign-off slack |
| Hold, every mode and corner | WNS >= 0 | +6.2 ps (FF) | +4.4 ps (FF) | sign-off slack |
| Clock slew, port skew | 60 ps, 50 ps | 19.2 ps, 25.1 ps | 19.9 ps, 32.9 ps | sign-off clocks |
| Electrical (slew, load, port buffers) | no violation | 13 of 13 items | 13 of 13 items | sign-off electrical |
| SLVT share | at most 28% | 7.0% | 6.9% | floorplan check |
| Keep-out contents | nothing on M1 to M7, no grid | none | none | floorplan check |
| Static IR drop | 2.5% per rail | 1.82% | 1.82% | sign-off ir |
| Power on the workload | none | 66.0 mW | 66.3 mW | sign-off power |
| DRC | no error | **14** corner-to-corner markers | **29** corner-to-corner markers | sign-off drc |
| Routing | no error | **24** corner spacing markers | **57** corner spacing, 4 spacing, **3 shorts** | sign-off routing |
| LVS | pass | pass | **3 shorts** | sign-off lvs |
| Equivalence, RTL, gate simulation | pass | pass | pass | sign-off equiv, rtl, gatesim |
| Coverage | 90% lines and branches | 99.1%, 99.2% | 99.1%, 99.2% | sign-off coverage |
| Mutants | bars of the limits | 90% all, 85% control | 90% all, 85% control | sign-off mutants |
| Skew and insertion delay | ring within 25 ps of clk, macros within 50 ps | ring +11.5 ps SS, +6.3 ps FF | ring +6.3 ps SS, +3.4 ps FF | clock report on sign-off's SPEF |
| Hottest window of standard-cell logic | within 5 um of the keep-out | **52.0 um** | 0 um (1.216 mW) | hottest-window check on sign-off's power report |
| Scan chains | every chain shifts | SCAN PASS, 8 chains | SCAN PASS, 8 chains, 13,330 flops | scan shift simulation of the routed netlist |
| Reset | no control output unknown | pass | pass | four-state reset simulation (RTL) |
| Size at two lanes (for the record) | none | 115,839 cells, 22,129 um2, 12,572 flops against 128,338, 23,584 and 13,330 at four | | synthesis r13 |

## Using the repository

The project needs the tools of the ASAP7 flow machine: OpenROAD-flow-scripts
at `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
Python 3, and the sign-off command `signoff`, which is the project's
sign-off. Only a `signoff` verdict of SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make test` | The test command, run by CI: model self-checks, case files against their generator, lint, unit tests, the four-state reset simulation (also on its bad input) and `signoff run --only lock,design,bench,coverage,mutants`, side by side with the flow through placement, the floorplan check (also on its bad input) and the early sign-off run |
| `make bench` | The top-level testbench alone, every run |
| `make cases` | Rewrites `tests/cases/` from the reference model |
| `make flow-finish` | The flow from synthesis to GDS (`flow-cts`, `flow-grt`, `flow-route` stop earlier) |
| `make flow-eco` | The flow to GDS, then the ECO stage on the routed database, to the GDS that sign-off reads |
| `make signoff` | The flow and the ECO stage to GDS, the whole sign-off run, and the project's own target checks |
| `make handoff` | After `make signoff`: GDS, LEF abstract, Liberty models (func and shift at SS and FF), netlists for simulation and LVS, SPEF, SDC, scan chain list and a manifest with checksums, in `build/handoff/` |
| `make handoff-check`, `make handoff-check-bad` | Checks of the views (LEF against the database, netlist ports against the RTL, Liberty port slacks against flat timing), and each check on its bad input |
| `make read-path-slack` | Worst setup and hold slack of every stage of the histogram and offset reads at SS and FF, written to `runs/read_path_slack.rst` |
| `make power-density` | Power and power density by unit from the sign-off power report, with the picture `runs/power_density.png` (copied by hand) |
| `make flow-synth-lanes2` | Synthesis alone at `LANES = 2` (run r13) |
| `make scan-sim`, `make reset-sim`, `make own-checks` | The project's own checks: scan shift simulation, four-state reset simulation, layout, clock and power-window checks; each has a `-bad` target that must fail |

The design is described in `doc/`: the design specification (floorplan and
clocking), the integration notes (views, pins, supply, clocks, scan and the
bank map with its read-path slack), the interface specification (ports, registers, resets and every
case in which two requests meet), the fit specification (bit-exact
arithmetic and cycle table), the unit interfaces, the verification plan, the
design review and the physical plan. `runs/` holds the table of flow runs
and their records. The block is one flat level, so timing across a hierarchy
does not apply.

## Status

Closed:

- Specification, unit interfaces, design review table, bit-exact reference
  model and its generated cases.
- RTL of every unit at full size, with LANES = 4, frozen (doc/physical.rst,
  section 3.1). Synthesis maps register arrays word by word before Yosys's
  memory passes, so the netlist's flops carry the RTL's names (128,338
  cells, 23,584 um2 with the macros, 13,330 flops); the core stays at the
  size fixed at the freeze.
- Top-level testbench in twelve runs, all passing; coverage and both mutant
  bars met; four-state reset simulation passes.
- Scan: eight chains of 1,666 and 1,667 flops stitched by placement with one
  lockup latch, a port buffer at each input, and a `scan_en` gate with a
  `BUFx2` behind it at each output. The scan shift simulation passes on the
  routed netlist of r14.
- Clock trees: every macro clock pin has its own buffer one level above the
  register leaves, and every branch is balanced at its root. The ECO stage
  trims the ring delay chain on the extracted layout, which put ring_clk's
  register mean 11.5 ps after clk's at SS and 6.3 ps at FF (r14, was 37.5
  and 21.4 ps), with the macro pins within -4.0 to +13.1 ps of their mean.
- Electrical: the repairs before routing keep 25% slew and capacitance
  margins, measured against sign-off's extraction, and the ECO stage repairs
  slew and load on the extracted layout. Every electrical item of sign-off
  passes at SS, TT and FF in both modes (r14).
- ECO stage (`make flow-eco`): extraction as sign-off does it, repair, and
  routing of the changed nets alone while every other net keeps its wiring
  (r14: 40 nets routed in 338 s, 132,739 held nets unchanged). The detailed
  router's checker then lists the markers on the assembled wiring. The
  eco variant ends with its own final timing, one session a corner and
  mode with sign-off's extraction rules, which read exactly sign-off's
  worst slacks on r14 (+9.9 ps setup at SS, +6.2 ps hold at FF).
- Layout of r14: LVS pass, IR drop 1.82%, setup and hold met in both modes
  at SS, TT and FF, and the equivalence, rtl, gate-level simulation,
  crossings and structure checks pass on the routed netlist.
- Hand-off scripts: `make handoff` builds every view from the final
  database and `make handoff-check` checks them, each check seen to fail on
  its bad input (run on r14). The integration notes (doc/integration.rst)
  give the pins, supply, clocks, keep-out, scan, port budgets, models and
  the bank map with each read stage's slack from r14's sign-off timing.
- Hottest window: the histogram count registers are held beside the
  keep-out through global placement, and in r16 the hottest standard-cell
  window lies directly on the keep-out's north edge (0 um, 1.216 mW).
- Size at two lanes recorded beside the four-lane design (r13).

Open, each listed in `signoff/pending` with its figure and cause from the
r16 sign-off run:

- Setup at SS: -0.7 ps on 2 endpoints in r16, from the ingest to the
  histogram count registers, which the hot register region now places
  beside the keep-out. r14, without the region, met setup by +9.9 ps.
- DRC, routing and LVS: corner spacing markers beside nets that the ECO
  stage routed again (r14: 24; r16: 57 with 29 in the deck), and in r16
  also 3 shorts and 4 spacing markers that the ECO routing session left at
  the keep-out's north-west corner after one round. The routing session
  holds the other nets as special wiring, and neither the router nor its
  checker sees corner spacing there; releasing the neighbours into further
  rounds did not remove the markers (r15). Routing the changed nets among
  regular wiring has not been tried.
- Release 1.0: the release run from a clean checkout of the release
  commit, `signoff run --release` and the tag are not done. `make handoff`
  and `make handoff-check` ran on r14 and on r16 (every view built, every
  check passed: LEF, netlists, and 742 to 774 Liberty port checks a view).
- The Liberty models are optimistic against flat timing by up to 37 ps for
  setup and 82 ps for hold at SS (input arcs without the derates, output
  hold from the latest clock-to-output arc); the check's tolerance allows
  it. No TT model and no early view per corner are written.
- The synthesized design holds 128,338 cells against the planned 50,000. The
  plan's cell figures were estimates, and the size check allows 150,000.

Runs and their records are in `runs/`; the figures of the last whole
sign-off run are recorded in `runs/signoff.csv`.
