# ============================================================================
# repair.tcl : buffers on the long scan connections of the patch
# ============================================================================

# Run as: ECO_ODB=placed.odb ECO_OUT=repaired.odb ECO_CHANGED_NETS=...
#         ECO_NEW_CELLS=... ECO_WORK=DIR LIB_FILES="..." [ECO_PREFIX=eco11_
#         ECO_SCAN_JOIN=lockup] openroad -exit -no_init -threads 2 eco/repair.tcl

source [file join [file dirname [info script]] lists.tcl]

proc env_or {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The balance moves left scan connections of 107 to 292 um, most of them on
# a register output whose functional loads share the slew. Each connection
# longer than ECO_SCAN_LENGTH gets a buffer beside its driver and one more
# every ECO_SCAN_SEGMENT along its Manhattan path (um).
set scan_length [env_or ECO_SCAN_LENGTH 50]
set segment     [env_or ECO_SCAN_SEGMENT 100]
set search      [expr {[env_or ECO_SITE_SEARCH 10] * $dbu}]
set buffer_cell BUFx4_ASAP7_75t_L
set prefix      [env_or ECO_PREFIX eco11_]scan

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Long scan connections of the changed nets
# ----------------------------------------------------------------------------

proc scan_load {iterm} {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    expr {($pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]])
          || ($pin eq "A" && [string match scan_out_gate_* [$inst getName]])}
}

set connections {}
foreach name [changed_nets $block $::env(ECO_CHANGED_NETS)] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [centre [$driver getInst]] driver_x driver_y
    foreach iterm [$net getITerms] {
        if {[scan_load $iterm]} {
            lassign [centre [$iterm getInst]] load_x load_y
            set length [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($dbu)}]
            if {$length > $scan_length} {
                lappend connections [list $name $iterm $driver_x $driver_y $load_x $load_y $length]
            }
        }
    }
}
# A chain balance by moves always leaves long connections, so none means
# that the lists were not read. New flops spliced into the chains may leave
# none at all.
if {![llength $connections]} {
    if {[env_or ECO_SCAN_JOIN lockup] eq "lockup"} {
        stop "no scan connection of the changed nets is longer than $scan_length um"
    }
    puts "repair.tcl: no scan connection of the changed nets is longer than $scan_length um"
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

# Point at a fraction of the Manhattan path, horizontal leg first (dbu)
proc path_point {x0 y0 x1 y1 fraction} {
    set run [expr {$fraction * (abs($x1 - $x0) + abs($y1 - $y0))}]
    if {$run <= abs($x1 - $x0)} {
        return [list [expr {round($x0 + ($x1 >= $x0 ? $run : -$run))}] $y0]
    }
    set rest [expr {$run - abs($x1 - $x0)}]
    list $x1 [expr {round($y0 + ($y1 >= $y0 ? $rest : -$rest))}]
}

# Buffers go in from the load backwards, each taking the one behind it as
# its load, so the driver keeps its own loads and the first buffer. The
# names given are stems, to which the resizer adds a number.
set buffers {}
set report_rows {}
set index 0
foreach connection $connections {
    lassign $connection name iterm x0 y0 x1 y1 length
    set count [expr {int(ceil($length / $segment))}]
    set load_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pins [get_pins $load_pin]
    set names {}
    for {set step [expr {$count - 1}]} {$step >= 0} {incr step -1} {
        lassign [path_point $x0 $y0 $x1 $y1 [expr {double($step) / $count}]] x y
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name ${prefix}_${index}_${step}_ -net_name ${prefix}_net_${index}_${step}_]
        set buffer_name [get_full_name $buffer]
        set pins [get_pins $buffer_name/A]
        set names [linsert $names 0 $buffer_name]
        lappend buffers [list $buffer_name $x $y]
    }
    lappend report_rows [format "  %-12s %-58s %7.1f %3d  %s" $name $load_pin $length $count [join $names " "]]
    incr index
}
set buffer_names [lmap buffer $buffers { lindex $buffer 0 }]

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------

# The detailed placer fails to legalize among filler cells (DPL-0036), so
# each buffer takes the nearest run of fill sites itself, in the rows within
# ECO_SITE_SEARCH of its point. A decap under a buffer is lost to the block,
# so each one costs as much as ECO_DECAP_COST um of displacement, as in the
# placement of the patch.
set decap_cost [expr {[env_or ECO_DECAP_COST 10] * $dbu}]

set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] \
        [$row getOrient] [[$row getSite] getHeight]]
}
set row_ys [lsort -integer [dict keys $row_spans]]
set row_height [lindex [dict get $row_spans [lindex $row_ys 0]] 0 4]

# Cells and decaps of each row, as x intervals
set cells [dict create]
set decaps [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [$inst getName] in $buffer_names} {
        continue
    }
    set box [$inst getBBox]
    set kind [expr {[string match DECAP* $master] ? "decaps" : "cells"}]
    set first [expr {[lindex $row_ys 0] + max(0, ([$box yMin] - [lindex $row_ys 0] + $row_height - 1) / $row_height) * $row_height}]
    for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
        if {[dict exists $row_spans $y]} {
            dict lappend $kind $y [list [$box xMin] [$box xMax]]
        }
    }
}

proc row_intervals {table y} {
    expr {[dict exists $table $y] ? [lsort -integer -index 0 [dict get $table $y]] : {}}
}

# Cheapest start of a buffer of width in one row span, as {cost x}. Starts
# are tried at the target and at the edges of each hole and decap.
proc best_start {span cells decaps width target decap_cost} {
    lassign $span x_min x_max site
    set best {}
    set start $x_min
    foreach interval [concat $cells [list [list $x_max $x_max]]] {
        lassign $interval first last
        set first [expr {min($first, $x_max)}]
        if {$last > $x_min && $first - $start >= $width} {
            set candidates [list $start [expr {$first - $width}] \
                [expr {$x_min + round(double($target - $x_min) / $site) * $site}]]
            foreach decap $decaps {
                lappend candidates [lindex $decap 1] [expr {[lindex $decap 0] - $width}]
            }
            foreach x $candidates {
                if {$x < $start || $x + $width > $first} {
                    continue
                }
                set cost [expr {abs($x - $target)}]
                foreach decap $decaps {
                    if {[lindex $decap 0] < $x + $width && [lindex $decap 1] > $x} {
                        incr cost $decap_cost
                    }
                }
                if {$best eq {} || $cost < [lindex $best 0]} {
                    set best [list $cost $x]
                }
            }
        }
        set start [expr {max($start, $last)}]
    }
    return $best
}

set width [[[ord::get_db] findMaster $buffer_cell] getWidth]
set placed_rows {}
foreach buffer $buffers {
    lassign $buffer name x y
    set target_x [expr {$x - $width / 2}]
    set chosen {}
    foreach row_y $row_ys {
        set rise [expr {abs($row_y - $y)}]
        if {$rise > $search} {
            continue
        }
        set row_cells [row_intervals $cells $row_y]
        set row_decaps [row_intervals $decaps $row_y]
        foreach span [dict get $row_spans $row_y] {
            set found [best_start $span $row_cells $row_decaps $width $target_x $decap_cost]
            if {$found ne {} && ($chosen eq {} || [lindex $found 0] + $rise < [lindex $chosen 0])} {
                set chosen [list [expr {[lindex $found 0] + $rise}] [lindex $found 1] $row_y [lindex $span 3]]
            }
        }
    }
    if {$chosen eq {}} {
        stop "no fill sites within [env_or ECO_SITE_SEARCH 10] um of $name"
    }
    lassign $chosen cost start row_y orient
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation $start $row_y
    $inst setPlacementStatus PLACED
    dict lappend cells $row_y [list $start [expr {$start + $width}]]
    lappend placed_rows $row_y
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

proc overlaps {first second} {
    expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
          && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}
}

