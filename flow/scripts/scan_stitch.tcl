# ============================================================================
# scan_stitch.tcl : eight scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set chain_count 8
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# Walk from the CLK pin back through clock gates, buffers and inverters to
# the clock port. The port and the gates passed on the way name the flop's
# branch of the tree.
proc clock_branch {net} {
    set gates {}
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [linsert $gates 0 [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set gates [linsert $gates 0 [$driver getName]]
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc clock_root {net} {
    return [lindex [clock_branch $net] 0]
}

set flops(clk)      {}
set flops(ring_clk) {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![info exists flops($root)]} {
        utl::error FLW 910 "scan flop [$inst getName] is clocked from '$root'"
    }
    set location [$inst getLocation]
    set branch [clock_branch [[$inst findITerm CLK] getNet]]
    lappend flops($root) [list $inst [lindex $location 0] [lindex $location 1] $branch]
}

set total [expr {[llength $flops(clk)] + [llength $flops(ring_clk)]}]
utl::info FLW 911 "scan_stitch: [llength $flops(clk)] clk and [llength $flops(ring_clk)] ring_clk scan flops"

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

# Lengths differ by one flop at most.
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}

# ----------------------------------------------------------------------------
# Strips
# ----------------------------------------------------------------------------

# Each chain covers one vertical strip of the core, up its west half and
# down its east half, so that both ends lie near the scan pins on the south
# edge. The ring_clk flops form one group at the head of the chain whose
# strip holds their centre, behind a single lockup latch.
set ring_x 0
foreach entry $flops(ring_clk) {
    set ring_x [expr {$ring_x + [lindex $entry 1]}]
}
set ring_x [expr {[llength $flops(ring_clk)] ? $ring_x / [llength $flops(ring_clk)] : 0}]

set core_flops [lsort -integer -index 1 $flops(clk)]
set ring_chain -1
set start 0
set members {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set count [lindex $lengths $chain]
    set strip_end [expr {$start + $count - 1}]
    if {$ring_chain < 0 && $strip_end < [llength $core_flops]
        && [lindex $core_flops $strip_end 1] >= $ring_x} {
        set ring_chain $chain
    }
    if {$ring_chain == $chain || ($ring_chain < 0 && $chain == $chain_count - 1)} {
        set ring_chain $chain
        set count [expr {$count - [llength $flops(ring_clk)]}]
    }
    lappend members [lrange $core_flops $start [expr {$start + $count - 1}]]
    set start [expr {$start + $count}]
}

# West half going north, east half going south. The flops of one clock
# branch stay together, so few shift paths cross between branches of the
# tree, which differ most in latency.
proc strip_order {entries} {
    set branches [dict create]
    foreach entry $entries {
        dict lappend branches [lindex $entry 3] $entry
    }
    set order {}
    foreach branch [lsort [dict keys $branches]] {
        set by_x [lsort -integer -index 1 [dict get $branches $branch]]
        set half [expr {[llength $by_x] / 2}]
        set north [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
        lappend order {*}$north {*}$south
    }
    return $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# The RTL ties scan_out low. The tie cell and its net go, and the port takes
# the last flop's output net.
proc free_output {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        $bterm disconnect
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return $bterm
}

proc port_buffer {block name input output bterm {enable ""}} {
    set master [expr {$enable eq "" ? "BUFx2_ASAP7_75t_L" : "AND2x2_ASAP7_75t_L"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$buffer findITerm A] connect $input
    if {$enable ne ""} {
        [$buffer findITerm B] connect $enable
    }
    [$buffer findITerm Y] connect $output
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMax]
    $buffer setPlacementStatus PLACED
}

# Each scan_out is gated by scan_en, so it stays low in func and takes no
# budget there.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 914 "scan_en is not connected"
}

set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [strip_order [lindex $members $chain]]
    if {$chain == $ring_chain} {
        set ring_order [strip_order $flops(ring_clk)]
        set order [concat $ring_order $order]
    }

    # A synchronizer's first stage never ends a chain.
    set last [expr {[llength $order] - 1}]
    while {[regexp {sync\.meta(\$|$)} [[lindex $order $last 0] getName]]} {
        set order [linsert [lreplace $order $last $last] 0 [lindex $order $last]]
    }

    set input_net [port_net $block "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    port_buffer $block "scan_in_buffer_$chain" $input_net $previous [$block findBTerm "scan_in\[$chain\]"]
    set previous_root clk
    if {$chain == $ring_chain && [llength $flops(ring_clk)]} {
        set previous_root ring_clk
    }
    set position 0
    foreach entry $order {
        set inst [lindex $entry 0]
        set clock_net [[$inst findITerm CLK] getNet]
        set root [clock_root $clock_net]

        # Lockup latch, clocked by the launching domain, open while its
        # clock is low, so the next domain captures half a cycle later.
        if {$position > 0 && $root ne $previous_root} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
            set latched [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm D]   connect $previous
            [$latch findITerm CLK] connect $previous_clock
            [$latch findITerm Q]   connect $latched
            $latch setLocation {*}$previous_location
            $latch setPlacementStatus PLACED
            set previous $latched
            incr lockups
        }

        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        set previous_root $root
        set previous_clock $clock_net
        set previous_location [$inst getLocation]
        incr position
    }

    # Port buffer at the input, scan_en gate at the output, placed at the pins
    set output [free_output $block "scan_out\[$chain\]"]
    set output_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    $output connect $output_net
    port_buffer $block "scan_out_gate_$chain" $previous $output_net $output $scan_enable
    utl::info FLW 912 "scan_stitch: chain $chain has $position flops"
}

utl::info FLW 913 "scan_stitch: $total flops in $chain_count chains, $lockups lockup latches, ring_clk flops in chain $ring_chain"
