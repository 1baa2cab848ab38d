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

The block is **not signed off**. The RTL, model and testbench are complete and
pass, and the design is carried through placement. Clock tree, routing, GDS and
the full sign-off run are open.

## Targets

The table gives each target of the statement of work against its measured
figure, with the run and commit that gave it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Stream throughput | 0 stall cycles | 0 | `FIGURE stream_stall_cycles`, test=workload, commit c742672 |
| Iteration at four lanes | 176 cycles | 172.75 | `FIGURE iteration_cycles`, test=workload, commit c742672 |
| Offset lookup latency | 4 cycles | 4 | `FIGURE lookup_latency_cycles`, test=workload, commit c742672 |
| Histogram fit read latency | 4 cycles | 4 | tests/unit/store, commit c742672 |
| Macros, none of 2048x39 | at most 8 | 8 (4 x 256x128, 4 x 256x64) | RTL, commit c742672 |
| Setup at SS, 5% OCV | WNS >= 0 | +22.8 ps after placement, ideal clocks | run r03, commit 404c7bb |
| Hold at SS and FF | WNS >= 0 | not measured | needs the clock tree |
| SLVT share | at most 28% | 8.6% of placed cells | run r03, commit 404c7bb; before the clock tree |
| Static IR drop | 2.5% per rail | not measured | needs a routed layout |
| Port budgets, skew | limits file | not measured | needs the clock tree |
| DRC, LVS | no error | not run | needs GDS |

## Using the repository

The project needs the tools of the ASAP7 flow machine: OpenROAD-flow-scripts
at `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
Python 3, and the sign-off command `signoff`, which is the project's
sign-off. Only a `signoff` verdict of SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make test` | The test command, run by CI: model self-checks, case files against their generator, lint, unit tests, `signoff run --only lock,design,bench,coverage,mutants`, and the flow through placement with the early sign-off run and the floorplan check (also on its bad input) |
| `make bench` | The top-level testbench alone, every run |
| `make cases` | Rewrites `tests/cases/` from the reference model |
| `make signoff` | The whole sign-off run |

The design is described in `doc/`: the design specification (floorplan and
clocking), the interface specification (ports, registers, resets and every
case in which two requests meet), the fit specification (bit-exact
arithmetic and cycle table), the unit interfaces, the verification plan, the
design review and the physical plan. `runs/` holds the table of flow runs
and their records.

## Status

Closed:

- Specification, unit interfaces and design review table.
- Bit-exact reference model and its generated cases.
- RTL of every unit at full size, with LANES = 4.
- Constraints by mode, and the flow through placement on the designed
  floorplan (core 265.7 x 166.1 um at 54% starting utilization) with placed
  setup met at SS (run r03).
- Top-level testbench in twelve runs, all passing. Coverage passes, and the
  mutation check meets both bars (27 of 30 over all modules, 17 of 20 in
  control logic on the default draw).

Open, each listed in `signoff/pending` with its reason:

- Scan stitching, clock trees, routing, GDS and every layout, timing and
  deck check of the full sign-off run.
- The synthesized design holds 128,785 cells (23,651 um2 with the macros)
  against the planned 50,000, and 126,341 cells are placed (run r03). The
  plan's cell figures were estimates, and the size check allows 150,000. The
  M-step multipliers and the slot table are the largest excess.
