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
