# ============================================================================
# check_supply.tcl : every supply pin on its net, grid connected
# ============================================================================

global_connect

set block [ord::get_db_block]
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating]} {
    utl::error FLW 931 "[llength $floating] supply pins unconnected: [lrange $floating 0 9]"
}

foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}
utl::info FLW 932 "check_supply: every supply pin connected, VDD and VSS grids pass"
