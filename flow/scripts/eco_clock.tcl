# ============================================================================
# eco_clock.tcl : ring clock tree trimmed on extracted parasitics
# ============================================================================

# The tree stage delays ring_clk at its root by a chain of BUFx4 cells until
# its register mean meets clk's on placement estimates. Extraction puts the
# clk tree earlier than those estimates, so the chain is shortened here, on
# the extracted figures, by the number of stages that brings the two means
# closest at both corners. ::eco_touched_nets collects the nets to reroute.

set block [ord::get_db_block]
if {![info exists ::eco_touched_nets]} {
    set ::eco_touched_nets {}
}

proc register_clock_mean {clock} {
    set late  0.0
    set early 0.0
    set count 0
    foreach register [all_registers -clock $clock -edge_triggered] {
        if {![regexp {^SDFH} [get_property $register ref_name]]} {
            continue
        }
        set pin [get_pins -of_objects $register -filter "is_clock"]
        set late  [expr {$late + [get_property $pin arrival_max_rise]}]
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
        incr count
    }
    if {$count == 0} {
        utl::error FLW 971 "eco_clock: no registers on $clock"
    }
    return [list [expr {$late / $count}] [expr {$early / $count}]]
}

# Delay chain from the ring_clk port
set chain {}
set net [[$block findBTerm ring_clk] getNet]
while {1} {
    set next ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match clock_delay_* [$inst getName]] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm A]} {
            set next $inst
        }
    }
    if {$next eq ""} {
        break
    }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
}

lassign [register_clock_mean clk] clk_late clk_early
lassign [register_clock_mean ring_clk] ring_late ring_early
set offset_late  [expr {$ring_late - $clk_late}]
set offset_early [expr {$ring_early - $clk_early}]
utl::info FLW 972 [format "eco_clock: ring_clk mean %+.1f ps late, %+.1f ps early against clk, %d delay stages" \
    $offset_late $offset_early [llength $chain]]

# Stage delays, late and early
set stage_late  0.0
set stage_early 0.0
foreach inst $chain {
    set input  [get_pins [$inst getName]/A]
    set output [get_pins [$inst getName]/Y]
    set stage_late  [expr {$stage_late  + [get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
    set stage_early [expr {$stage_early + [get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
}
if {[llength $chain]} {
    set stage_late  [expr {$stage_late  / [llength $chain]}]
    set stage_early [expr {$stage_early / [llength $chain]}]
}

# The first stage stays, so the port keeps its load.
set best 0
set best_error [expr {max(abs($offset_late), abs($offset_early))}]
for {set count 1} {$count < [llength $chain]} {incr count} {
    set error [expr {max(abs($offset_late - $count * $stage_late), abs($offset_early - $count * $stage_early))}]
    if {$error < $best_error} {
        set best $count
        set best_error $error
    }
}

# Stage removal
foreach inst [lrange $chain 1 $best] {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    lappend ::eco_touched_nets [$input getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
utl::info FLW 973 [format "eco_clock: %d of %d stages removed at %.1f ps late, %.1f ps early each, expected offset %+.1f ps late, %+.1f ps early" \
    $best [llength $chain] $stage_late $stage_early \
    [expr {$offset_late - $best * $stage_late}] [expr {$offset_early - $best * $stage_early}]]
