# ============================================================================
# reroute_prepare.tcl : global route of the ECO block
# ============================================================================

# Run in the eco11 variant after the repaired database has been copied to
# 5_4_eco11_in.odb and 1.0's final constraints to 5_route_in.sdc. The
# database is written as 5_4_eco_repaired.odb, the input of the 1.0 ECO
# stage's whole-block route (flow/scripts/eco_reroute.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] lists.tcl]
load_design 5_4_eco11_in.odb 5_route_in.sdc
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The global router routes only the nets without wiring and keeps the
# guides of the rest, so the wiring and guides of every changed net are
# dropped first. The other nets keep the guides of 1.0, as in 1.0's ECO
# stage, and lose their wiring in the routing session.
set changed [changed_nets $block $::env(ECO_CHANGED_NETS)]
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
}
utl::info FLW 935 "reroute_prepare: wiring and guides of [llength $changed] changed nets dropped"

source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/eco11_congestion.rpt \
    -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

set unguided 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1
        && ![llength [$net getGuides]]} {
        incr unguided
    }
}
if {$unguided} {
    utl::error FLW 933 "reroute_prepare: $unguided nets have no global route"
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
