# ============================================================================
# check.tcl : constraint check of the clock gate case
# ============================================================================

set case_dir [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach name {SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
}
read_verilog $case_dir/shift_gate.v
link_design shift_gate

source [file join $case_dir .. .. .. flow scripts check_constraints.tcl]
