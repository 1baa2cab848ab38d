# ============================================================================
# pins.tcl : port edges for the pin placer
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

proc ports { pattern } {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

# Stream, west edge
set_io_pin_constraint -region left:* -pin_names [ports s_axis_*]

# Lookup, east edge between the offset banks
set half_gap [expr {$::env(LOOKUP_GAP) / 2.0 - 2.0}]
set_io_pin_constraint -pin_names [ports lookup_*] \
    -region right:[expr {$middle_y - $half_gap}]-[expr {$middle_y + $half_gap}]

# Core clock and reset, south edge middle
set_io_pin_constraint -pin_names {clk rst_n} \
    -region bottom:[expr {$middle_x - 5.0}]-[expr {$middle_x + 5.0}]

# Ring, interrupt and scan, south edge
set_io_pin_constraint -region bottom:* \
    -pin_names [concat [ports ring_*] [ports irq] [ports scan_*]]
