# ============================================================================
# eco_def.tcl : routing text of the ECO stage's DEF files
# ============================================================================

# Routing text of each net in a DEF written by OpenROAD, keyed by net name
proc eco_def_routes {file_name} {
    set routes [dict create]
    set file [open $file_name]
    set inside 0
    set name ""
    set text ""
    while {[gets $file line] >= 0} {
        if {!$inside} {
            set inside [string match "NETS *" $line]
            continue
        }
        if {[string match "END NETS*" $line]} {
            break
        }
        if {[regexp {^\s*-\s+(\S+)} $line -> next]} {
            set name $next
            set text ""
        }
        set start [string first "+ ROUTED" $line]
        if {$start >= 0 || $text ne ""} {
            append text " " [string trim [string range $line [expr {max($start, 0)}] end]]
        }
        if {[string index [string trimright $line] end] eq ";"} {
            dict set routes $name [string trimright [string trim $text] " ;"]
            set text ""
        }
    }
    close $file
    return $routes
}

# Patch rectangles of each net, from its routing text. The wire path
# iterator skips them, so held nets take them from the DEF. A RECT in any
# other form than the writer's stops the run, since a net would lose a shape.
proc eco_def_patches {routes} {
    set patches [dict create]
    dict for {name text} $routes {
        set count [regexp -all {\mRECT\M} $text]
        set found [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} $text]
        if {[llength $found] != 8 * $count} {
            utl::error FLW 980 "eco: unread patch of net $name"
        }
        foreach {match layer x y dx1 dy1 dx2 dy2} $found {
            dict lappend patches $name \
                [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
        }
    }
    return $patches
}
