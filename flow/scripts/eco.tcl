# ============================================================================
# eco.tcl : repair round on the extracted routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_def.tcl]
# A pass on another mode loads that mode's constraints alone, since a second
# SDC read on top of the first keeps the first one's case values and false
# paths.
set sdc_file 5_route_in.sdc
if {[info exists ::env(ECO_SDC_FILE)]} {
    set sdc_file 5_route_in_mode.sdc
    file copy -force $::env(ECO_SDC_FILE) $::env(RESULTS_DIR)/$sdc_file
}
load_design 5_route_in.odb $sdc_file
source [file join [file dirname [info script]] read_constraints.tcl]
source [file join [file dirname [info script]] eco_rc.tcl]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
write_def $::env(RESULTS_DIR)/eco_in.def

proc eco_env {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# Reports and logs of a second pass carry its own stem.
set ::eco_stem [eco_env ECO_STEM 5_4_eco]

proc eco_report {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
        set hold  [expr {[sta::worst_slack_scene $scene min] * 1e12}]
        utl::info FLW 987 [format "eco %-6s %-4s setup %7.1f ps  hold %7.1f ps" \
            $stage $corner $setup $hold]
    }
    set report $::env(REPORTS_DIR)/${::eco_stem}_${stage}_drv.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    set file [open $report]
    set count [regexp -all {VIOLATED} [read $file]]
    close $file
    utl::info FLW 988 "eco $stage: $count slew, capacitance and fanout violations ($report)"
}

# Size, pin shapes and routing obstructions of a master. Two masters with
# the same footprint, such as one cell in two threshold voltages, are swapped
# in place without touching the wiring.
proc eco_footprint {name} {
    if {[info exists ::eco_footprints($name)]} {
        return $::eco_footprints($name)
    }
    set master [[ord::get_db] findMaster $name]
    set shapes [list [$master getWidth] [$master getHeight]]
    set terms {}
    foreach mterm [$master getMTerms] {
        set pins {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend pins [eco_box_shape $box]
            }
        }
        lappend terms [list [$mterm getName] [lsort $pins]]
    }
    lappend shapes [lsort $terms]
    set obstructions {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] in {ROUTING CUT}} {
            lappend obstructions [eco_box_shape $box]
        }
    }
    lappend shapes [lsort $obstructions]
    set ::eco_footprints($name) $shapes
}

proc eco_box_shape {box} {
    set layer [$box getTechLayer]
    set name [expr {$layer eq "NULL" ? [[$box getTechVia] getName] : [$layer getName]}]
    list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Master, place and connections of each cell, to find what the repair changed
# Nets are listed in the order of the pin names, because the LEFs of one cell
# in two threshold voltages list its pins in different orders.
proc eco_cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]]
    }
    set nets [lmap pin [lsort -index 0 $pins] { lindex $pin 1 }]
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# eco_extract.tcl extracts in a session of its own, because extraction
# rewrites the wires that this session keeps. Nets that the repair creates
# or changes lose their SPEF values and are estimated from placement. The
# source is named without estimating, which would overwrite the SPEF, and
# detailed_routing as the source stops on the stale global routes (RSZ-0074).
read_spef -corner slow $::env(RESULTS_DIR)/eco_in.spef
read_spef -corner fast $::env(RESULTS_DIR)/eco_in.spef
est::set_parasitics_src placement
eco_report before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [eco_cell_state $inst]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# The last pass buffers the inputs and repairs hold on the shift constraints
# (ECO_REPAIRS inputs hold, ECO_SDC_FILE), where the ring trim would read
# other clock means.
set repairs [eco_env ECO_REPAIRS "clock design setup hold"]

# Ring trim and port buffers
if {"clock" in $repairs} {
    source [file join [file dirname [info script]] eco_clock.tcl]
    source [file join [file dirname [info script]] port_buffers.tcl]
}
if {"inputs" in $repairs} {
    source [file join [file dirname [info script]] input_buffers.tcl]
}

# On r12 with sign-off's own SPEF, port paths read up to 16.6 ps better for
# setup and 12.8 ps worse for hold here than at sign-off (their mean-arrival
# budgets are taken with both corners loaded) and register paths the same, so
# setup keeps 20 ps and hold the 5 ps that flat timing at a top can take.
# Slews and loads are sign-off's own, so 5% covers the placement estimate of
# the repaired nets.
set setup_margin [eco_env ECO_SETUP_MARGIN 20]
set hold_margin  [eco_env ECO_HOLD_MARGIN 5]
set slew_margin  [eco_env ECO_SLEW_MARGIN 5]
set cap_margin   [eco_env ECO_CAP_MARGIN 5]

if {"design" in $repairs} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
}
# The second pass swaps threshold voltages alone for setup, because a swap
# keeps the wiring of the routed block (ECO_SETUP_MOVES vt_swap).
set setup_moves [eco_env ECO_SETUP_MOVES ""]
set setup_options {}
if {$setup_moves ne ""} {
    set setup_options [list -sequence $setup_moves -skip_pin_swap -skip_last_gasp]
}
if {"setup" in $repairs} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose {*}$setup_options
}
if {"hold" in $repairs} {
    repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
}

# ----------------------------------------------------------------------------
# Changed cells and nets
# ----------------------------------------------------------------------------

# A cell whose master changed to one of the same footprint, in the same
# place, keeps its wiring: a threshold voltage swap needs no new route.
set changed_insts {}
set changed_nets [dict create]
set locked {}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [eco_cell_state $inst]
    if {[dict exists $before $name]} {
        set previous [dict get $before $name]
        dict unset before $name
        set old_master [lindex $previous 0]
        set new_master [lindex $state 0]
        if {[lrange $previous 1 2] eq [lrange $state 1 2] && ($old_master eq $new_master
                || [eco_footprint $old_master] eq [eco_footprint $new_master])} {
            if {$old_master ne $new_master} {
                incr swapped
            }
            foreach old_net [lindex $previous 3] new_net [lindex $state 3] {
                if {$old_net ne $new_net} {
                    dict set changed_nets $old_net 1
                    dict set changed_nets $new_net 1
                }
            }
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
            continue
        }
    }
    lappend changed_insts $inst
    foreach net [lindex $state 3] {
        dict set changed_nets $net 1
    }
}

# Cells that the repair removed leave their nets changed too.
set removed 0
dict for {name state} $before {
    if {[lindex $state 0] ni $::env(FILL_CELLS)} {
        incr removed
    }
    foreach net [lindex $state 3] {
        dict set changed_nets $net 1
    }
}

# Only new and resized cells move. Every other cell is locked around the
# legalisation, so the wiring of the rest stays where it is.
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# A swap of masters drops the wires of the cell's nets. A net whose pins did
# not change gets its input wiring back, and every other net that the repair
# left without wires counts as changed.
set restore_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        if {![dict exists $changed_nets [$net getName]]} {
            lappend restore_nets [$net getName]
        } else {
            dict set changed_nets [$net getName] 1
        }
    }
}
if {[info exists ::eco_touched_nets]} {
    foreach name $::eco_touched_nets {
        dict set changed_nets $name 1
    }
}
dict unset changed_nets ""

set route_nets {}
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        dict unset changed_nets $name
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend route_nets $name
}
utl::info FLW 989 "eco: [llength $changed_insts] cells new, resized or moved, $removed removed,\
    $swapped swapped in place, [llength $route_nets] nets to route"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# ECO_ROUTE_MODE reroute (the default) leaves the block to be routed again by
# eco_reroute.tcl, from the global routes with the changed nets' routes
# updated here. The detailed router on a routed database rips up and routes
# every net in its first iteration anyway, at about 40 GB, which leaves no
# room for this session beside it. Only a full route sees every rule between
# neighbours. ECO_ROUTE_MODE held routes only the changed nets in a session
# that holds every other net as special wiring, whose wiring is then read
# back here. The router there does not see corner spacing against the held
# wiring (section 15 of the physical specification), so held serves the
# second pass, whose repairs are few.
set route_mode [eco_env ECO_ROUTE_MODE reroute]
if {$route_mode ni {reroute held}} {
    utl::error FLW 903 "eco: ECO_ROUTE_MODE is $route_mode, not reroute or held"
}
set route_def  $::env(RESULTS_DIR)/eco_route_in.def
set route_out  $::env(RESULTS_DIR)/eco_route_out.def
set route_list $::env(RESULTS_DIR)/eco_route_nets.txt
set route_log  $::env(LOG_DIR)/${::eco_stem}_route

if {$route_mode eq "held"} {
    write_def $route_def
}

set ::env(ECO_ROUTE_DEF)  $route_def
set ::env(ECO_ROUTE_NETS) $route_list
set ::env(ECO_ROUTE_OUT)  $route_out
set ::env(ECO_ROUTE_DRC)  $::env(REPORTS_DIR)/${::eco_stem}_route_drc.rpt
set ::env(ECO_ROUTE_END_ITER) [eco_env ECO_ROUTE_END_ITER [expr {$route_mode eq "held" ? 16 : 64}]]
set openroad [eco_env OPENROAD_EXE openroad]

# Wiring of the routing session's nets replaces theirs in this database.
proc eco_read_back {block route_nets routes route_out} {
    set tech [ord::get_db_tech]
    set encoder [odb::dbWireEncoder]
    foreach name $route_nets {
        set net [$block findNet $name]
        if {![dict exists $routes $name]} {
            utl::error FLW 994 "eco: net $name has no wiring in $route_out"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set ndr [$net getNonDefaultRule]
        set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} [dict get $routes $name]]]
        set wire [odb::dbWire_create $net]
        $encoder begin $wire
        set index 0
        set x 0
        set y 0
        while {$index < [llength $tokens]} {
            set token [lindex $tokens $index]
            switch -- $token {
                + - ROUTED {
                    incr index
                }
                NEW {
                    incr index
                }
                ( {
                    lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 4}]] px py third fourth
                    if {$px ne "*"} { set x $px }
                    if {$py ne "*"} { set y $py }
                    if {$third eq ")"} {
                        $encoder addPoint $x $y
                        incr index 4
                    } elseif {$fourth eq ")"} {
                        $encoder addPoint $x $y $third
                        incr index 5
                    } else {
                        utl::error FLW 995 "eco: unread point in net $name"
                    }
                }
                RECT {
                    lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] dx1 dy1 dx2 dy2
                    $encoder addRect $dx1 $dy1 $dx2 $dy2
                    incr index 7
                }
                default {
                    set layer [$tech findLayer $token]
                    set via [$tech findVia $token]
                    if {$layer ne "NULL" && [lindex $tokens [expr {$index - 1}]] in {ROUTED NEW}} {
                        set next [lindex $tokens [expr {$index + 1}]]
                        if {$next eq "TAPER"} {
                            $encoder newPath $layer ROUTED
                            incr index 2
                        } elseif {$ndr ne "NULL" && [$ndr getLayerRule $layer] ne "NULL"} {
                            $encoder newPath $layer ROUTED [$ndr getLayerRule $layer]
                            incr index
                        } else {
                            $encoder newPath $layer ROUTED
                            incr index
                        }
                    } elseif {$via ne "NULL"} {
                        $encoder addTechVia $via
                        incr index
                    } elseif {[set via [$block findVia $token]] ne "NULL"} {
                        $encoder addVia $via
                        incr index
                    } else {
                        utl::error FLW 996 "eco: unread token $token in net $name"
                    }
                }
            }
        }
        $encoder end
    }
}

# The routing session holds the other nets as special wiring. The detailed
# router's checker runs on the assembled wiring, in a box around each
# rerouted net, and returns each marker that names a rerouted net.
proc eco_check_wiring {block route_nets changed_nets round} {
    set walker [odb::dbWirePathItr]
    set path   [odb::dbWirePath]
    set piece  [odb::dbWirePathShape]
    set bloat  [expr {2 * [$block getDbUnitsPerMicron]}]
    set boxes {}
    foreach name $route_nets {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set box {}
        $walker begin $wire
        while {[$walker getNextPath $path]} {
            while {[$walker getNextShape $piece]} {
                set shape [[$piece cget -shape] getBox]
                set next [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {$box eq {}} {
                    set box $next
                } else {
                    set box [list [expr {min([lindex $box 0], [lindex $next 0])}] \
                        [expr {min([lindex $box 1], [lindex $next 1])}] \
                        [expr {max([lindex $box 2], [lindex $next 2])}] \
                        [expr {max([lindex $box 3], [lindex $next 3])}]]
                }
            }
        }
        if {$box ne {}} {
            lassign $box x1 y1 x2 y2
            lappend boxes [list [expr {$x1 - $bloat}] [expr {$y1 - $bloat}] \
                [expr {$x2 + $bloat}] [expr {$y2 + $bloat}]]
        }
    }
    set markers {}
    set index 0
    foreach box $boxes {
        incr index
        set report $::env(REPORTS_DIR)/${::eco_stem}_check_${round}_$index.rpt
        drt::check_drc -box $box -output_file $report -marker_name eco_check_${round}_$index
        odb::dbMarkerCategory_destroy [$block findMarkerCategory eco_check_${round}_$index]
        set file [open $report]
        set text [read $file]
        close $file
        foreach {match type sources} [regexp -all -inline \
                {violation type: ([^\n]+)\n\s*srcs:([^\n]*)\n} $text] {
            set nets [lsort -unique [regexp -all -inline {net:\S+} $sources]]
            set nets [lmap source $nets { string range $source 4 end }]
            set ours [lmap name $nets { expr {[dict exists $changed_nets $name] ? $name : [continue]} }]
            if {![llength $ours]} {
                continue
            }
            lappend markers [list [string trim $type] $nets]
        }
        if {[regexp -all {violation type:} $text] != [regexp -all {srcs:} $text]} {
            utl::error FLW 979 "eco: unread marker in $report"
        }
    }
    return [lsort -unique $markers]
}

if {[llength $restore_nets] && $route_mode eq "held"} {
    set input_routes [eco_def_routes $::env(RESULTS_DIR)/eco_in.def]
    set restored {}
    foreach name $restore_nets {
        if {[dict exists $input_routes $name] && [dict get $input_routes $name] ne ""} {
            lappend restored $name
        } else {
            dict set changed_nets $name 1
            lappend route_nets $name
        }
    }
    eco_read_back $block $restored $input_routes $::env(RESULTS_DIR)/eco_in.def
    utl::info FLW 960 "eco: input wiring of [llength $restored] nets with unchanged pins restored"
}

if {$route_mode eq "reroute"} {
    set file [open $route_list w]
    puts $file [join $route_nets \n]
    close $file
    global_route -end_incremental
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
    utl::info FLW 992 "eco: repaired database written for the routing session"
    exit
} elseif {![llength $route_nets]} {
    utl::info FLW 968 "eco: no net to route"
    set routes [dict create]
} else {
    # Held nets named in the router's remaining markers join the changed nets,
    # and the routing session starts over, at most ECO_ROUTE_ROUNDS times.
    #
    # The router does not see corner spacing against the held special wiring,
    # and the checker does not see it in the routing session either, even
    # between two routed nets. The checker sees it on the assembled wiring, as
    # sign-off does. On r12 a second and third round with the named neighbours
    # released left the same 24 corner-spacing markers in place, so the
    # checker's neighbours are released only when ECO_CHECK_ROUNDS asks for it.
    set rounds       [eco_env ECO_ROUTE_ROUNDS 3]
    set check_rounds [eco_env ECO_CHECK_ROUNDS 0]
    set check_round  0
    for {set round 1} {1} {incr round} {
        set file [open $route_list w]
        puts $file [join $route_nets \n]
        close $file
        set start [clock seconds]
        if {[catch {exec $openroad -exit -no_init -threads $::env(NUM_CORES) \
                [file join [file dirname [info script]] eco_route.tcl] > ${route_log}_$round.log 2>@1} message]} {
            utl::error FLW 990 "eco: routing session failed, see ${route_log}_$round.log: $message"
        }
        set log [open ${route_log}_$round.log]
        set text [read $log]
        close $log
        if {![regexp {FLW-0986\] eco: (\d+) of (\d+) nets unrouted, (\d+) router violations} \
                $text -> unrouted count violations]} {
            utl::error FLW 991 "eco: no routing summary in ${route_log}_$round.log"
        }
        utl::info FLW 992 "eco: routing round $round took [expr {[clock seconds] - $start}] s,\
            $unrouted of $count nets unrouted, $violations router violations"
        set blocking {}
        if {$unrouted || $violations} {
            set file [open $::env(ECO_ROUTE_DRC)]
            set markers [read $file]
            close $file
            foreach {match name} [regexp -all -inline {net:(\S+)} $markers] {
                set net [$block findNet $name]
                if {$net ne "NULL" && ![dict exists $changed_nets $name] && ![$net isSpecial]
                        && [$net getSigType] ni {POWER GROUND}} {
                    dict set changed_nets $name 1
                    lappend blocking $name
                }
            }
            if {$unrouted} {
                utl::error FLW 993 "eco: $unrouted changed nets are unrouted, see $::env(ECO_ROUTE_DRC)"
            }
            if {[llength $blocking] && $round < $rounds} {
                utl::info FLW 981 "eco: [llength $blocking] held nets in the router's markers join\
                    the changed nets: [join $blocking { }]"
                lappend route_nets {*}$blocking
                continue
            }
            foreach name $blocking {
                dict unset changed_nets $name
            }
            set blocking {}

            # The wiring is kept with its markers, so that sign-off's routing and
            # DRC checks report them, rather than leaving no layout to judge.
            utl::warn FLW 967 "eco: $violations router violations remain after round $round,\
                see $::env(ECO_ROUTE_DRC)"
        }

        set routes [eco_def_routes $route_out]
        eco_read_back $block $route_nets $routes $route_out
        set start [clock seconds]
        set markers [eco_check_wiring $block $route_nets $changed_nets $round]
        incr check_round
        foreach marker $markers {
            foreach name [lindex $marker 1] {
                set net [$block findNet $name]
                if {![dict exists $changed_nets $name] && ![$net isSpecial]
                        && [$net getSigType] ni {POWER GROUND}} {
                    lappend blocking $name
                }
            }
        }
        set blocking [lsort -unique $blocking]
        utl::info FLW 978 "eco: check of round $round took [expr {[clock seconds] - $start}] s,\
            [llength $markers] markers on rerouted nets, [llength $blocking] held nets in them"
        foreach marker $markers {
            utl::info FLW 977 "eco: marker [lindex $marker 0] on [join [lindex $marker 1] { and }]"
        }
        if {![llength $markers]} {
            break
        }
        if {![llength $blocking] || $check_round > $check_rounds} {
            utl::warn FLW 965 "eco: [llength $markers] markers on rerouted nets remain after\
                round $round; sign-off's routing and DRC checks judge them"
            break
        }
        utl::info FLW 966 "eco: [llength $blocking] held nets in the checker's markers join\
            the changed nets: [join $blocking { }]"
        foreach name $blocking {
            dict set changed_nets $name 1
        }
        lappend route_nets {*}$blocking
    }
}

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_route_in.sdc $::env(RESULTS_DIR)/5_route.sdc

# Every net outside the changed set must carry exactly its input wiring, and
# every changed net exactly what the routing session made of it.

write_def $::env(RESULTS_DIR)/eco_out.def
set input  [eco_def_routes $::env(RESULTS_DIR)/eco_in.def]
set output [eco_def_routes $::env(RESULTS_DIR)/eco_out.def]
set held_differ 0
set held_same 0
dict for {name text} $output {
    if {[dict exists $changed_nets $name]} {
        if {$text ne [dict get $routes $name]} {
            utl::error FLW 997 "eco: wiring of $name differs from the routing session's"
        }
    } elseif {[dict exists $input $name] && [dict get $input $name] eq $text} {
        incr held_same
    } elseif {![dict exists $input $name] && $text eq ""} {
        continue
    } else {
        incr held_differ
    }
}
utl::info FLW 998 "eco: [dict size $changed_nets] nets routed again, $held_same held nets as input,\
    $held_differ held nets differ"
if {$held_differ} {
    utl::error FLW 999 "eco: $held_differ nets outside the changed set lost their input wiring"
}

# ----------------------------------------------------------------------------
# Timing on the new wiring
# ----------------------------------------------------------------------------

# Extraction rewrites the wires, so it runs after the database is written.
eco_extract $::env(RESULTS_DIR)/eco_out.spef
read_spef -corner slow $::env(RESULTS_DIR)/eco_out.spef
read_spef -corner fast $::env(RESULTS_DIR)/eco_out.spef
eco_report after
