# ============================================================================
# shift.sdc : scan shift mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives clk and ring_clk from one 100 MHz scan clock in phase, so
# the two clocks are timed against each other.
create_clock -name clk      -period 10000 [get_ports clk]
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

# Shift mode: every scan flop takes SI and every scan_out gate is open. The
# value is held on those pins and not on the port, because a clock gate with
# SE held at 1 passes no clock edge in the timer, which would leave every
# register behind the lane and ingest gates untimed. The gates' SE pins stay
# free, so their registers are clocked and their shift paths are timed.
set shift_enable_pins {}
foreach register [get_cells -hierarchical *] {
    if {[string match SDFH* [get_property $register ref_name]]} {
        lappend shift_enable_pins [get_pins -of_objects $register -filter "lib_pin_name == SE"]
    }
}
set_case_analysis 1 $shift_enable_pins

# The scan_out gates are added when the chains are stitched, before the tree.
# Until then scan_out is tied low and there is no gate to hold.
set scan_out_enables [get_pins -quiet scan_out_gate_*/B]
if {[llength $scan_out_enables] > 0} {
    set_case_analysis 1 $scan_out_enables
}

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

# Scan, stream and lookup, clk. scan_en holds its value through the shift and
# reaches the clock gates' SE pins.
set test_in  [get_ports -filter "direction == input"  {scan_en scan_in* s_axis_* lookup_*}]
set test_out [get_ports -filter "direction == output" {scan_out* s_axis_* lookup_*}]
set_input_delay  {*}$outside -max 4000 $test_in
set_input_delay  {*}$outside -min 0    $test_in
set_output_delay {*}$outside -max 4000 $test_out
set_output_delay {*}$outside -min 0    $test_out

# Register ring and interrupt, ring_clk
set ring_in  [get_ports {ring_in_valid ring_in_data*}]
set ring_out [get_ports {ring_out_valid ring_out_data* irq}]
set_input_delay  {*}$ring_outside -max 4500 $ring_in
set_input_delay  {*}$ring_outside -min 0    $ring_in
set_output_delay {*}$ring_outside -max 4500 $ring_out
set_output_delay {*}$ring_outside -min 0    $ring_out

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and ring_rst_n stay asynchronous in shift and enter their domains
# through two-stage synchronizers, so each is bounded like a crossing.
set_input_delay 0 -clock clk      [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set async_resets [get_ports {rst_n ring_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# ----------------------------------------------------------------------------
# Ring to core capture
# ----------------------------------------------------------------------------

# The capture registers are the clk registers whose D pins ring_clk
# registers reach.
set ring_registers [all_registers -clock ring_clk]
set ring_capture_pins {}
foreach pin [get_fanout -flat -endpoints_only -from [all_registers -clock ring_clk -output_pins]] {
    if {[get_property $pin lib_pin_name] ne "D"} {
        continue
    }
    set register [get_cells -of_objects $pin]
    if {[lsearch -exact $ring_registers $register] < 0} {
        lappend ring_capture_pins $pin
    }
}

# The ASAP7 scan flop keeps a hold arc on D although scan_en at 1 selects SI,
# so hold on these functional D pins is not a real check in shift. The SI
# paths stay timed.
set_false_path -hold -from [get_clocks ring_clk] -to $ring_capture_pins

# ----------------------------------------------------------------------------
# Core to ring capture
# ----------------------------------------------------------------------------

# The same holds the other way: the ring registers that capture the status
# mirror and the handshake levels from clk registers take SI in shift, so
# hold on their functional D pins is not a real check either. Only D pins of
# ring_clk scan flops are named; their SI pins and the lockup latches stay
# timed. The scan shift simulation shifts every chain, these flops
# included, with scan_en at 1.
set ring_d_pins {}
foreach register $ring_registers {
    if {![string match SDFH* [get_property $register ref_name]]} {
        continue
    }
    lappend ring_d_pins [get_pins -of_objects $register -filter "lib_pin_name == D"]
}
set_false_path -hold -from [get_clocks clk] -to $ring_d_pins
