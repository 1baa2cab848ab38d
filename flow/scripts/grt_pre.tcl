# ============================================================================
# grt_pre.tcl : constraints and scan enable tree before routing
# ============================================================================

source [file join [file dirname [info script]] read_constraints.tcl]

# scan_en reaches every scan flop, and the case analysis of the earlier
# stages hid it from repair, so it has no buffer tree yet. Repair on
# placement parasitics builds one before the router meets a net of 13,000
# pins, which the repair on global routes rebuffers one repeater at a time.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
detailed_placement
check_placement -verbose
