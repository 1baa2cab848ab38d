# ============================================================================
# hot_region.tcl : hottest registers placed beside the monitor keep-out
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ----------------------------------------------------------------------------
# Release after global placement
# ----------------------------------------------------------------------------

# Sourced again after global placement, the script removes the region and
# leaves the registers where gpl put them. Detailed placement keeps every
# cell outside a group out of any region, inclusive or not, so with the
# region in place the clock tree's leaf buffers of these registers stood
# on its edges.
set placed_region [$block findRegion hot_registers]
if {$placed_region ne "NULL"} {
    set placed_group [$block findGroup hot_registers]
    set count [llength [$placed_group getInsts]]
    odb::dbGroup_destroy $placed_group
    odb::dbRegion_destroy $placed_region
    puts "hot_region: region of $count registers removed after global placement"
    return
}

# Count registers of the histogram unit, which filled the hottest windows
# beside the keep-out (r12). The register share sets their density. At 0.44
# the window beside the keep-out led the next hottest by only 5% after the
# clock tree, and at 0.48 by 40%.
set hot_registers  {^u_hist\.prev_count\[}
set register_share 0.48

# ----------------------------------------------------------------------------
# Keep-out and banks
# ----------------------------------------------------------------------------

set keepout ""
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set keepout [$blockage getBBox]
    }
}
if {$keepout eq ""} {
    utl::error FLW 961 "keep-out blockage not found"
}

# Nearest histogram banks west and east of the keep-out
set west_edge [$core xMin]
set east_edge [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= [$keepout xMin] && [$box xMax] > $west_edge} {
        set west_edge [$box xMax]
    }
    if {[$box xMin] >= [$keepout xMax] && [$box xMin] < $east_edge} {
        set east_edge [$box xMin]
    }
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

set members {}
set member_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp $hot_registers $name]} {
        continue
    }
    set clocked 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            set clocked 1
        }
    }
    if {$clocked} {
        lappend members $inst
        incr member_area [expr {[$master getWidth] * [$master getHeight]}]
    }
}
if {[llength $members] == 0} {
    utl::error FLW 962 "no register matches $hot_registers"
}

# ----------------------------------------------------------------------------
# Region box
# ----------------------------------------------------------------------------

# From the keep-out's south edge to one 20 um density window above it, so
# that every window inside touches the keep-out. The box takes in the
# keep-out because gpl subtracts the keep-out blockage from every region's
# free area, wherever it lies (GPL-0301 on a box above it). Its width is
# set so that the registers fill register_share of the free area: gpl
# spreads a region's cells evenly at any lower share.
set window [expr {round(20 * $dbu)}]
set y1 [expr {[$core yMin] + int(floor(double([$keepout yMin] - [$core yMin]) / $row_height)) * $row_height}]
set y2 [expr {[$core yMin] + int(floor(double([$keepout yMax] + $window - [$core yMin]) / $row_height)) * $row_height}]
set keepout_area [expr {double([$keepout getDX]) * [$keepout getDY]}]
set width [expr {($member_area / $register_share + $keepout_area) / ($y2 - $y1)}]

# Rows of the channel above the keep-out, between the banks' halos. gpl
# would place a region's cells over a macro inside the box.
set channel_x1 $east_edge
set channel_x2 $west_edge
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [$keepout yMax] || [$box yMax] > $y2 ||
        [$box xMax] <= $west_edge || [$box xMin] >= $east_edge} {
        continue
    }
    set channel_x1 [expr {min($channel_x1, max([$box xMin], $west_edge))}]
    set channel_x2 [expr {max($channel_x2, min([$box xMax], $east_edge))}]
}
if {$channel_x1 >= $channel_x2} {
    utl::error FLW 963 "no rows in the channel above the keep-out"
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set centre [expr {([$keepout xMin] + [$keepout xMax]) / 2}]
set x1 [expr {max($channel_x1, $centre - round($width / 2))}]
set x2 [expr {min($channel_x2, $centre + round($width / 2))}]
set x1 [expr {[$core xMin] + int(ceil(double($x1 - [$core xMin]) / $site_width)) * $site_width}]
set x2 [expr {[$core xMin] + int(floor(double($x2 - [$core xMin]) / $site_width)) * $site_width}]
if {$x2 - $x1 < round($width) - 2 * $site_width} {
    utl::warn FLW 964 "channel narrower than the region wanted, registers denser than planned"
}

# ----------------------------------------------------------------------------
# Region and group
# ----------------------------------------------------------------------------

set region [odb::dbRegion_create $block hot_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x1 $y1 $x2 $y2
set group [odb::dbGroup_create $region hot_registers]
foreach inst $members {
    $group addInst $inst
}

set free_area [expr {double($x2 - $x1) * ($y2 - $y1) - $keepout_area}]
puts [format "hot_region: %d registers, %.1f um2 in %.3f %.3f %.3f %.3f um, %.0f%% of its free area" \
    [llength $members] [expr {$member_area / double($dbu) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] \
    [expr {100.0 * $member_area / $free_area}]]
