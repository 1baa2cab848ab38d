# ============================================================================
# check_constraints.tcl : SDC and timing set-up must be clean
# ============================================================================

# The flow checks its own SDC. A session of its own can name another mode's
# file in CHECK_SDC_FILE.
if {[info exists ::env(CHECK_SDC_FILE)]} {
    set sdc_file $::env(CHECK_SDC_FILE)
} else {
    set sdc_file $::env(FLOW_SDC_FILE)
}
set sdc_name [file tail $sdc_file]

# Read the SDC once more to catch its messages. Any warning, such as a name
# that matches nothing, stops the flow.
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $sdc_file} sdc_error]
set sdc_messages [string trim [sta::redirect_string_end]]
if {$sdc_failed} {
    append sdc_messages "\n$sdc_error"
}
if {$sdc_messages ne ""} {
    puts $sdc_messages
    utl::error FLW 941 "$sdc_name reads with warnings or errors"
}

# Unconstrained endpoints, unclocked registers, missing port delays, loops
sta::redirect_string_begin
check_setup -verbose
set setup_messages [string trim [sta::redirect_string_end]]
if {$setup_messages ne ""} {
    puts $setup_messages
}

# Clock edges at the registers
#
# check_setup takes a register as clocked when its clock pin is on a clock
# network, even where a case value stops the active edge at a clock gate (SE
# held at 1), and then leaves the registers behind the gate untimed and
# unreported. A register output has an arrival only when the active edge
# reaches the register, so every register output must have one.
set registers [all_registers -cells]
set unclocked {}
foreach pin [all_registers -output_pins] {
    if {[get_property $pin arrival_max_rise] eq "-INF"
        && [get_property $pin arrival_max_fall] eq "-INF"} {
        lappend unclocked [get_full_name [get_cells -of_objects $pin]]
    }
}
set unclocked [lsort -unique $unclocked]
if {$unclocked ne {}} {
    puts "Warning: There are [llength $unclocked] registers without a clock edge."
    foreach name $unclocked {
        puts "  $name"
    }
}

if {$setup_messages ne "" || $unclocked ne {}} {
    utl::error FLW 942 "$sdc_name: check_setup or the clock edge check is not clean"
}
utl::info FLW 943 "check_constraints: $sdc_name and check_setup clean,\
    [llength $registers] registers with a clock edge"
