# ============================================================================
# func.sdc : functional mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 1000  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM Liberty has a typical view only, so its delays carry 10% instead of 5%.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late  -cell_delay 1.10 $typical_only

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the scan flops and clock gates take D and the enable.
set_case_analysis 0 [get_ports scan_en]

# Scan inputs carry no data here, because scan_en holds every SI
# deselected. They are held constant so that they take no budget. scan_out
# is gated by scan_en and stays low.
set_case_analysis 0 [get_ports scan_in*]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Stream, clk
set stream_in  [get_ports -filter "direction == input"  s_axis_*]
set stream_out [get_ports -filter "direction == output" s_axis_*]
set_input_delay  {*}$outside -max 400 $stream_in
set_input_delay  {*}$outside -min 0   $stream_in
set_output_delay {*}$outside -max 400 $stream_out
set_output_delay {*}$outside -min 0   $stream_out

# Offset lookup, clk
set lookup_in  [get_ports -filter "direction == input"  lookup_*]
set lookup_out [get_ports -filter "direction == output" lookup_*]
set_input_delay  {*}$outside -max 500 $lookup_in
set_input_delay  {*}$outside -min 0   $lookup_in
set_output_delay {*}$outside -max 500 $lookup_out
set_output_delay {*}$outside -min 0   $lookup_out

# Register ring and interrupt, ring_clk
set ring_in  [get_ports {ring_in_valid ring_in_data*}]
set ring_out [get_ports {ring_out_valid ring_out_data* irq}]
set_input_delay  {*}$ring_outside -max 4500 $ring_in
set_input_delay  {*}$ring_outside -min 0    $ring_in
set_output_delay {*}$ring_outside -max 4500 $ring_out
set_output_delay {*}$ring_outside -min 0    $ring_out

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# clk and ring_clk are asynchronous in this mode. Every crossing passes a
# synchronizer or a handshake, so its delay is bounded to one core period and
# its hold check is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and ring_rst_n are asserted without a clock and enter their domains
# through two-stage synchronizers, so each is bounded like a crossing.
set_input_delay 0 -clock clk      [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set async_resets [get_ports {rst_n ring_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets
