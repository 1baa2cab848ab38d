# ============================================================================
# abstract.tcl : LEF abstract of the final block
# ============================================================================

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set lef   $::env(HANDOFF_LEF)
set top   [$block getName]

proc microns {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc rect_line {box} {
    return "      RECT  [microns [lindex $box 0]] [microns [lindex $box 1]]\
            [microns [lindex $box 2]] [microns [lindex $box 3]] ;"
}

proc inside {box outer} {
    lassign $box x1 y1 x2 y2
    lassign $outer u1 v1 u2 v2
    return [expr {$x1 >= $u1 && $y1 >= $v1 && $x2 <= $u2 && $y2 <= $v2}]
}

# ----------------------------------------------------------------------------
# Outline and pins
# ----------------------------------------------------------------------------

# The M9 straps of the grid are the bpins of the VDD and VSS terminals
# (pdngen -pins M9), so the writer gives them as pins with USE POWER and
# GROUND. Its obstructions are replaced below.
write_abstract_lef -bloat_occupied_layers $lef.abstract
set file [open $lef.abstract]
set text [read $file]
close $file
file delete $lef.abstract

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# The writer's occupied-layer rectangles stop at the top of the shapes
# (0.57 um below the die edge), cover the M9 supply pins and name the
# implant layers. The abstract instead covers the whole die on M1 to M7
# and the cuts up to V7, keeps the grid's own M8 shapes, and leaves M9
# free outside the keep-out for the chip's straps.
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstructions [dict create]
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7} {
    if {[$tech findLayer $name] eq "NULL"} {
        utl::error HND 1 "abstract: the technology has no layer $name"
    }
    dict lappend obstructions $name $outline
}

# Keep-out, held on every metal in the database
set keepout_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer in {M8 M9}} {
        dict lappend obstructions $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend keepout_layers $layer
    }
}
if {[lsort -unique $keepout_layers] ne {M8 M9}} {
    utl::error HND 2 "abstract: no keep-out obstruction on M8 and M9 in the database"
}

# M8 straps, with any via enclosure that sticks out of them
set straps {}
set enclosures {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[[$box getTechLayer] getName] eq "M8"} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lassign [$box getViaXY] x y
            foreach shape [$via getBoxes] {
                if {[[$shape getTechLayer] getName] eq "M8"} {
                    lappend enclosures [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                                             [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
                }
            }
        }
    }
}
if {[llength $straps] == 0} {
    utl::error HND 3 "abstract: no M8 straps in the database"
}
dict lappend obstructions M8 {*}$straps
foreach enclosure $enclosures {
    set covered 0
    foreach strap $straps {
        if {[inside $enclosure $strap]} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        dict lappend obstructions M8 $enclosure
    }
}

set lines [list "  OBS"]
dict for {layer boxes} $obstructions {
    lappend lines "    LAYER $layer ;"
    foreach box $boxes {
        lappend lines [rect_line $box]
    }
}
lappend lines "  END"

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set start [string first "\n  OBS\n" $text]
set end   [string first "\n  END\nEND $top\n" $text]
if {$start < 0 || $end < $start || [string first "\n  OBS\n" $text [expr {$start + 1}]] >= 0} {
    utl::error HND 4 "abstract: the writer's OBS section of $top was not found exactly once"
}
set text "[string range $text 0 $start][join $lines \n][string range $text [expr {$end + 6}] end]"

set generator "# [file tail $lef] : abstract of $top, written by flow/handoff/abstract.tcl\
               from $::env(HANDOFF_ODB)"
set file [open $lef w]
puts -nonewline $file "$generator\n$text"
close $file

set counts [dict create]
dict for {layer boxes} $obstructions {
    dict set counts $layer [llength $boxes]
}
puts "abstract: $lef, die [microns [$die dx]] x [microns [$die dy]] um, [llength [$block getBTerms]] pins,\
      obstruction rectangles $counts"