# Fillers and decaps under a buffer go. What they leave beside it is filled
# again with two-site and one-site fillers of the same threshold voltage.
set removed_fill {}
set gaps {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILLER* $master] && ![string match DECAP* $master]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] ni $placed_rows} {
        continue
    }
    set covering {}
    foreach name $buffer_names {
        if {[overlaps $box [[$block findInst $name] getBBox]]} {
            lappend covering [[$block findInst $name] getBBox]
        }
    }
    if {![llength $covering]} {
        continue
    }
    regexp {_([A-Z]+)$} $master -> flavour
    set start [$box xMin]
    foreach buffer_box [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $covering] {
        if {[$buffer_box xMin] > $start} {
            lappend gaps [list $start [$buffer_box xMin] [$box yMin] [$inst getOrient] $flavour]
        }
        set start [expr {max($start, [$buffer_box xMax])}]
    }
    if {$start < [$box xMax]} {
        lappend gaps [list $start [$box xMax] [$box yMin] [$inst getOrient] $flavour]
    }
    lappend removed_fill "[$inst getName] $master"
    odb::dbInst_destroy $inst
}

set site [[[lindex [$block getRows] 0] getSite] getWidth]
set added_fill 0
foreach gap $gaps {
    lassign $gap x end y orient flavour
    while {$x < $end} {
        set master [expr {$end - $x >= 2 * $site ? "FILLER_ASAP7_75t_$flavour" : "FILLERxp5_ASAP7_75t_$flavour"}]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_FILLER_$added_fill]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        incr added_fill
    }
}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Lists and report
# ----------------------------------------------------------------------------

set work $::env(ECO_WORK)
file mkdir $work

set file [open $work/new_cells.txt w]
puts $file "# Generated by eco/repair.tcl"
puts $file [join [concat [read_list $::env(ECO_NEW_CELLS)] $buffer_names] \n]
close $file

set file [open $work/changed_nets.txt w]
puts $file "# Generated by eco/repair.tcl"
puts $file [join [read_list $::env(ECO_CHANGED_NETS)] \n]
foreach name $buffer_names {
    puts $file "changed [[[[$block findInst $name] findITerm Y] getNet] getName]"
}
close $file

set file [open $work/removed_fill.txt w]
puts $file "# Generated by eco/repair.tcl"
puts $file [join $removed_fill \n]
close $file

set file [open $work/repair_report.txt w]
puts $file "# Generated by eco/repair.tcl"
puts $file "# database $::env(ECO_ODB)"
puts $file "scan connections buffered  [llength $connections]  (longer than $scan_length um, a $buffer_cell every $segment um)"
puts $file "buffers added              [llength $buffer_names]"
puts $file "fill removed               [llength $removed_fill]  ([llength [lsearch -all $removed_fill {* DECAP*}]] decaps, only under buffers, names in removed_fill.txt)"
puts $file "fillers inserted           $added_fill  (beside the buffers)"
puts $file ""
puts $file [format "  %-12s %-58s %7s %3s  %s" net "scan load" "um" buf buffers]
puts $file [join $report_rows \n]
puts $file ""
puts $file [format "  %-24s %10s %10s %10s %10s %8s" buffer "point x" "point y" "placed x" "placed y" "um"]
foreach buffer $buffers {
    lassign $buffer name x y
    lassign [centre [$block findInst $name]] placed_x placed_y
    puts $file [format "  %-24s %10.3f %10.3f %10.3f %10.3f %8.1f" $name [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [expr {$placed_x / double($dbu)}] [expr {$placed_y / double($dbu)}] \
        [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]]
}
close $file

write_db $::env(ECO_OUT)
puts "repair.tcl: [llength $connections] scan connections, [llength $buffer_names] buffers,\
    [llength $removed_fill] fill cells removed, $added_fill fillers inserted, report in $work/repair_report.txt"
