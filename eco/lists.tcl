# ============================================================================
# lists.tcl : stop and list readers of the ECO scripts
# ============================================================================

proc stop {message} {
    puts "[file tail [info script]]: ERROR: $message"
    exit 1
}

proc read_list {path} {
    set names {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[string trim $line] ne "" && ![string match #* $line]} {
            lappend names $line
        }
    }
    close $file
    return $names
}

# Names of the nets of kind "changed" in a net list of the patch, each
# found in the block
proc changed_nets {block path} {
    set names {}
    foreach line [read_list $path] {
        lassign [regexp -all -inline {\S+} $line] kind name
        if {$kind ne "changed"} {
            continue
        }
        if {[$block findNet $name] eq "NULL"} {
            stop "changed net $name is not in the database"
        }
        lappend names $name
    }
    return $names
}
