# ============================================================================
# cts_pre.tcl : scan stitching and macro clocks before the tree
# ============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]

# The lockup latches land on their flops' sites.
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Their clock pins leave the net here and join the
# register tree's nearest leaf once it is built.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    lappend ::sram_clocks [list [$inst getName] [$net getName]]
    $pin disconnect
}
utl::info FLW 920 "cts_pre: [llength $::sram_clocks] macro clock pins held off the tree"
