# ============================================================================
# keep_sdc.tcl : pass the project SDC on unchanged
# ============================================================================

# write_sdc drops set_timing_derate and set_case_analysis, so the stage's SDC
# is written as a copy of the project file instead.
proc orfs_write_sdc { output_file } {
    file copy -force $::env(FLOW_SDC_FILE) $output_file
}
