# ============================================================================
# route_incremental.tcl : changed nets routed among the regular base wiring
# ============================================================================

# Run as, through the flow's run target for its layers:
#   ECO_ODB=repaired.odb ECO_WORK=DIR ECO_ROUTE_ODB=out.odb ECO_ROUTE_END_ITER=64
# DIR holds route_nets.txt from route_prepare.tcl. A session that the router
# stops on DRT-1231 writes the nets of the pins that it names, which the
# route does not list yet, to DIR/access_nets.txt.

set eco_root [file normalize [file join [file dirname [info script]] ..]]
source $eco_root/eco/lists.tcl
set work $::env(ECO_WORK)

read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set route_nets [read_list $work/route_nets.txt]
set listed [dict create]
foreach name $route_nets {
    dict set listed $name 1
}

# ----------------------------------------------------------------------------
# Guides of the listed nets
# ----------------------------------------------------------------------------

# Every other net stays a regular net with its base wiring, against which the
# router checks every rule. It is flagged special while the global router
# runs, so that the listed nets alone are planned.
set held {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $listed $name]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    } elseif {![$net isSpecial] && [$net getWire] ne "NULL"} {
        $net setSpecial
        lappend held $net
    }
}
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose
foreach net $held {
    $net clearSpecial
}

set guided 0
foreach name $route_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        stop "listed net $name is missing or still has wiring"
    }
    if {[llength [$net getGuides]]} {
        incr guided
    }
}
utl::info FLW 961 "route_incremental: [llength $held] nets keep their wiring,\
    $guided of [llength $route_nets] listed nets have guides"

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The router leaves every net that has wiring alone in its first three
# iterations and routes the listed nets among them. Later iterations rip up
# only the nets at a remaining marker, old ones included.
file delete $work/access_nets.txt
utl::teeStringBegin
set failed [catch {
    detailed_route -output_drc $work/route_drc.rpt -droute_end_iter $::env(ECO_ROUTE_END_ITER) -verbose 1
} message]
set route_log [utl::teeStringEnd]

# A pin that the router computed no access point for belongs to a held net
# that an iteration ripped up at a marker. Its net is named, so that the
# next session destroys its wiring and routes it with the listed nets.
if {$failed} {
    set access {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            stop "no cell found for the pin $pin of DRT-1231"
        }
        set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            stop "no net found on the pin $pin of DRT-1231"
        }
        set name [[$iterm getNet] getName]
        if {![dict exists $listed $name] && $name ni $access} {
            lappend access $name
        }
    }
    if {[llength $access]} {
        set file [open $work/access_nets.txt w]
        puts $file [join $access \n]
        close $file
        utl::error FLW 963 "route_incremental: DRT-1231 on [llength $access] held nets, listed in\
            $work/access_nets.txt"
    }
    error $message
}

set unrouted 0
foreach name $route_nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        incr unrouted
    }
}
utl::info FLW 962 "route_incremental: $unrouted of [llength $route_nets] listed nets unrouted,\
    [drt::detailed_route_num_drvs] router violations"
write_db $::env(ECO_ROUTE_ODB)
