# ============================================================================
# eco_extract.tcl : parasitics of the routed base database
# ============================================================================

read_db $::env(RESULTS_DIR)/5_route_in.odb
source [file join [file dirname [info script]] eco_rc.tcl]

eco_extract $::env(RESULTS_DIR)/eco_in.spef
