# ============================================================================
# liberty_check.tcl : port slack of a timing model alone
# ============================================================================

# The late model serves setup and the early model hold, as at a chip top
read_liberty -max $::env(LIBERTY_MODEL_LATE)
read_liberty -min $::env(LIBERTY_MODEL_EARLY)
read_verilog $::env(LIBERTY_WRAPPER)
link_design hameln_rlt_wrapper
source $::env(LIBERTY_WRAPPER_SDC)
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set file [open $::env(LIBERTY_SLACK) w]
puts $file "# Written by liberty_check.tcl: [file tail $::env(LIBERTY_MODEL_LATE)] and\
    [file tail $::env(LIBERTY_MODEL_EARLY)] in a wrapper, ps"
puts $file "port\tdirection\tkind\tsetup\thold"
set lines {}
foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    set kind data
    if {[sta::is_clock_src $pin]} {
        set kind clock
    } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
        set kind constant
    }
    lappend lines [join [list [get_full_name $port] [sta::port_direction $port] $kind \
        [get_property $port slack_max] [get_property $port slack_min]] \t]
}
puts $file [join [lsort -dictionary $lines] \n]
close $file
