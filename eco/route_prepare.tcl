# ============================================================================
# route_prepare.tcl : DEF files and net list for the held routing
# ============================================================================

# Run as: ECO_ODB=repaired.odb ECO_CHANGED_NETS=... [ECO_RELEASE=list]
#         ECO_WORK=DIR openroad -exit -no_init -threads 2 eco/route_prepare.tcl

read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set work  $::env(ECO_WORK)
file mkdir $work

# Input wiring, against which every held net is compared at the end
write_def $work/eco_in.def

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------

# Every net whose pins differ from 1.0 is routed again. ECO_RELEASE may name
# held nets to route with them, one a line.
proc read_lines {path} {
    set file [open $path]
    set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*(#|$)}]
    close $file
    return $lines
}

set names {}
foreach line [read_lines $::env(ECO_CHANGED_NETS)] {
    lassign [regexp -all -inline {\S+} $line] kind name
    if {$kind eq "changed"} {
        lappend names $name
    }
}
set released {}
if {[info exists ::env(ECO_RELEASE)] && $::env(ECO_RELEASE) ne ""} {
    set released [lmap line [read_lines $::env(ECO_RELEASE)] { string trim $line }]
}

set route_nets {}
set cleared 0
foreach name [lsort -unique [concat $names $released]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 940 "route_prepare: net $name is not in $::env(ECO_ODB)"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend route_nets $name
    }
}

set file [open $work/route_nets.txt w]
puts $file [join $route_nets \n]
close $file
write_def $work/eco_route_in.def
utl::info FLW 944 "route_prepare: [llength $route_nets] nets to route ([llength $released] released\
    held nets), wiring of $cleared cleared"
