# ============================================================================
# place_repair.tcl : setup repair on the global placement
# ============================================================================

# The stock flow repairs only slew and capacitance here and leaves setup to
# the clock tree stage. Repairing now lets the placed slack be judged.
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_timing_helper -setup
report_worst_slack -max -digits 1
report_tns -digits 1
