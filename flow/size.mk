# ============================================================================
# size.mk : synthesis of hameln_rlt at two lanes
# ============================================================================

# ----------------------------------------------------------------------------
# Two-lane synthesis
# ----------------------------------------------------------------------------

# Synthesis only, with the base settings and LANES overridden at the top. No
# layout is made from the lanes2 variant. Yosys runs on one thread, and only
# the database step after it takes NUM_CORES.
LANES2_MAKE := $(subst NUM_CORES=6,NUM_CORES=4,$(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=lanes2,$(FLOW_MAKE))) \
               VERILOG_TOP_PARAMS='LANES 2'

.PHONY: flow-synth-lanes2
flow-synth-lanes2: flow-platform
	$(LANES2_MAKE) synth
