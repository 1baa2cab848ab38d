# ============================================================================
# macros.tcl : histogram and offset bank placement
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row   [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# Banks in the order of their index in the instance name
proc banks_of { block master_name } {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        set index [lindex [regexp -all -inline {\[(\d+)\]} $name] end]
        lappend found [list $index $name $inst]
    }
    if {[llength $found] != 4} {
        utl::error FLW 911 "expected 4 instances of $master_name, found [llength $found]"
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 2 }]
}

proc overlaps { a b } {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc snap { value origin pitch direction } {
    set steps [expr {double($value - $origin) / $pitch}]
    set steps [expr {$direction eq "up" ? ceil($steps) : floor($steps)}]
    return [expr {$origin + int($steps) * $pitch}]
}

# Keep-out, as created at the floorplan
set keepout ""
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set keepout [$blockage getBBox]
    }
}
if {$keepout eq ""} {
    utl::error FLW 912 "keep-out blockage not found"
}

# ----------------------------------------------------------------------------
# Histogram banks
# ----------------------------------------------------------------------------

# Two back-to-back pairs under the north edge, each clear of the keep-out by
# HIST_KEEPOUT_CLEARANCE. B1 and B2 face each other across the channel that
# holds the keep-out, B0 faces west and B3 east.
set hist_banks  [banks_of $block fakeram_256x128]
set hist_master [[lindex $hist_banks 0] getMaster]
set hist_width  [$hist_master getWidth]
set hist_pitch  [expr {int(ceil(double($hist_width) / $site_width)) * $site_width}]
set clearance   [expr {round($::env(HIST_KEEPOUT_CLEARANCE) * $dbu)}]

set hist_y  [snap [expr {[$core yMax] - [$hist_master getHeight]}] [$core yMin] $row_height down]
set b1_x    [snap [expr {[$keepout xMin] - $clearance - $hist_width}] [$core xMin] $site_width down]
set b2_x    [snap [expr {[$keepout xMax] + $clearance}] [$core xMin] $site_width up]

set placement [list \
    [lindex $hist_banks 0] [expr {$b1_x - $hist_pitch}] $hist_y R0 \
    [lindex $hist_banks 1] $b1_x                        $hist_y MY \
    [lindex $hist_banks 2] $b2_x                        $hist_y R0 \
    [lindex $hist_banks 3] [expr {$b2_x + $hist_pitch}] $hist_y MY]

# ----------------------------------------------------------------------------
# Offset banks
# ----------------------------------------------------------------------------

# Upright in the east fifth, a pair above and a pair below the lookup pins at
# mid-height, all with their pins facing west. The east bank of each pair
# stands against the core edge, and the west bank leaves a channel beside it
# for the east bank's pins, which cross the west bank on M5 to M7. A turned
# bank would put its M4 pins on a horizontal edge, where the pin beside the
# corner has no via access past the M4 supply bar (DRT-0073).
set offset_banks   [banks_of $block fakeram_256x64]
set offset_master  [[lindex $offset_banks 0] getMaster]
set offset_width   [$offset_master getWidth]
set offset_height  [$offset_master getHeight]
set offset_channel [expr {round($::env(OFFSET_CHANNEL) * $dbu)}]
set lookup_gap     [expr {round($::env(LOOKUP_GAP) * $dbu)}]
set middle         [expr {([$core yMin] + [$core yMax]) / 2}]

set east_x  [snap [expr {[$core xMax] - $offset_width}] [$core xMin] $site_width down]
set west_x  [snap [expr {$east_x - $offset_channel - $offset_width}] [$core xMin] $site_width down]
set north_y [snap [expr {$middle + $lookup_gap / 2}] [$core yMin] $row_height up]
set south_y [snap [expr {$middle - $lookup_gap / 2 - $offset_height}] [$core yMin] $row_height down]

lappend placement \
    [lindex $offset_banks 0] $east_x $north_y R0 \
    [lindex $offset_banks 1] $west_x $north_y R0 \
    [lindex $offset_banks 2] $east_x $south_y R0 \
    [lindex $offset_banks 3] $west_x $south_y R0

# ----------------------------------------------------------------------------
# Place and check
# ----------------------------------------------------------------------------

# Each bank steps down by whole rows until its pin centres lie on the M4
# tracks. Off-track pins left the router without a path out of most pins
# of B0 (DRT-0255).
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_pitch

set aligned {}
foreach {inst x y orient} $placement {
    $inst setOrient $orient
    for {set step 0} {$step < 16} {incr step} {
        $inst setLocation $x $y
        set box [[$inst findITerm clk] getBBox]
        if {(([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_pitch == 0} {
            break
        }
        set y [expr {$y - $row_height}]
    }
    if {$step == 16} {
        utl::error FLW 917 "[$inst getName] finds no row with its pins on M4 tracks"
    }
    $inst setPlacementStatus FIRM
    lappend aligned $inst $x $y $orient
}
set placement $aligned

set placed {}
foreach {inst x y orient} $placement {
    set box [$inst getBBox]
    set name [$inst getName]
    puts [format "macros: %-48s %-4s %8.3f %8.3f %8.3f %8.3f" $name $orient \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 913 "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        utl::error FLW 914 "$name is off the placement grid"
    }
    if {[overlaps $box $keepout]} {
        utl::error FLW 915 "$name overlaps the keep-out"
    }
    foreach other $placed {
        if {[overlaps $box [$other getBBox]]} {
            utl::error FLW 916 "$name overlaps [$other getName]"
        }
    }
    lappend placed $inst
}
