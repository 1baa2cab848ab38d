# ============================================================================
# netlists.tcl : simulation and LVS netlists of the final block
# ============================================================================

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set top   [$block getName]

# ----------------------------------------------------------------------------
# Physical-only cells
# ----------------------------------------------------------------------------

# Fill, tap and decap cells have no signal pin. The tie cells keep theirs
# and stay in both netlists.
set physical {}
set used [dict create]
foreach inst [$block getInsts] {
    dict incr used [[$inst getMaster] getName]
}
foreach name [dict keys $used] {
    set master [[ord::get_db] findMaster $name]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0 || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        lappend physical $name
    }
}
set physical_count 0
foreach name $physical {
    incr physical_count [dict get $used $name]
}
if {$physical_count == 0} {
    utl::error HND 10 "netlists: no fill, tap or decap cell in the database"
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

proc write_with_header {path header args} {
    write_verilog {*}$args $path.body
    set source [open $path.body]
    set target [open $path w]
    puts $target $header
    fcopy $source $target
    close $source
    close $target
    file delete $path.body
}

set origin "from $::env(HANDOFF_ODB)"
write_with_header $::env(HANDOFF_NETLIST) \
    "// [file tail $::env(HANDOFF_NETLIST)] : $top without physical-only cells or supplies,\
     written by flow/handoff/netlists.tcl $origin" \
    -remove_cells $physical

# Every instance, physical-only cells included, with its VDD and VSS pins
write_with_header $::env(HANDOFF_LVS_NETLIST) \
    "// [file tail $::env(HANDOFF_LVS_NETLIST)] : $top with physical-only cells and supplies,\
     written by flow/handoff/netlists.tcl $origin" \
    -include_pwr_gnd

puts "netlists: [llength [$block getInsts]] instances, $physical_count of them fill, tap or decap\
      ([llength $physical] masters)"
