# ============================================================================
# read_constraints.tcl : project constraints with the built tree
# ============================================================================

# write_sdc drops the derates, and port budgets must count from the tree's
# arrivals, so every stage after the tree reads the project file again.
source [file join [file dirname [info script]] keep_sdc.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# Scan enable stays free in the flow, so shift paths keep their hold repair.
unset_case_analysis [get_ports scan_en]
