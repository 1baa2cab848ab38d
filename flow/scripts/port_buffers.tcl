# ============================================================================
# port_buffers.tcl : a buffer at every output port
# ============================================================================

# An output port driven by a logic gate (the scan_en gates of scan_out) gets
# a BUFx2 beside that gate. ::eco_touched_nets collects the nets to reroute.

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {![info exists ::eco_touched_nets]} {
    set ::eco_touched_nets {}
}

set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }

    set gate     [$driver getInst]
    set gate_net [odb::dbNet_create $block "port_buffer_net_$added"]
    $driver disconnect
    $driver connect $gate_net
    set buffer [odb::dbInst_create $block $master "port_buffer_$added"]
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    lappend ::eco_touched_nets [$gate_net getName] [$net getName]
    utl::info FLW 975 "port_buffers: [$bterm getName] buffered behind [$gate getName]"
    incr added
}
utl::info FLW 976 "port_buffers: $added output ports buffered"
