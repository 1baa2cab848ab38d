# ============================================================================
# shift_bad.sdc : clock gate case with scan_en held at the port
# ============================================================================

# The case value reaches SE of lane_gate, so f1 and f2 have no clock edge
# and the check must fail on them.
create_clock -name clk -period 10000 [get_ports clk]

# Mode
set_case_analysis 1 [get_ports scan_en]

# Ports
set inputs  [get_ports {enable scan_in d}]
set outputs [get_ports {scan_out q}]
set_input_delay  -clock clk -max 4000 $inputs
set_input_delay  -clock clk -min 0    $inputs
set_output_delay -clock clk -max 4000 $outputs
set_output_delay -clock clk -min 0    $outputs
