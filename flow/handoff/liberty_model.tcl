# ============================================================================
# liberty_model.tcl : timing model of the block at one corner
# ============================================================================

source [file join [file dirname [info script]] liberty_load.tcl]

# ----------------------------------------------------------------------------
# Ports through the SRAMs
# ----------------------------------------------------------------------------

# The fakeram views are typical only, so an arc through them is an estimate
# at this corner. Fan-in and fan-out stop at registers, so only ports that
# reach a macro pin through logic alone are listed.
set macros [get_cells -filter "ref_name =~ fakeram*"]
set macro_inputs  [get_pins -of_objects $macros -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set starts [get_fanin -to $macro_inputs -flat -startpoints_only]
set ends   [get_fanout -from $macro_outputs -flat -endpoints_only]
set estimated {}
foreach pin [concat $starts $ends] {
    if {[$pin is_top_level_port] && ![sta::is_clock_src $pin]} {
        lappend estimated [get_full_name $pin]
    }
}
set estimated [lsort -dictionary -unique $estimated]
puts "[llength $macros] SRAMs: [llength $starts] startpoints before and [llength $ends] endpoints\
      after them, [llength $estimated] of them ports"

set supplies {}
foreach port [get_ports *] {
    set direction [sta::port_direction $port]
    if {$direction in {power ground}} {
        lappend supplies "[get_full_name $port] $direction"
    }
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

write_timing_model -library_name hameln_rlt_${mode}_$corner -cell_name hameln_rlt $out.raw.lib
foreach {suffix names} [list estimated $estimated supplies $supplies] {
    set file [open $out.$suffix.txt w]
    puts $file [join $names \n]
    close $file
}
puts "model written after [elapsed]"
