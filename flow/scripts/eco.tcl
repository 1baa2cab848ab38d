# ============================================================================
# eco.tcl : timing repair round on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_in.odb 5_route_in.sdc
source [file join [file dirname [info script]] read_constraints.tcl]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_in.spef
read_spef -corner slow $::env(RESULTS_DIR)/eco_in.spef
read_spef -corner fast $::env(RESULTS_DIR)/eco_in.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only new and resized cells move: every other cell is locked around the
# legalisation, so the routing of the rest stands. Nets whose pins changed
# lose their wires and are routed again.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Only endpoints that miss on the extracted layout are repaired, so a
# layout that meets timing passes through unchanged. ECO_SETUP_MARGIN and
# ECO_HOLD_MARGIN (ps) widen the repair.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]

remove_fillers
global_route -start_incremental
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -verbose

set locked {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
utl::info FLW 941 "eco: [llength $changed] new or resized cells, [llength $locked] cells locked"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched [dict create]
set destroyed 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set touched [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
}
utl::info FLW 942 "eco: [dict size $touched] nets touched, $destroyed of them still had wires, which were removed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

# With nothing changed, the routing stands as it is.
if {[llength $changed]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_route_in.sdc $::env(RESULTS_DIR)/5_route.sdc
