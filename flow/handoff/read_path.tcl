# ============================================================================
# read_path.tcl : read-path stage slacks of both stores
# ============================================================================

set started [clock milliseconds]
set root    [file normalize [file join [file dirname [info script]] .. ..]]

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Endpoint pins of each stage, and the start pins where a stage takes only
# the paths from its request registers.
set stages {}
proc stage {path name meaning to {from {}}} {
    dict set ::stages "$path $name" [dict create meaning $meaning to $to from $from]
}

set fit_pins {
    {u_hist_store.g_bank[*].u_sram.u_macro/addr_in[*}
    {u_hist_store.g_bank[*].u_sram.u_macro/ce_in}
    {u_hist_store.g_bank[*].u_sram.u_macro/we_in}
}
set lookup_pins {
    {u_offset_table.g_bank[*].u_sram.u_macro/addr_in[*}
    {u_offset_table.g_bank[*].u_sram.u_macro/ce_in}
    {u_offset_table.g_bank[*].u_sram.u_macro/we_in}
}

# Fit read
stage fit pins "Address and control at the banks, from every source" $fit_pins
stage fit 1 "Fit request register to the bank pins and the issue registers" \
    [concat $fit_pins {{u_hist_store.fit_issue_*/D}}] \
    {{u_fit.fit_rd_valid*/CLK} {u_fit.fit_rd_slot[*/CLK} {u_fit.fit_rd_bin[*/CLK}}
stage fit 2 "Macro output, bank and word select, capture register" \
    {{u_hist_store.fit_word[*/D} {u_hist_store.fit_word_valid*/D}}
stage fit 3 "SEC-DED decode and correction" \
    {{u_hist_store.fit_fixed[*/D} {u_hist_store.fit_fixed_single*/D}
     {u_hist_store.fit_fixed_double*/D} {u_hist_store.fit_fixed_valid*/D}}
stage fit 4 "Copy of the count for the lanes" \
    {{u_hist_store.fit_rd_count[*/D} {u_hist_store.fit_rd_single*/D}
     {u_hist_store.fit_rd_double*/D} {u_hist_store.fit_rd_data_valid*/D}}
stage fit lane "Count register of the lanes, after the answer" \
    {{u_fit.g_lane[*].u_lane.count_held[*/D}}

# Offset lookup
stage lookup pins "Address and control at the banks, from every source" $lookup_pins
stage lookup 1 "Request register behind the lookup port" \
    {{u_offset_table.request_group[*/D} {u_offset_table.request_valid*/D}}
stage lookup 2 "Request register to the bank pins and the read registers" \
    [concat $lookup_pins {{u_offset_table.read_bank[*/D} {u_offset_table.read_valid*/D}}] \
    {{u_offset_table.request_group[*/CLK} {u_offset_table.request_valid*/CLK}}
stage lookup 3 "Macro output, bank select, capture register" \
    {{u_offset_table.capture_data[*/D} {u_offset_table.capture_valid*/D}}
stage lookup 4 "Response register and queue" \
    {{u_offset_table.lookup_rsp_offsets[*/D} {u_offset_table.lookup_rsp_valid*/D}
     {u_offset_table.queue_data[*/D}}

if {[info exists ::env(READ_PATH_STAGES)] && $::env(READ_PATH_STAGES) ne ""} {
    source $::env(READ_PATH_STAGES)
}

# ----------------------------------------------------------------------------
# Run record
# ----------------------------------------------------------------------------

# A simple table. A cell may hold several lines, and only the first column
# must keep to one.
proc table {header rows} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows {
        set column 0
        foreach cell $row {
            foreach line [split $cell \n] {
                lset widths $column [expr {max([lindex $widths $column], [string length $line])}]
            }
            incr column
        }
    }
    set rule  [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule]
    foreach row [linsert $rows 0 $header] {
        set height 1
        foreach cell $row {
            set height [expr {max($height, [llength [split $cell \n]])}]
        }
        for {set index 0} {$index < $height} {incr index} {
            set text [lmap cell $row width $widths { format %-${width}s [lindex [split $cell \n] $index] }]
            lappend lines [string trimright [join $text "  "]]
        }
        if {$row eq $header} {
            lappend lines $rule
        }
    }
    lappend lines $rule
    return [join $lines \n]
}

# Names and patterns as literals, one a line
proc literal {names} {
    return [join [lmap name $names { string cat `` $name `` }] \n]
}

proc heading {text} {
    return [list $text [string repeat = [string length $text]] ""]
}

proc read_report {file} {
    if {![file readable $file]} {
        fail "$file does not exist"
    }
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {[lindex $lines end] ne "end"} {
        fail "$file has no end line"
    }
    return $lines
}

if {[info exists ::env(READ_PATH_RECORD)]} {
    set reports $::env(READ_PATH_REPORTS)
    set corners {}
    foreach file $reports {
        dict set corners [file rootname [file tail $file]] [read_report $file]
    }

    set text [list \
        ".. Generated by flow/handoff/read_path.tcl (make read-path-slack) from its" \
        ".. reports [join [lmap file $reports { string map [list $root/ {}] $file }] { and }]." \
        ""]
    set title "$::env(READ_PATH_RUN) read-path stage slacks"
    lappend text [string repeat = [string length $title]] $title [string repeat = [string length $title]] ""
    lappend text \
        "The fit engine reads the histogram store in four cycles, from its request" \
        "register through a fakeram_256x128 bank, the bank and word select and the" \
        "SEC-DED correction to the copy of the count for the lanes. The offset" \
        "table answers a lookup in four cycles through a fakeram_256x64 bank." \
        "Each corner was timed in a session of its own on the routed database of" \
        "$::env(READ_PATH_RUN), with the LVT and SLVT Liberty of that corner, the macro views," \
        "sign-off's extraction and the func constraints, read with the variables" \
        "that sign-off sets. Slacks are in ps." ""
    lappend text "The sessions read the files below." ""
    set rows {}
    dict for {corner lines} $corners {
        set files {}
        foreach line $lines {
            if {[lindex $line 0] eq "input"} {
                dict lappend files [lindex $line 1] [lindex $line 2]
            }
        }
        lappend rows [list $corner [literal [dict get $files odb]] [literal [dict get $files spef]] \
                          [literal [dict get $files sdc]] [llength [dict get $files lib]]]
    }
    lappend text [table {Corner Database Extraction Constraints {Liberty files}} $rows] ""

    lappend text {*}[heading "1 Stages"]
    lappend text "The endpoints of each stage are the pins that its patterns match. Where" \
        "start pins are given, only paths from them count." ""
    set rows {}
    dict for {key stage} $stages {
        lappend rows [list $key [dict get $stage meaning] [literal [dict get $stage to]] \
                          [literal [dict get $stage from]]]
    }
    lappend text [table {Stage Meaning Endpoints Start} $rows] ""

    set section 1
    dict for {corner lines} $corners {
        lappend text {*}[heading "[incr section] $corner corner"]
        lappend text "The worst setup and hold path of each stage at $corner are listed below." ""
        set rows {}
        foreach line $lines {
            if {[lindex $line 0] eq "row"} {
                lassign $line - path name setup setup_start setup_end hold hold_start hold_end
                lappend rows [list "$path $name" setup $setup [literal $setup_start] [literal $setup_end]]
                lappend rows [list "$path $name" hold  $hold  [literal $hold_start]  [literal $hold_end]]
            }
        }
        lappend text [table {Stage Check Slack Start End} $rows] ""
    }

    lappend text {*}[heading "[incr section] Sessions"]
    lappend text "A session's time runs from the start of the script to its last report," \
        "and its memory is the peak resident set. The drivers without parasitics" \
        "drive no load." ""
    set rows {}
    dict for {corner lines} $corners {
        foreach line $lines {
            switch [lindex $line 0] {
                annotation { set unannotated [lindex $line 1] }
                session    { lappend rows [list $corner {*}[lrange $line 1 3] $unannotated] }
            }
        }
    }
    lappend text [table {Corner Threads {Time s} {Memory MB} {Drivers without parasitics}} $rows] ""

    lappend text {*}[heading "[incr section] Not covered"]
    lappend text \
        "Only the func mode at SS and FF is timed. The shift mode, the TT corner" \
        "and the paths that leave the read stages are not. The registers' scan" \
        "inputs and the macros' write data pins are no stage endpoints."

    set file [open $::env(READ_PATH_RECORD) w]
    puts $file [join $text \n]
    close $file
    puts "read_path: wrote $::env(READ_PATH_RECORD)"
    exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {READ_PATH_CORNER READ_PATH_ODB READ_PATH_SPEF READ_PATH_LIBS READ_PATH_SDC READ_PATH_REPORT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(READ_PATH_CORNER)
set roles  {SS slow FF fast}
if {![dict exists $roles $corner]} {
    fail "corner $corner is neither SS nor FF"
}
set report [open $::env(READ_PATH_REPORT) w]
puts $report "read_path $corner"
foreach {kind files} [list odb $::env(READ_PATH_ODB) spef $::env(READ_PATH_SPEF) sdc $::env(READ_PATH_SDC) \
                          lib $::env(READ_PATH_LIBS)] {
    foreach file $files {
        if {![file readable $file]} {
            fail "$file does not exist"
        }
        puts $report [list input $kind [string map [list $root/ {}] $file]]
    }
}

# ----------------------------------------------------------------------------
# Design and stage pins
# ----------------------------------------------------------------------------

suppress_message STA 1212
suppress_message ORD 2056
foreach file $::env(READ_PATH_LIBS) {
    read_liberty $file
}
read_db $::env(READ_PATH_ODB)

# Every cell with a signal pin needs a view, or its paths vanish.
set masters {}
foreach instance [[ord::get_db_block] getInsts] {
    dict set masters [[$instance getMaster] getName] [$instance getMaster]
}
dict for {name master} $masters {
    if {[llength [get_lib_cells -quiet */$name]]} {
        continue
    }
    foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} {
            fail "$name has no Liberty view at $corner"
        }
    }
}

# A pattern that matches nothing would drop its registers from the stage
# unseen, so it stops the run.
proc stage_pins {key patterns} {
    set pins {}
    foreach pattern $patterns {
        set found [get_pins -quiet $pattern]
        if {![llength $found]} {
            fail "stage $key: pattern $pattern matches nothing"
        }
        lappend pins {*}$found
    }
    return $pins
}
set endpoints {}
set starts    {}
dict for {key stage} $stages {
    dict set endpoints $key [stage_pins $key [dict get $stage to]]
    dict set starts    $key [stage_pins $key [dict get $stage from]]
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival of the built tree, so the
# extraction is read before the constraints.
read_spef $::env(READ_PATH_SPEF)

# Drivers without parasitics are allowed only where their net has no load.
# The database is asked, because a pin query of the timer scans every pin.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set block [ord::get_db_block]
set unannotated 0
foreach line [split $annotation \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line]} {
        continue
    }
    if {[set term [$block findITerm $line]] eq "NULL" && [set term [$block findBTerm $line]] eq "NULL"} {
        fail "unparsed annotation report line: $line"
    }
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        fail "$line drives a load and has no parasitics"
    }
    incr unannotated
}
puts $report "annotation $unannotated"

# The variables that sign-off sets for its own timing sessions
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get $roles $corner] SIGNOFF_MODE func] {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1
cd $root
uplevel #0 [list source $::env(READ_PATH_SDC)]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

set paths_file [file rootname $::env(READ_PATH_REPORT)].paths
file delete $paths_file
dict for {key stage} $stages {
    set pins [dict get $endpoints $key]

    # An unconstrained register would leave its stage without a trace.
    set names   [lsort -unique [lmap pin $pins { get_full_name $pin }]]
    set reached [lsort -unique [lmap end [find_timing_paths -path_delay max -to $pins -group_path_count [llength $names]] {
        get_full_name [get_property $end endpoint]
    }]]
    if {[llength $reached] < [llength $names]} {
        fail "stage $key: [expr {[llength $names] - [llength $reached]}] of [llength $names] endpoints are unconstrained"
    }

    set from [expr {[llength [dict get $starts $key]] ? [list -from [dict get $starts $key]] : {}}]
    set row  [list row {*}$key]
    foreach side {max min} {
        set end [lindex [find_timing_paths -path_delay $side {*}$from -to $pins -sort_by_slack] 0]
        if {$end eq ""} {
            fail "stage $key: no constrained $side path"
        }
        set start [get_full_name [get_property $end startpoint]]
        set close [get_full_name [get_property $end endpoint]]
        lappend row [format %.1f [get_property $end slack]] $start $close

        sta::redirect_file_append_begin $paths_file
        puts "==== $key $side"
        report_checks -path_delay $side {*}$from -to $close -format full_clock_expanded -digits 1
        sta::redirect_file_end
    }
    puts $report $row
}

if {![regexp {VmHWM:\s+(\d+) kB} [exec cat /proc/[pid]/status] -> memory]} {
    fail "no peak memory in /proc/[pid]/status"
}
puts $report "session [sta::thread_count] [expr {([clock milliseconds] - $started + 500) / 1000}] [expr {$memory / 1024}]"
puts $report end
close $report
puts "read_path: $corner written to $::env(READ_PATH_REPORT)"
