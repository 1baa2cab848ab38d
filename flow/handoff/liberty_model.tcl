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

# ----------------------------------------------------------------------------
# Port arcs from flat timing
# ----------------------------------------------------------------------------

# write_timing_model leaves the derates out of the input constraints and
# gives each output only its latest clock-to-output delay. The arcs are
# measured here on the derated block, so that the model can be corrected.
# Input constraints count from the port, without its budget: the data delay
# is the arrival at the endpoint less the arrival at the port.
proc picoseconds {time} {
    return [sta::time_sta_ui $time]
}

set lines {}
foreach port [get_ports *] {
    set direction [sta::port_direction $port]
    set pin [sta::get_port_pin $port]
    if {$direction ni {input output} || [sta::is_clock_src $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} {
        continue
    }
    set name [get_full_name $port]
    foreach transition {rise fall} {
        if {$direction eq "input"} {
            foreach {delay check} {max setup min hold} {
                set found {}
                foreach end [find_timing_paths -${transition}_from $port -path_delay $delay \
                                 -group_path_count 1000 -endpoint_path_count 1] {
                    if {![$end is_check] && ![$end is_path_delay]} {
                        continue
                    }
                    set launch [[$end path] start_path]
                    set data [expr {[picoseconds [$end data_arrival_time]] - [picoseconds [$launch arrival]]}]
                    set clock [get_full_name [$end target_clk]]
                    if {[$end is_path_delay]} {
                        set value [expr {$data + [picoseconds [$end margin]]}]
                        set clock "$clock/unclocked"
                    } elseif {$check eq "setup"} {
                        set value [expr {$data + [picoseconds [$end margin]] - [picoseconds [$end target_clk_delay]]}]
                    } else {
                        set value [expr {[picoseconds [$end target_clk_delay]] + [picoseconds [$end margin]] - $data}]
                    }
                    if {![dict exists $found $clock] || $value > [dict get $found $clock]} {
                        dict set found $clock $value
                    }
                }
                dict for {clock value} $found {
                    lappend lines [join [list $name $direction $check $transition $clock [format %.4f $value]] \t]
                }
            }
        } else {
            foreach {delay check} {max late min early} {
                set ends [find_timing_paths -${transition}_to $port -path_delay $delay \
                              -group_path_count 1 -endpoint_path_count 1 -unconstrained]
                foreach end $ends {
                    set clock [get_full_name [$end target_clk]]
                    lappend lines [join [list $name $direction $check $transition $clock \
                                             [format %.4f [picoseconds [$end data_arrival_time]]]] \t]
                }
            }
        }
    }
}
set file [open $out.arcs.tsv w]
puts $file "# Written by liberty_model.tcl: flat $mode $corner, derated arcs at each port, ps"
puts $file "port\tdirection\tcheck\ttransition\tclock\tvalue"
puts $file [join $lines \n]
close $file
write_sdc -no_timestamp -digits 6 $out.model.sdc
puts "[llength $lines] port arcs after [elapsed]"
