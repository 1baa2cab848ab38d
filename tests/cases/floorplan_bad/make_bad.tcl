# ============================================================================
# make_bad.tcl : placed database with a histogram bank in the keep-out
# ============================================================================

# Inputs from the environment: GOOD_RESULTS holds 1_synth.odb and 3_place.odb,
# BAD_RESULTS receives the copies.
set good $::env(GOOD_RESULTS)
set bad  $::env(BAD_RESULTS)

file mkdir $bad
file copy -force $good/1_synth.odb $bad/1_synth.odb
read_db $good/3_place.odb

set block [ord::get_db_block]
set die   [$block getDieArea]
set bank  ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set bank $inst
    }
}

# Bank centred on the keep-out, a third of the die width from the west edge
set box [$bank getBBox]
set x [expr {[$die xMin] + [$die dx] / 3 - [$box getDX] / 2}]
set y [expr {[$die yMin] + [$die dy] / 2 - [$box getDY] / 2}]
$bank setPlacementStatus PLACED
$bank setLocation $x $y
$bank setPlacementStatus FIRM
puts "make_bad: [$bank getName] moved onto the keep-out"

write_db $bad/3_place.odb
