# ============================================================================
# eco_extract.tcl : parasitics of a routed database
# ============================================================================

set database [expr {[info exists ::env(EXTRACT_DB)] ? $::env(EXTRACT_DB) : "5_route_in.odb"}]
set spef     [expr {[info exists ::env(EXTRACT_SPEF)] ? $::env(EXTRACT_SPEF) : "eco_in.spef"}]

read_db $::env(RESULTS_DIR)/$database
source [file join [file dirname [info script]] eco_rc.tcl]

eco_extract $::env(RESULTS_DIR)/$spef
