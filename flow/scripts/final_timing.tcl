# ============================================================================
# final_timing.tcl : final timing of one corner and mode
# ============================================================================

# One corner is loaded alone, as at sign-off, because port budgets are taken
# from the mean clock arrival, which mixes the corners when both are loaded.
set corner $::env(FINAL_CORNER)
set mode   $::env(FINAL_MODE)
set libs   [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]

foreach lib $libs {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final_signoff_rc.spef

set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/$mode.sdc

# Summary
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
set tns   [expr {[sta::total_negative_slack_cmd max] * 1e12}]
utl::info FLW 970 [format "final timing %-4s %-5s setup %7.1f ps  hold %7.1f ps  tns %9.1f ps" \
    $corner $mode $setup $hold $tns]

# Paths
set report $::env(REPORTS_DIR)/6_timing_${corner}_$mode.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
