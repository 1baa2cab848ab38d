# ============================================================================
# read_constraints.tcl : project constraints with the built tree
# ============================================================================

# write_sdc drops the derates, and port budgets must count from the tree's
# arrivals, so every stage after the tree reads the project file again.
source [file join [file dirname [info script]] keep_sdc.tcl]
set ::clock_tree_built 1

# A pass of the ECO stage on another mode reads that mode's file as written.
if {[info exists ::env(ECO_SDC_FILE)]} {
    read_sdc $::env(ECO_SDC_FILE)
    return
}
read_sdc $::env(FLOW_SDC_FILE)

# Scan enable stays free in the flow, so shift paths keep their hold repair.
unset_case_analysis [get_ports scan_en]

# The scan inputs are released too, with no external delay against the mean
# clock arrival, so the hold paths into the chain heads are repaired.
unset_case_analysis [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_in*]
