# ============================================================================
# liberty_flat.tcl : flat port slack and reference arrivals
# ============================================================================

source [file join [file dirname [info script]] liberty_load.tcl]

# ----------------------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------------------

# A port held by case analysis or left unconnected has no arc in a model,
# so it is marked, not timed. The timer gives an unconnected input the
# negated input delay as its slack.
set lines {}
foreach port [get_ports *] {
    set direction [sta::port_direction $port]
    if {$direction in {power ground}} {
        continue
    }
    set pin [sta::get_port_pin $port]
    if {$direction eq "input"} {
        set neighbours [get_fanout -from $pin -flat -pin_levels 1]
    } else {
        set neighbours [get_fanin -to $pin -flat -pin_levels 1]
    }
    set kind data
    if {[sta::is_clock_src $pin]} {
        set kind clock
    } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
        set kind constant
    } elseif {[llength $neighbours] < 2} {
        set kind unconnected
    }
    lappend lines [join [list [get_full_name $port] $direction $kind \
        [get_property $port slack_max] [get_property $port slack_min]] \t]
}
set file [open $out.flat.tsv w]
puts $file "# Written by liberty_flat.tcl: flat $mode $corner, ps"
puts $file "port\tdirection\tkind\tsetup\thold"
puts $file [join [lsort -dictionary $lines] \n]
close $file
puts "port slack after [elapsed]"

# ----------------------------------------------------------------------------
# Reference arrivals
# ----------------------------------------------------------------------------

# The budgets count from a register's clock pin, which a model does not
# have. The timer takes that pin's late arrival for -max and its early one
# for -min, for inputs and outputs alike, and the wrapper does the same.
write_sdc -no_timestamp -digits 6 $out.flat.sdc
set file [open $out.flat.sdc]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $file]]]
close $file

set file [open $out.reference.tsv w]
puts $file "# Written by liberty_flat.tcl: rising clock arrival at each reference pin, ps"
puts $file "pin\tclock\tearly\tlate"
foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    set vertex [lindex [[get_pins $name] vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
                continue
            }
            set time [sta::time_sta_ui [$path arrival]]
            if {[dict exists $found $clock $side]} {
                set time [tcl::mathfunc::$side [dict get $found $clock $side] $time]
            }
            dict set found $clock $side $time
        }
        $paths finish
    }
    if {[dict size $found] != 1} {
        error "reference pin $name: [dict size $found] rising clocks, not one"
    }
    set clock [lindex [dict keys $found] 0]
    puts $file [join [list $name $clock [dict get $found $clock min] [dict get $found $clock max]] \t]
}
close $file
puts "[llength $references] reference pins after [elapsed]"
