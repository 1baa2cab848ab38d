# ============================================================================
# write_netlist.tcl : logical netlist of a layout database
# ============================================================================

# Run as: openroad -no_init -exit write_netlist.tcl with SCAN_ODB and
# SCAN_NETLIST in the environment

read_db $::env(SCAN_ODB)

# Physical-only masters
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0 || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
