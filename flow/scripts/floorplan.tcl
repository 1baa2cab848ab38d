# ============================================================================
# floorplan.tcl : monitor keep-out and scan flops
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# The monitor window is centred a third of the die width from the west edge,
# at mid-height.
set half   [expr {round($::env(KEEPOUT_SIZE) * $dbu / 2.0)}]
set centre_x [expr {[$die xMin] + round([$die dx] / 3.0)}]
set centre_y [expr {[$die yMin] + round([$die dy] / 2.0)}]
set x1 [expr {$centre_x - $half}]
set y1 [expr {$centre_y - $half}]
set x2 [expr {$centre_x + $half}]
set y2 [expr {$centre_y + $half}]

# No cells
set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]

# No signal routing on M1 to M7, and no grid on any metal
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [regexp {^M[1-9]$} [$layer getName]]} {
        odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    }
}

puts [format "floorplan: keep-out %.3f %.3f %.3f %.3f um" \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# The tie fanout repair places its cells at their loads before the macros
# have a place, off the rows. They are left to the global placer instead.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus NONE
    }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]
