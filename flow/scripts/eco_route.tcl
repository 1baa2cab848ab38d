# ============================================================================
# eco_route.tcl : routing of the changed nets around held wiring
# ============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set changed [dict create]
set file [open $::env(ECO_ROUTE_NETS)]
foreach name [split [string trim [read $file]] \n] {
    dict set changed $name 1
}
close $file

# ----------------------------------------------------------------------------
# Patch rectangles
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] eco_def.tcl]
set patches [eco_def_patches [eco_def_routes $::env(ECO_ROUTE_DEF)]]
set rect_count 0
dict for {name patch_list} $patches {
    incr rect_count [llength $patch_list]
}

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

# Every routed net that did not change becomes a special net whose shapes are
# special wires, so the router treats it as fixed metal and never rips it up.
set walker [odb::dbWirePathItr]
set path   [odb::dbWirePath]
set piece  [odb::dbWirePathShape]
set held 0
set released 0
set held_shapes 0
set held_patches 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    set name [$net getName]
    if {[dict exists $changed $name]} {
        odb::dbWire_destroy $wire
        incr released
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                set point [$piece cget -point]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr held_shapes
        }
    }
    if {[dict exists $patches $name]} {
        foreach patch [dict get $patches $name] {
            lassign $patch layer x1 y1 x2 y2
            odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
            incr held_patches
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
if {$released} {
    dict for {name patch_list} $patches {
        if {[dict exists $changed $name]} {
            incr rect_count -[llength $patch_list]
        }
    }
}
if {$held_patches != $rect_count} {
    utl::error FLW 982 "eco: $rect_count patches in the DEF, $held_patches held"
}
utl::info FLW 983 "eco: $held nets held as special wiring ($held_shapes shapes, $held_patches patches),\
    $released listed nets released from their wiring"

set routed {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend routed [$net getName]
    }
}
foreach name $routed {
    dict unset changed $name
}
if {[dict size $changed]} {
    utl::warn FLW 984 "eco: [dict size $changed] listed nets have fewer than two pins"
}
utl::info FLW 985 "eco: [llength $routed] nets to route"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion -verbose

# A marker that outlasts the first iterations usually sits on a held wire,
# which no iteration can move, so the router stops early and the calling
# session releases the held nets in the report for another round.
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -droute_end_iter $::env(ECO_ROUTE_END_ITER) -verbose 1

set unrouted 0
foreach name $routed {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        incr unrouted
    }
}
set violations [drt::detailed_route_num_drvs]
utl::info FLW 986 "eco: $unrouted of [llength $routed] nets unrouted, $violations router violations"

write_def $::env(ECO_ROUTE_OUT)
