# ============================================================================
# place_pre.tcl : constraint checks and hot register region
# ============================================================================

source [file join [file dirname [info script]] check_constraints.tcl]
source [file join [file dirname [info script]] hot_region.tcl]
