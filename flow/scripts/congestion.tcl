# ============================================================================
# congestion.tcl : global route estimate around the keep-out
# ============================================================================

# Runs on a copy of the placed database and writes nothing back.
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/fastroute.tcl

set report_dir $::env(REPORTS_DIR)
global_route -allow_congestion -verbose \
    -congestion_report_file $report_dir/3_congestion_markers.rpt

# ----------------------------------------------------------------------------
# Track use in tiles around the keep-out
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set tile  [expr {10 * $dbu}]
set reach [expr {40 * $dbu}]

set keepout ""
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set keepout [$blockage getBBox]
    }
}
set x0 [expr {[$keepout xMin] - $reach}]
set y0 [expr {[$keepout yMin] - $reach}]
set columns [expr {([$keepout getDX] + 2 * $reach) / $tile}]
set rows    [expr {([$keepout getDY] + 2 * $reach) / $tile}]

# Capacity of one tile in track length over the signal layers
set capacity 0.0
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    set capacity [expr {$capacity + double($tile) / [$layer getPitch] * $tile}]
}

set used [dict create]
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set first_column [expr {max(0, ([$box xMin] - $x0) / $tile)}]
        set last_column  [expr {min($columns - 1, ([$box xMax] - 1 - $x0) / $tile)}]
        set first_row    [expr {max(0, ([$box yMin] - $y0) / $tile)}]
        set last_row     [expr {min($rows - 1, ([$box yMax] - 1 - $y0) / $tile)}]
        if {[$box xMax] <= $x0 || [$box yMax] <= $y0} {
            continue
        }
        set horizontal [expr {[[$guide getLayer] getDirection] eq "HORIZONTAL"}]
        for {set column $first_column} {$column <= $last_column} {incr column} {
            set tx1 [expr {$x0 + $column * $tile}]
            set dx [expr {min([$box xMax], $tx1 + $tile) - max([$box xMin], $tx1)}]
            for {set row $first_row} {$row <= $last_row} {incr row} {
                set ty1 [expr {$y0 + $row * $tile}]
                set dy [expr {min([$box yMax], $ty1 + $tile) - max([$box yMin], $ty1)}]
                dict incr used "$column,$row" [expr {$horizontal ? $dx : $dy}]
            }
        }
    }
}

set out [open $report_dir/3_congestion_keepout.rpt w]
puts $out "Track use of M2 to M7 in 10 um tiles, keep-out at the centre (KK), north up"
puts $out [format "origin %.1f %.1f um" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line ""
    for {set column 0} {$column < $columns} {incr column} {
        set tx1 [expr {$x0 + $column * $tile}]
        set ty1 [expr {$y0 + $row * $tile}]
        if {$tx1 >= [$keepout xMin] && $tx1 < [$keepout xMax] &&
            $ty1 >= [$keepout yMin] && $ty1 < [$keepout yMax]} {
            append line "   KK"
        } elseif {[dict exists $used "$column,$row"]} {
            append line [format " %3.0f%%" [expr {100.0 * [dict get $used "$column,$row"] / $capacity}]]
        } else {
            append line "   0%"
        }
    }
    puts $out $line
}
close $out
puts [exec cat $report_dir/3_congestion_keepout.rpt]
