# ============================================================================
# cts_post.tcl : macro clocks, ring tree insertion and timing repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

# A macro clock pin loads 25 fF, as much as about fifty register clock pins.
# Hung on a register leaf net it came 40 to 60 ps after the registers (r10),
# so each macro gets a BUFx16f of its own beside its clock pin, fed from the
# net one level above the leaf nets: the nearest leaf buffer's input, among
# the leaves from the same clock port behind the same clock gates.
# clock_branch comes from scan_stitch.tcl.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    set registers 0
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers} {
        lappend leaves [list $net [clock_branch $net] {*}[$inst getLocation]]
    }
}

set macro_buffers 0
foreach entry $::sram_clocks {
    lassign $entry inst_name net_name
    set inst  [$block findInst $inst_name]
    set pin   [$inst findITerm clk]
    set gates [clock_branch [$block findNet $net_name]]
    set box   [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net leaf_gates x y
        if {$leaf_gates ne $gates} {
            continue
        }
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 921 "no register leaf for the clock of $inst_name"
    }
    set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    if {$parent eq "NULL"} {
        utl::error FLW 926 "leaf [$best getName] has no driven input net"
    }
    # The buffer is made in the database itself: the stock script has
    # estimated parasitics by now, and insert_buffer then stops (EST-0104).
    set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    set macro_box [$inst getBBox]
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set buffer_x [expr {[$box xMin] - [$master getWidth] - $dbu / 2}]
    } else {
        set buffer_x [expr {[$box xMax] + $dbu / 2}]
    }
    set buffer [odb::dbInst_create $block $master macro_clock_buffer_$macro_buffers]
    set buffer_net [odb::dbNet_create $block macro_clock_net_$macro_buffers]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $buffer_net
    $pin connect $buffer_net
    $buffer setLocation $buffer_x [expr {$pin_y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    incr macro_buffers
    utl::info FLW 922 [format "cts_post: %s clock buffered from %s, leaf driver %.1f um away" \
        $inst_name [$parent getName] [expr {double($best_distance) / $dbu}]]
}
global_connect

# ----------------------------------------------------------------------------
# Timing with the built tree
# ----------------------------------------------------------------------------

# Port budgets follow the tree, so the constraints are read again, with
# scan_en and scan_in free for the shift paths' hold repair.
source [file join [file dirname [info script]] read_constraints.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch latencies
# ----------------------------------------------------------------------------

# The tree builder leaves the gated branches and the register branch of clk
# tens of ps apart, and the ring tree far ahead of the core tree. Shift paths
# cross between all of them, so each branch is delayed at its root by BUFx4
# stages of about 26 ps while that brings its mean insertion nearer to the
# latest clk branch.
proc branch_latencies {block} {
    set sums [dict create]
    foreach clock {clk ring_clk} {
        foreach register [all_registers -clock $clock -edge_triggered] {
            set inst [sta::sta_to_db_inst $register]
            if {![regexp {^(SDFH|DLL)} [[$inst getMaster] getName]]} {
                continue
            }
            set branch [clock_branch [[$inst findITerm CLK] getNet]]
            set arrival [get_property [get_pins -of_objects $register -filter "is_clock"] arrival_max_rise]
            if {![dict exists $sums $branch]} {
                dict set sums $branch {0.0 0}
            }
            lassign [dict get $sums $branch] total count
            dict set sums $branch [list [expr {$total + $arrival}] [expr {$count + 1}]]
        }
    }
    set means [dict create]
    dict for {branch sum} $sums {
        dict set means $branch [expr {[lindex $sum 0] / [lindex $sum 1]}]
    }
    return $means
}

proc branch_root {block branch} {
    if {[llength $branch] > 1} {
        return [[[$block findInst [lindex $branch end]] findITerm GCLK] getNet]
    }
    if {$branch eq "clk"} {
        return [$block findNet clk_regs]
    }
    return [[$block findBTerm $branch] getNet]
}

set means [branch_latencies $block]
dict for {branch mean} $means {
    utl::info FLW 923 [format "cts_post: branch {%s} mean insertion %.1f ps" $branch $mean]
}

set target 0.0
dict for {branch mean} $means {
    if {[lindex $branch 0] eq "clk" && $mean > $target} {
        set target $mean
    }
}

set delay_buffers 0
foreach branch [dict keys $means] {
    set root [branch_root $block $branch]
    if {$root eq "NULL"} {
        utl::error FLW 925 "no root net for clock branch {$branch}"
    }
    set driver [$root getFirstOutput]
    if {$driver ne "NULL"} {
        set driver_box [$driver getBBox]
    } else {
        set driver_box [[lindex [$root getBTerms] 0] getBBox]
    }
    set location [list [expr {double([$driver_box xMin]) / $dbu}] [expr {double([$driver_box yMax]) / $dbu}]]
    set count 0
    while {[dict get $means $branch] < $target - 13.0 && $count < 40} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$root getName] \
            -buffer_name clock_delay_$delay_buffers -net_name clock_delay_net_$delay_buffers \
            -location $location
        incr delay_buffers
        incr count
        estimate_parasitics -placement
        set means [branch_latencies $block]
    }
    utl::info FLW 924 [format "cts_post: branch {%s} %d delay buffers, mean insertion %.1f ps, target %.1f ps" \
        $branch $count [dict get $means $branch] $target]
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_latency -digits 1
