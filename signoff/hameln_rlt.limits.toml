# Hameln-RLT limits, from the statement of work

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.5              # static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]                        # 1.5 mW counted for each macro
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram_256x64 = 1.5

[timing]
max_delay_ns = 1.0             # bound on every clk and ring_clk crossing and asynchronous input

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# stream input 400 ps; its one output, s_axis_tready, is held to the same 400 ps
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "lookup_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["ring_*", "irq"]
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# scan shift at 100 MHz: 40% of the period outside the block
[[timing.port]]
name = ["scan_*", "s_axis_*", "lookup_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# testbench figures from the workload run: FIGURE stream_stall_cycles, iteration_cycles, lanes, lookup_latency_cycles
[[goal]]
figure = "bench_stream_stall_cycles"
max = 0

[[goal]]
figure = "iteration_excess_cycles"
value = "bench_iteration_cycles - (512 / bench_lanes + 48)"
max = 0

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 4

# outline fixed at RTL freeze: core 265.680 x 166.050 um (1.6:1) at 54% starting
# utilization of the frozen RTL, die 269.136 x 168.210 um
[[goal]]
figure = "die_area_um2"
min = 45270
max = 45273
