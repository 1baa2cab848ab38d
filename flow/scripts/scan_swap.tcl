# ============================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ============================================================================

# scan_replace crashes on ASAP7, and dbInst swapMaster refuses a master with
# more pins, so each flop is rebuilt under its own name with the SDFH master.
# SE goes to scan_en, and SI loops back to the flop's own QN until the chains
# are stitched, so shift paths already have their final length.

set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]

    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $pins {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $pins QN]
    incr swapped
}

# Every register must now be a scan flop
set plain {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        lappend plain "[$inst getName] ($master_name)"
    }
}
if {[llength $plain]} {
    utl::error FLW 901 "[llength $plain] registers have no scan twin: [lrange $plain 0 9]"
}
utl::info FLW 902 "scan_swap: $swapped flops now SDFH, SE on scan_en, SI looped to QN"
