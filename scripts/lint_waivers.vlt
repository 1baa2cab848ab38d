// ============================================================================
// lint_waivers.vlt : Verilator waivers for the design lint
// ============================================================================

`verilator_config

// kit models
lint_off -rule LATCH -file "*tb/models/ICGx1_ASAP7_75t_L.v"

// outputs left open on purpose
lint_off -rule PINCONNECTEMPTY

// scan_in stays open until the chains are stitched
lint_off -rule UNUSEDSIGNAL -file "*rtl/hameln_rlt.sv" -match "*scan_in*"

// tuser bits 31:15 are reserved and ignored
lint_off -rule UNUSEDSIGNAL -file "*rtl/rlt_ingest.sv" -match "*'s_axis_tuser'[31:15]*"

// Product and slice bits that the fixed-point formats drop by their shifts,
// and product bits that the operand ranges keep at zero
lint_off -rule UNUSEDSIGNAL -file "*rtl/rlt_fit.sv" -match "*'p1_low'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rlt_fit.sv" -match "*'p2_low'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rlt_fit.sv" -match "*'p1_top'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rlt_fit.sv" -match "*'p2_top'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rlt_fit.sv" -match "*'qm'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rlt_fit.sv" -match "*'qmm'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rlt_valley.sv" -match "*'mean_high'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rlt_valley.sv" -match "*'h_value'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rlt_div.sv" -match "*'aligned'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rlt_div.sv" -match "*'slope_term'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rlt_fit_lane.sv" -match "*'decay'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rlt_fit_lane.sv" -match "*'resp_prod'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rlt_fit_lane.sv" -match "*'share_prod'*"

// The fit read returns the corrected data bits only
lint_off -rule UNUSEDSIGNAL -file "*rtl/rlt_hist_store.sv" -match "*'fit_decoded'*"
