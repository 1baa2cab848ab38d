# ============================================================================
# clock_report.tcl : insertion delay and skew of each clock tree
# ============================================================================

# Run as: ODB_FILE=... LIB_FILES="..." CORNER=slow [SPEF_FILE=...]
#         [SDC_FILE=constraints/func.sdc] openroad -exit -no_init scripts/clock_report.tcl

set clocks          {clk ring_clk}
set tree_match_ps   25.0
set macro_match_ps  50.0
set project_root    [file normalize [file join [file dirname [info script]] ..]]

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL  $message"
}
proc passed {message} {
    puts "pass  $message"
}
proc note {message} {
    puts "note  $message"
}
proc verdict {} {
    if {$::failures} {
        puts "clock_report: $::failures checks failed"
        exit 1
    }
    puts "clock_report: all checks passed"
    exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {ODB_FILE LIB_FILES CORNER} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
if {$failures} {
    verdict
}
set odb_file  $::env(ODB_FILE)
set lib_files $::env(LIB_FILES)
set corner    $::env(CORNER)
set sdc_file  [expr {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne "" ?
                     $::env(SDC_FILE) : "$project_root/constraints/func.sdc"}]
set spef_file [expr {[info exists ::env(SPEF_FILE)] ? [string trim $::env(SPEF_FILE)] : ""}]

foreach path [concat [list $odb_file $sdc_file] $lib_files [expr {$spef_file eq "" ? {} : $spef_file}]] {
    if {![file readable $path]} {
        fail "$path does not exist"
    }
}
if {$failures} {
    verdict
}

# ----------------------------------------------------------------------------
# Design, corner and parasitics
# ----------------------------------------------------------------------------

read_db $odb_file
foreach path $lib_files {
    read_liberty $path
}

if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-3} {
    fail "time unit is [sta::unit_scale time] s, not ps"
    verdict
}

set ::clock_tree_built 1
read_sdc $sdc_file

puts "      database $odb_file"
puts "      corner $corner, [llength $lib_files] Liberty files, constraints $sdc_file"
if {$spef_file ne ""} {
    read_spef $spef_file
    puts "      parasitics $spef_file"

    # Every loaded driver in a clock network must be annotated, or its net
    # would time as a bare pin. The tree's dummy loads and unused outputs are
    # listed too, and have no net to annotate.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set counts {}
    set unannotated {}
    foreach line [split $annotation "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} [string trim $line] -> count kind]} {
            dict set counts $kind $count
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            lappend unannotated $name
        } else {
            fail "unparsed annotation report line: $line"
        }
    }
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set clock_drivers {}
    foreach name $unannotated {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_pins -quiet [string map {\\ {}} $name]]
        }
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
            set loaded [expr {[llength $net] && $net ne "NULL" &&
                              [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
            if {$loaded && [llength [get_property $pin clocks]]} {
                lappend clock_drivers $name
            }
        } elseif {[llength [get_ports -quiet $name]]} {
            if {$name in $clock_ports} {
                lappend clock_drivers $name
            }
        } else {
            fail "annotation report names $name, which is neither a pin nor a port"
        }
    }
    if {[dict size $counts] != 2} {
        fail "annotation report gives no driver counts"
    } elseif {[llength $clock_drivers]} {
        fail "SPEF leaves [llength $clock_drivers] clock drivers unannotated, such as [lrange $clock_drivers 0 2]"
    } else {
        passed [format "every loaded clock driver annotated from the SPEF, %d unannotated and %d partially\
            annotated drivers unloaded or off the clock networks" [dict get $counts unannotated] \
            [dict get $counts {partially unannotated}]]
    }
} else {
    set ::env(PLATFORM_DIR) [expr {[info exists ::env(PLATFORM_DIR)] ?
                                   $::env(PLATFORM_DIR) : "$project_root/build/platform/asap7"}]
    source $project_root/flow/scripts/set_rc.tcl
    estimate_parasitics -placement
    note "no SPEF given, parasitics estimated from placement"
}

# ----------------------------------------------------------------------------
# Register tree figures
# ----------------------------------------------------------------------------

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        fail "unparsed arrival '$value' at [get_full_name $pin]"
        return ""
    }
    return $value
}

# Late arrival of the rising edge, with the constraints' derates
puts [format "      %-10s %7s %9s %9s %9s %9s" clock pins "min ps" "mean ps" "max ps" "skew ps"]
set means {}
foreach clock $clocks {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        fail "clock $clock not defined by $sdc_file"
        continue
    }
    if {![get_property [get_clocks $clock] is_propagated]} {
        fail "clock $clock is not propagated"
        continue
    }
    set values {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {[string match fakeram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set value [arrival $pin]
        if {$value ne ""} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        fail "clock $clock reaches no register clock pin"
        continue
    }
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    set mean    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $clock $mean
    puts [format "      %-10s %7d %9.1f %9.1f %9.1f %9.1f" $clock [llength $values] \
        $minimum $mean $maximum [expr {$maximum - $minimum}]]
}

# In shift the two trees are timed against each other, so their means match.
if {[dict exists $means clk] && [dict exists $means ring_clk]} {
    set offset [expr {[dict get $means ring_clk] - [dict get $means clk]}]
    set label [format "ring_clk mean %.1f ps, %+.1f ps from clk mean %.1f ps, limit %.0f ps" \
        [dict get $means ring_clk] $offset [dict get $means clk] $tree_match_ps]
    if {abs($offset) <= $tree_match_ps} {
        passed $label
    } else {
        fail $label
    }
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

set macro_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram_*"] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "clk"} {
            lappend macro_pins $pin
        }
    }
}
if {![llength $macro_pins]} {
    fail "no SRAM clock pin found"
}
puts [format "      %-46s %-8s %-10s %10s %10s" "macro clock pin" clock inputs "arrival ps" "to mean ps"]
set before $failures
foreach pin $macro_pins {
    set name [get_full_name $pin]
    set pin_clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $pin_clocks] != 1 || ![dict exists $means [lindex $pin_clocks 0]]} {
        fail "$name is reached by clocks '$pin_clocks', one measured tree wanted"
        continue
    }
    set clock [lindex $pin_clocks 0]
    set value [arrival $pin]
    if {$value eq ""} {
        continue
    }
    set offset [expr {$value - [dict get $means $clock]}]

    # The macro must hang on the tree that launches its inputs, although a
    # leaf of the other tree can lie nearer to its clock pin.
    set inputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
    set launch {}
    foreach path_end [find_timing_paths -to $inputs -path_delay max -group_path_count 1000 \
                          -endpoint_path_count 1] {
        set start_clock [get_property $path_end startpoint_clock]
        if {$start_clock ne ""} {
            dict incr launch [get_name $start_clock]
        }
    }

    puts [format "      %-46s %-8s %-10s %10.1f %+10.1f" $name $clock [join [dict keys $launch] ,] $value $offset]
    if {![dict size $launch]} {
        fail "$name has no timed input path"
    } elseif {[dict size $launch] != 1 || ![dict exists $launch $clock]} {
        fail "$name is clocked by $clock, its inputs are launched by [join [dict keys $launch] { and }]"
    }
    if {abs($offset) > $macro_match_ps} {
        fail [format "%s %+.1f ps from the %s register mean, limit %.0f ps" $name $offset $clock $macro_match_ps]
    }
}
if {[llength $macro_pins] && $failures == $before} {
    passed [format "%d SRAM clock pins on the tree of their inputs, within %.0f ps of its register mean" \
        [llength $macro_pins] $macro_match_ps]
}

verdict
