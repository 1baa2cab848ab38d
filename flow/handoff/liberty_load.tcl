# ============================================================================
# liberty_load.tcl : routed block with parasitics and one mode
# ============================================================================

set mode   $::env(LIBERTY_MODE)
set corner $::env(LIBERTY_CORNER)
set out    $::env(LIBERTY_OUT)
set start  [clock milliseconds]

proc elapsed {} {
    format "%.1f s" [expr {([clock milliseconds] - $::start) / 1000.0}]
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

# One corner a session: with several loaded, the fast view would get the
# slow corner's clock-to-output.
foreach lib $::env(LIBERTY_LIBS) {
    read_liberty $lib
}
read_db $::env(LIBERTY_ODB)
read_spef $::env(LIBERTY_SPEF)
puts "loaded after [elapsed]"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The budgets count from the built tree, as at sign-off. The parasitics are
# read again afterwards, because a net that was reduced before set_load keeps
# its old load.
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $::env(LIBERTY_ROLE) SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
}
source $::env(LIBERTY_SDC)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(LIBERTY_SPEF)

# A clock gate whose enable is held at 1 can stop the rising edge, and the
# registers behind it would then have no arcs in the model.
sta::worst_slack_cmd max
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    if {![$paths has_next]} {
        incr unclocked
    }
    $paths finish
}
puts "constrained after [elapsed], $unclocked register clock pins without a rising clock"
