# ============================================================================
# path_summary.tcl : near-critical setup endpoints grouped by register
# ============================================================================

# Endpoints with less than 50 ps of setup slack are listed. A register's bits
# are one group (the index is dropped from the name), so each line is one RTL
# path: start group, end group, count, worst slack and the logic levels of
# the worst path.

proc register_group { pin } {
    set name [get_full_name $pin]
    regsub {/[A-Z]+$} $name {} name
    regsub -all {\\} $name {} name
    regsub {\$_.*$} $name {} name
    regsub -all {\[\d+\]$} $name {} name
    regsub -all {\[\d+\]$} $name {} name
    return $name
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 50.0]

set groups [dict create]
foreach path $paths {
    set end    [register_group [get_property $path endpoint]]
    set start  [register_group [get_property $path startpoint]]
    set slack  [get_property $path slack]
    set levels 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
            incr levels
        }
    }
    set key "$start -> $end"
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $slack $levels]
    }
    lassign [dict get $groups $key] count worst worst_levels
    if {$slack < $worst} {
        set worst $slack
        set worst_levels $levels
    }
    dict set groups $key [list [expr {$count + 1}] $worst $worst_levels]
}

set rows {}
dict for {key value} $groups {
    lappend rows [list $key {*}$value]
}

set out [open $::env(REPORTS_DIR)/3_place_path_groups.rpt w]
puts $out [format "%-9s %6s %6s  %s" "slack ps" "ends" "levels" "start -> end"]
foreach row [lsort -real -index 2 $rows] {
    lassign $row key count worst levels
    puts $out [format "%9.1f %6d %6d  %s" $worst $count $levels $key]
}
close $out
utl::info FLW 951 "path_summary: [llength $paths] endpoints under 50 ps in [dict size $groups] groups"
