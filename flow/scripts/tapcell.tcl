# ============================================================================
# tapcell.tcl : rows cut at the keep-out, taps and end caps
# ============================================================================

set block [ord::get_db_block]

set keepout ""
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set keepout [$blockage getBBox]
    }
}
if {$keepout eq ""} {
    utl::error FLW 921 "keep-out blockage not found"
}

# Rows through the keep-out
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$keepout yMin] || [$box yMin] >= [$keepout yMax] ||
        [$box xMax] <= [$keepout xMin] || [$box xMin] >= [$keepout xMax]} {
        continue
    }
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set pitch  [$row getSpacing]
    set west_x [$box xMin]
    set y      [$box yMin]
    set west_sites [expr {([$keepout xMin] - $west_x) / $pitch}]
    set east_x     [expr {$west_x + int(ceil(double([$keepout xMax] - $west_x) / $pitch)) * $pitch}]
    set east_sites [expr {([$box xMax] - $east_x) / $pitch}]

    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site $west_x $y $orient HORIZONTAL $west_sites $pitch
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $pitch
    incr cut
}
utl::info FLW 922 "tapcell: $cut rows cut at the keep-out"

# Taps, with rows also cut around the macros
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Rows shorter than an M5 strap pitch could miss every strap, so they are
# removed with their end caps.
set dbu [$block getDbUnitsPerMicron]
set min_width [expr {round(6.0 * $dbu)}]
set dropped 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] >= $min_width} {
        continue
    }
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] &&
            [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbRow_destroy $row
    incr dropped
}
utl::info FLW 923 "tapcell: $dropped rows under [expr {$min_width / $dbu}] um removed"
