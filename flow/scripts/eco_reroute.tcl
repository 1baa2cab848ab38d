# ============================================================================
# eco_reroute.tcl : detailed routing of the repaired block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repaired.odb 5_route_in.sdc
set block [ord::get_db_block]

# Every signal wire goes, so that the router starts from the global routes
# alone, as in the base flow's routing stage, rather than from old wiring
# without its context.
set cleared 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
utl::info FLW 969 "eco: wiring of $cleared nets cleared"

set ::env(ECO_ROUTE_DRC) $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
set violations [drt::detailed_route_num_drvs]
utl::info FLW 986 "eco: $violations router violations"
if {$violations} {
    utl::warn FLW 967 "eco: $violations router violations remain, see $::env(ECO_ROUTE_DRC)"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_route_in.sdc $::env(RESULTS_DIR)/5_route.sdc
