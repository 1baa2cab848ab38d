# ============================================================================
# shift.sdc : shift mode of the clock gate case (ps, fF)
# ============================================================================

create_clock -name clk -period 10000 [get_ports clk]

# Mode, held on the flops and the scan_out gate as in the design's file
set shift_enable_pins {}
foreach register [get_cells -hierarchical *] {
    if {[string match SDFH* [get_property $register ref_name]]} {
        lappend shift_enable_pins [get_pins -of_objects $register -filter "lib_pin_name == SE"]
    }
}
set_case_analysis 1 $shift_enable_pins
set_case_analysis 1 [get_pins scan_out_gate_*/B]

# Ports
set inputs  [get_ports {scan_en enable scan_in d}]
set outputs [get_ports {scan_out q}]
set_input_delay  -clock clk -max 4000 $inputs
set_input_delay  -clock clk -min 0    $inputs
set_output_delay -clock clk -max 4000 $outputs
set_output_delay -clock clk -min 0    $outputs
