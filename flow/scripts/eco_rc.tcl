# ============================================================================
# eco_rc.tcl : extraction with the sign-off via resistances
# ============================================================================

# Sign-off sets these cut resistances (ohm) before it extracts. They equal
# the platform's set_layer_rc -via values (kohm) that set_rc.tcl reads. The
# database's own values are put back, so nothing written later carries them.
set eco_cut_resistance {
    V0 0.0
    V1 17.2   V2 17.2   V3 17.2
    V4 11.8   V5 11.8
    V6 8.2    V7 8.2
    V8 6.3    V9 6.3
}

# Extraction rewrites every wire in order and drops the router's patches, so
# it must come after the database is written, or in a session of its own.
proc eco_extract {spef} {
    set tech [ord::get_db_tech]
    set saved {}
    foreach {name resistance} $::eco_cut_resistance {
        set layer [$tech findLayer $name]
        lappend saved $layer [$layer getResistance]
        $layer setResistance $resistance
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach {layer resistance} $saved {
        $layer setResistance $resistance
    }
}
