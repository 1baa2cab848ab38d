# ============================================================================
# outline.tcl : die and core from the synthesized area
# ============================================================================

source [file join [file dirname [info script]] keep_sdc.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Synthesized area
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core at the starting utilization and aspect ratio, snapped to sites and rows
set site NULL
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site [$lib findSite $::env(PLACE_SITE)]
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect      $::env(FLOORPLAN_ASPECT)
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_target / $aspect) / $row_height) * $row_height}]
set core_width  [expr {round($core_height * $aspect / $site_width) * $site_width}]
puts "outline: estimate      [format %7.3f $core_width] x [format %7.3f $core_height] um"

# A frozen core size wins over the estimate.
if {[info exists ::env(CORE_SIZE)] && [llength $::env(CORE_SIZE)] == 2} {
    lassign $::env(CORE_SIZE) core_width core_height
}

# Margins of four rows and the same ratio keep the die at the core's aspect.
set margin_y [expr {4 * $row_height}]
set margin_x [expr {round($margin_y * $aspect / $site_width) * $site_width}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]

# Figures
puts "outline: cell area     [format %10.1f $cell_area] um2"
puts "outline: macro area    [format %10.1f $macro_area] um2"
puts "outline: core          [format %7.3f $core_width] x [format %7.3f $core_height] um"
puts "outline: die           [format %7.3f $die_width] x [format %7.3f $die_height] um"
puts "outline: utilization   [format %6.2f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] %"
puts "outline: aspect        [format %6.3f [expr {$core_width / $core_height}]] core, [format %6.3f [expr {$die_width / $die_height}]] die"
