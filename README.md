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

![Layout](runs/layout.png)

The block is **not signed off**. The RTL is frozen and the core fixed. Run
r12 carried it through scan, clock trees and routing to GDS, and the whole
sign-off run on that layout, made from the flow, constraints and sign-off
configuration of this commit, passed 26 checks and failed two: electrical
(slew on one high-fanout net, and no buffer behind the scan_out gates) and
slack, whose pending row was stale (every slack item passed). With that
row removed, a run of electrical and slack alone read OPEN for electrical,
whose misses are all on the pending list, and PASS for slack. The picture
shows the routed GDS of r12: M2 to M7 filled, the M8 and M9 supply mesh as
outlines, the eight banks and the keep-out left of centre.

## Targets

The table gives each target of the statement of work against its measured
figure. Sign-off figures come from the whole run on r12; the flow and own
checks name their run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Stream throughput | 0 stall cycles | 0 | `FIGURE stream_stall_cycles`, test=workload, sign-off bench |
| Iteration at four lanes | 176 cycles | 172.75 | `FIGURE iteration_cycles`, sign-off bench |
| Offset lookup latency | 4 cycles | 4 | `FIGURE lookup_latency_cycles`, sign-off bench |
| Histogram fit read latency | 4 cycles | 4 | tests/unit/store |
| Macros, none of 2048x39 | at most 8 | 8 (4 x 256x128, 4 x 256x64), absent from the kit copy | floorplan check on the r12 final database |
| Outline | 1.6:1 at 54% | 265.680 x 166.050 um core (fixed at freeze), 53.85% | outline script, r12 |
| Setup at SS, 5% OCV | WNS >= 0 | +2.4 ps (func SS) | sign-off, r12 |
| Hold, every mode and corner | WNS >= 0 | +4.1 ps (FF) | sign-off, r12 |
| Clock slew, port skew | 60 ps, 50 ps | 19.2 ps, 25.2 ps | sign-off clocks, r12 |
| Electrical (slew, port buffers) | no violation | 105 to 125 pins over 320 ps on one net; scan_out gates unbuffered | sign-off, r12, **open** |
| SLVT share | at most 28% | 7.1% of the logic cells | floorplan check, r12 |
| Keep-out contents | nothing on M1 to M7, no grid | no cell, macro, wire or grid shape | floorplan check on the r12 final database |
| Static IR drop | 2.5% per rail | 1.82% (12.8 mV) | sign-off ir, r12 |
| Power on the workload | none | 66.0 mW (34.6 mW macros) | sign-off power, r12 |
| DRC, LVS, routing | no error | 0 markers judged, LVS pass, 0 router violations | sign-off, r12 |
| Equivalence, RTL, gate simulation | pass | pass (rtl 6 of 6 items, gatesim 24 of 24) | sign-off, r12 |
| Coverage | 90% lines and branches | 99.1%, 99.2% | sign-off coverage |
| Mutants | bars of the limits | 90% all, 85% control | sign-off mutants |
| Skew and insertion delay | ring within 25 ps of clk, macros within 50 ps | ring +37.5 ps at SS (+21.4 at FF); macros within 13.1 ps | clock report on r12 with its SPEF, **open** |
| Hottest window | adjoins the keep-out (5 um) | 128.9 um (on an offset bank); 52.0 um for standard cells alone | hottest-window check on the r12 power report, **open** |
| Scan chains | every chain shifts | 8 chains of 1,666 and 1,667 flops, SCAN PASS | scan shift simulation of the r12 routed netlist |
| Reset | no control output unknown | pass | Icarus four-state simulation |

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
- RTL of every unit at full size, with LANES = 4, frozen (doc/physical.rst,
  section 3.1). Synthesis maps register arrays word by word before Yosys's
  memory passes, so the netlist's flops carry the RTL's names (128,338
  cells, 23,584 um2 with the macros, 13,330 flops); the core stays at the
  size fixed at the freeze.
- Top-level testbench in twelve runs, all passing; coverage and both mutant
  bars met; four-state reset simulation passes.
- Scan: eight chains of 1,666 and 1,667 flops stitched by placement with one
  lockup latch, a port buffer at each input and a `scan_en` gate at each
  output. The scan shift simulation passes on the routed netlist of r12.
- Clock trees: every macro clock pin has its own buffer one level above the
  register leaves (within 13.1 ps of the register mean at SS, was 59 ps in
  r10), and every branch is balanced at its root.
- Layout of r12: no router violation, DRC and LVS pass, IR drop 1.82%, setup
  and hold met in both modes at SS, TT and FF on sign-off's extraction, and
  the equivalence, rtl, gate-level simulation, crossings and structure
  checks pass on the routed netlist.

Open, each listed in `signoff/pending` with its figure and cause:

- Electrical: one 113-load net in the ingest (`net15473`, one BUFx10) has
  105 to 125 pins over the 320 ps slew limit, and the `scan_out` gates drive
  their ports with no buffer between.
- Skew and insertion delay (own check): ring_clk's register mean is 37.5 ps
  after clk's at SS on the extracted layout, against 25 ps, because the
  branch balance works on estimated parasitics.
- Hottest window (own check): the hottest window lies on an offset bank, and
  the hottest window of standard cells 52 um north of the keep-out.
- The ECO stage (`make flow-eco`) repairs misses on the extracted layout,
  but its detailed route starts on the whole design again and did not
  converge (r11, r12), so no ECO is in the layout.
- The synthesized design holds 128,338 cells against the planned 50,000. The
  plan's cell figures were estimates, and the size check allows 150,000.

Runs and their records are in `runs/`; the figures of the last whole
sign-off run are recorded in `runs/signoff.csv`.
