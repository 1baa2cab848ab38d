# ============================================================================
# check_constraints.tcl : SDC and timing set-up must be clean
# ============================================================================

# Read the SDC once more to catch its messages. Any warning, such as a name
# that matches nothing, stops the flow.
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC_FILE)
set sdc_messages [string trim [sta::redirect_string_end]]
if {$sdc_messages ne ""} {
    puts $sdc_messages
    utl::error FLW 941 "[file tail $::env(FLOW_SDC_FILE)] reads with warnings"
}

# Unconstrained endpoints, unclocked registers, missing port delays, loops
sta::redirect_string_begin
check_setup -verbose
set setup_messages [string trim [sta::redirect_string_end]]
if {$setup_messages ne ""} {
    puts $setup_messages
    utl::error FLW 942 "check_setup is not clean"
}
utl::info FLW 943 "check_constraints: SDC and check_setup clean"
