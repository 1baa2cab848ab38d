# ============================================================================
# place_report.tcl : placed timing, cell mix and supply check
# ============================================================================

source [file join [file dirname [info script]] check_supply.tcl]

estimate_parasitics -placement
set report_dir $::env(REPORTS_DIR)

# Worst paths at the slow corner and hold at the fast one
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew input_pins} -digits 1 > $report_dir/3_place_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 > $report_dir/3_place_hold_paths.rpt

source [file join [file dirname [info script]] path_summary.tcl]

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

# Threshold voltage mix of the logic cells
set counts [dict create L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
}
set logic [expr {[dict get $counts L] + [dict get $counts SL]}]
puts [format "place_report: %d logic cells, %d LVT, %d SLVT (%.1f%%)" $logic \
    [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / max($logic, 1)}]]
