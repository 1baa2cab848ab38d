# ============================================================================
# check_constraints_db.tcl : constraint check of one mode on a database
# ============================================================================

# Both corners are read as in the flow's own sessions, so the check sees the
# timing graph that placement and repair see.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(CHECK_DATABASE)

source [file join [file dirname [info script]] check_constraints.tcl]
