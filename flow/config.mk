# ============================================================================
# config.mk : OpenROAD-flow-scripts settings of hameln_rlt
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

# ----------------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------------

export DESIGN_NAME     = hameln_rlt
export DESIGN_NICKNAME = hameln_rlt
export PLATFORM        = asap7

# Every step reads the run-time copy, which lacks the withdrawn 2048x39 macro.
export PLATFORM_DIR    = $(PROJECT_ROOT)/build/platform/asap7
export WORK_HOME      ?= $(PROJECT_ROOT)/build/flow

export VERILOG_FILES  ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
    "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
export SYNTH_HDL_FRONTEND = slang

# SDC_FILE is erased after synthesis, so later hooks read FLOW_SDC_FILE.
export SDC_FILE        = $(PROJECT_ROOT)/constraints/func.sdc
export FLOW_SDC_FILE   = $(SDC_FILE)

export SRAM_MASTERS    = fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export NUM_CORES      ?= 6

export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/set_rc.tcl

# ----------------------------------------------------------------------------
# Corners and cells
# ----------------------------------------------------------------------------

export CORNER          = WC
export ASAP7_USE_VT    = LVT SLVT
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DONT_USE_CELLS is set on the make command line by flow.mk, because the
# platform assigns it unconditionally.

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc

# ABC_AREA selects the script that maps for delay. The stock speed script
# maps for area and leaves ripple carries that missed by 340 ps at placement.
export ABC_AREA        = 1
export PRE_SYNTH_TCL   = $(FLOW_SCRIPTS)/keep_sdc.tcl

# The exponent and reciprocal tables are case-statement ROMs of up to 4,352
# bits, which yosys lists as memories before it maps them to gates.
export SYNTH_MEMORY_MAX_BITS = 8192

# Register arrays become flip-flops word by word, under the RTL's names.
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_memory.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export FLOORPLAN_UTILIZATION  = 0.54
export FLOORPLAN_ASPECT       = 1.6

# Core fixed at RTL freeze (synthesis of r10), so later synthesis changes
# move no pin, bank or strap.
export CORE_SIZE              = 265.680 166.050
export KEEPOUT_SIZE           = 20
export HIST_KEEPOUT_CLEARANCE = 10
export LOOKUP_GAP             = 30
export OFFSET_CHANNEL         = 5

export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/check_supply.tcl

export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100

# Every repair_design works on estimated parasitics. Sign-off's extraction of
# r12 put the slew of the 282 nets of 40 loads or more 2% above the global
# route estimate at the median, at most 27% above on all but two, and 37% and
# 61% above on those two. A margin of 25% covers the bulk, and the ECO stage
# repairs the rest on the extracted layout.
export SLEW_MARGIN            = 25
export CAP_MARGIN             = 25

# The histogram count registers are held in a region beside the monitor
# keep-out through global placement, and released after it (hot_region.tcl).
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/place_pre.tcl
export POST_GLOBAL_PLACE_TCL        = $(FLOW_SCRIPTS)/hot_region.tcl
export PRE_IO_PLACEMENT_TCL         = $(FLOW_SCRIPTS)/pins.tcl
export POST_RESIZE_TCL              = $(FLOW_SCRIPTS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL        = $(FLOW_SCRIPTS)/place_report.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 10

export PRE_CTS_TCL  = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl

# ----------------------------------------------------------------------------
# Routing and final report
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/grt_pre.tcl
export PRE_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/read_constraints.tcl

# ----------------------------------------------------------------------------
# Stage dependencies on the project's own scripts
# ----------------------------------------------------------------------------

STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)

$(STAGE_RESULTS)/1_synth.odb: $(FLOW_SCRIPTS)/keep_sdc.tcl $(FLOW_SCRIPTS)/set_rc.tcl
$(STAGE_RESULTS)/1_1_yosys_canonicalize.rtlil: $(FLOW_SCRIPTS)/synth_memory.tcl
$(STAGE_RESULTS)/2_1_floorplan.odb: $(FLOW_SCRIPTS)/outline.tcl $(FLOW_SCRIPTS)/floorplan.tcl \
    $(FLOW_SCRIPTS)/scan_swap.tcl $(SDC_FILE)
$(STAGE_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_SCRIPTS)/macros.tcl
$(STAGE_RESULTS)/2_4_floorplan_pdn.odb: $(FLOW_SCRIPTS)/check_supply.tcl
$(STAGE_RESULTS)/3_1_place_gp_skip_io.odb: $(FLOW_SCRIPTS)/check_constraints.tcl $(FLOW_SCRIPTS)/place_pre.tcl \
    $(FLOW_SCRIPTS)/hot_region.tcl
$(STAGE_RESULTS)/3_3_place_gp.odb: $(FLOW_SCRIPTS)/hot_region.tcl
$(STAGE_RESULTS)/3_2_place_iop.odb: $(FLOW_SCRIPTS)/pins.tcl
$(STAGE_RESULTS)/3_4_place_resized.odb: $(FLOW_SCRIPTS)/place_repair.tcl
$(STAGE_RESULTS)/3_5_place_dp.odb: $(FLOW_SCRIPTS)/place_report.tcl $(FLOW_SCRIPTS)/path_summary.tcl \
    $(FLOW_SCRIPTS)/check_supply.tcl
$(STAGE_RESULTS)/4_1_cts.odb: $(FLOW_SCRIPTS)/cts_pre.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl \
    $(FLOW_SCRIPTS)/cts_post.tcl
$(STAGE_RESULTS)/5_1_grt.odb: $(FLOW_SCRIPTS)/grt_pre.tcl $(FLOW_SCRIPTS)/read_constraints.tcl \
    $(FLOW_SCRIPTS)/keep_sdc.tcl
