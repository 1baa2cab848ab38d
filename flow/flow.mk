# ============================================================================
# flow.mk : physical flow targets, included by the top Makefile
# ============================================================================

FLOW_HOME       ?= /opt/orfs/flow
FLOW_ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_CONFIG     := $(FLOW_ROOT)/flow/config.mk
FLOW_PLATFORM   := $(FLOW_ROOT)/build/platform/asap7
FLOW_VARIANT    ?= base
FLOW_RESULTS    := $(FLOW_ROOT)/build/flow/results/asap7/hameln_rlt/$(FLOW_VARIANT)
FLOW_LOGS       := $(FLOW_ROOT)/build/flow/logs/asap7/hameln_rlt/$(FLOW_VARIANT)

# The platform assigns DONT_USE_CELLS itself, so only the command line wins.
# DFFHQx4 has no scan twin, and every flop must become an SDFH.
FLOW_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Six threads through global routing and twelve for detailed routing and
# the final stages, fixed so that runs repeat. FLOW_CPUS pins them to a CPU
# list (taskset syntax).
FLOW_CPUS       ?=
FLOW_PIN        := $(if $(FLOW_CPUS),taskset -c $(FLOW_CPUS))
FLOW_MAKE       := $(FLOW_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
                   FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=6 \
                   OPENROAD_EXE=$(shell command -v openroad) \
                   YOSYS_EXE=$(shell command -v yosys) \
                   DONT_USE_CELLS='$(FLOW_DONT_USE)'
FLOW_ROUTE_MAKE := $(subst NUM_CORES=6,NUM_CORES=12,$(FLOW_MAKE))

# ----------------------------------------------------------------------------
# Platform copy
# ----------------------------------------------------------------------------

.PHONY: flow-platform
flow-platform: $(FLOW_PLATFORM).stamp

# The copy keeps the kit's old time stamps, so a stamp file marks it as made.
$(FLOW_PLATFORM).stamp: $(FLOW_ROOT)/flow/scripts/platform.sh
	FLOW_HOME=$(FLOW_HOME) $< $(FLOW_PLATFORM)
	touch $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each target rebuilds only what is out of date, so a stage can be restarted
# by removing its results (flow-clean-STAGE).
.PHONY: flow-synth flow-floorplan flow-global-place flow-place
flow-synth: flow-platform
	$(FLOW_MAKE) synth

flow-floorplan: flow-synth
	$(FLOW_MAKE) floorplan

flow-global-place: flow-floorplan
	$(FLOW_MAKE) $(FLOW_RESULTS)/3_3_place_gp.odb

flow-place: flow-floorplan
	$(FLOW_MAKE) place

.PHONY: flow-cts flow-grt flow-route flow-finish
flow-cts: flow-place
	$(FLOW_MAKE) cts

flow-grt: flow-cts
	$(FLOW_MAKE) $(FLOW_RESULTS)/5_1_grt.odb

flow-route: flow-grt
	$(FLOW_ROUTE_MAKE) route

flow-finish: flow-route
	$(FLOW_ROUTE_MAKE) finish

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Three repair passes on the routed base database with extracted parasitics,
# written as the routed stage of the eco variant, which then runs the stock
# final stages. Extraction runs in a session of its own before each pass.
# The first pass routes the repaired block again in a session of its own on
# twelve threads, as the base flow's detailed route, and the later ones route
# only the nets that they changed, holding every other net as it was. The
# third buffers scan_en at its pin and repairs hold on the shift constraints,
# whose paths between clk and ring_clk func does not time.
# ECO_BASE may name another routed result (5_route.odb and 5_route.sdc), and
# ECO_VARIANT another variant to write.
ECO_BASE    ?= $(FLOW_RESULTS)
ECO_VARIANT ?= eco
ECO_RESULTS := $(FLOW_ROOT)/build/flow/results/asap7/hameln_rlt/$(ECO_VARIANT)
ECO_MAKE    := $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(FLOW_MAKE))
ECO_ROUTE_MAKE := $(subst NUM_CORES=6,NUM_CORES=12,$(ECO_MAKE))
ECO_SCRIPTS := $(addprefix $(FLOW_ROOT)/flow/scripts/,eco.tcl eco_def.tcl eco_rc.tcl eco_extract.tcl \
                   eco_route.tcl eco_reroute.tcl eco_clock.tcl port_buffers.tcl input_buffers.tcl \
                   read_constraints.tcl)

.PHONY: flow-eco flow-eco-views
flow-eco: flow-finish
	$(MAKE) --no-print-directory flow-eco-views

flow-eco-views: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_timing.done

$(ECO_RESULTS)/6_final.gds: $(ECO_BASE)/5_route.odb $(ECO_SCRIPTS) $(FLOW_ROOT)/constraints/func.sdc \
        $(FLOW_ROOT)/constraints/shift.sdc
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_BASE)/5_route.odb $(ECO_RESULTS)/5_route_in.odb
	cp $(ECO_BASE)/5_route.sdc $(ECO_RESULTS)/5_route_in.sdc
	$(ECO_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	ECO_ROUTE_MODE=reroute \
	    $(ECO_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ECO_ROUTE_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_reroute.tcl RUN_LOG_NAME_STEM=5_4_eco_route
	cp $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_5_eco_in.odb
	cp $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route_in.odb
	$(ECO_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_extract
	ECO_ROUTE_MODE=held ECO_ROUTE_ROUNDS=1 ECO_SETUP_MOVES=vt_swap ECO_STEM=5_5_eco \
	    $(ECO_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_5_eco
	cp $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_6_eco_in.odb
	cp $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route_in.odb
	$(ECO_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco_extract
	ECO_ROUTE_MODE=held ECO_ROUTE_ROUNDS=1 ECO_REPAIRS='inputs hold' ECO_SDC_FILE=$(FLOW_ROOT)/constraints/shift.sdc \
	    ECO_STEM=5_6_eco $(ECO_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_6_eco
	$(ECO_MAKE) do-finish
	$(ECO_MAKE) do-gds

# Final timing as sign-off times it: extraction with its via resistances,
# then one session for each corner and mode (reports/6_timing_*.rpt).
$(ECO_RESULTS)/6_timing.done: $(ECO_RESULTS)/6_final.gds $(FLOW_ROOT)/flow/scripts/final_timing.tcl \
        $(FLOW_ROOT)/constraints/func.sdc $(FLOW_ROOT)/constraints/shift.sdc
	rm -f $@
	EXTRACT_DB=6_final.odb EXTRACT_SPEF=6_final_signoff_rc.spef \
	    $(ECO_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=6_2_extract
	for corner in slow fast; do for mode in func shift; do \
	    FLOW_ROOT=$(FLOW_ROOT) FINAL_CORNER=$$corner FINAL_MODE=$$mode \
	    $(ECO_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/final_timing.tcl \
	        RUN_LOG_NAME_STEM=6_3_timing_$${corner}_$$mode || exit 1; \
	done; done
	touch $@

.PHONY: flow-clean-synth flow-clean-floorplan flow-clean-place
flow-clean-synth flow-clean-floorplan flow-clean-place:
	$(FLOW_MAKE) $(subst flow-clean-,clean_,$@)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

FLOORPLAN_CHECK := $(FLOW_ROOT)/scripts/check_floorplan.py
FLOORPLAN_BAD   := $(FLOW_ROOT)/build/flow/floorplan_bad

.PHONY: check-floorplan check-floorplan-bad signoff-early
check-floorplan:
	openroad -python -exit $(FLOORPLAN_CHECK) -- \
	    --results $(FLOW_RESULTS) --config $(FLOW_CONFIG) --platform $(FLOW_PLATFORM)

# The bad case moves a histogram bank onto the keep-out, so the check must fail.
check-floorplan-bad:
	GOOD_RESULTS=$(FLOW_RESULTS) BAD_RESULTS=$(FLOORPLAN_BAD) \
	    openroad -exit -no_init $(FLOW_ROOT)/tests/cases/floorplan_bad/make_bad.tcl
	if openroad -python -exit $(FLOORPLAN_CHECK) -- --results $(FLOORPLAN_BAD) \
	    --config $(FLOW_CONFIG) --platform $(FLOW_PLATFORM); then \
	    echo "check-floorplan-bad: a bank in the keep-out passed"; exit 1; \
	fi
	@echo "check-floorplan-bad: failed as it must"

signoff-early:
	cd $(FLOW_ROOT) && signoff run signoff/hameln_rlt.toml --early $(FLOW_RESULTS)/3_place.odb --out build/signoff_early

# The flow times func alone, so the shift constraints are checked in a
# session of their own on the placed database (SHIFT_CHECK_DB may name a
# later stage). The bad case is the shift SDC that held scan_en at the port,
# which must fail on the registers behind the clock gates.
CHECK_MAKE      := $(subst NUM_CORES=6,NUM_CORES=4,$(FLOW_MAKE)) \
                   PLATFORM_DIR=$(FLOW_PLATFORM) LOG_DIR=$(FLOW_LOGS)
CHECK_SCRIPT    := $(FLOW_ROOT)/flow/scripts/check_constraints_db.tcl
SHIFT_CHECK_DB  ?= $(FLOW_RESULTS)/3_place.odb
SHIFT_BAD_SDC   := $(FLOW_ROOT)/tests/cases/shift_bad/shift.sdc
SHIFT_BAD_LOG   := $(FLOW_LOGS)/3_check_shift_bad.log
SHIFT_BAD_FAIL  := registers without a clock edge

.PHONY: check-constraints-shift check-constraints-shift-bad check-constraints-shift-gate
check-constraints-shift: $(FLOW_PLATFORM).stamp
	@test -f $(SHIFT_CHECK_DB) || { echo "check-constraints-shift: $(SHIFT_CHECK_DB) is missing"; exit 1; }
	CHECK_DATABASE=$(SHIFT_CHECK_DB) CHECK_SDC_FILE=$(FLOW_ROOT)/constraints/shift.sdc \
	    $(CHECK_MAKE) run RUN_SCRIPT=$(CHECK_SCRIPT) RUN_LOG_NAME_STEM=3_check_shift

check-constraints-shift-bad: $(FLOW_PLATFORM).stamp
	@test -f $(SHIFT_CHECK_DB) || { echo "check-constraints-shift-bad: $(SHIFT_CHECK_DB) is missing"; exit 1; }
	rm -f $(SHIFT_BAD_LOG)
	if CHECK_DATABASE=$(SHIFT_CHECK_DB) CHECK_SDC_FILE=$(SHIFT_BAD_SDC) \
	    $(CHECK_MAKE) run RUN_SCRIPT=$(CHECK_SCRIPT) RUN_LOG_NAME_STEM=3_check_shift_bad > /dev/null; then \
	    echo "check-constraints-shift-bad: scan_en held at the port passed"; exit 1; \
	fi
	grep '^Warning: There are' $(SHIFT_BAD_LOG) || true
	grep -q 'FLW-0942' $(SHIFT_BAD_LOG) && grep -q '$(SHIFT_BAD_FAIL)' $(SHIFT_BAD_LOG) \
	    || { echo "check-constraints-shift-bad: failed for another reason (see $(SHIFT_BAD_LOG))"; exit 1; }
	@echo "check-constraints-shift-bad: failed on unclocked registers as it must"

# The same check on three scan flops, two behind a clock gate, with the
# kit's own Liberty and no database. SE held on the flops must pass, and
# scan_en held at the port must fail on the two gated flops.
SHIFT_GATE      := $(FLOW_ROOT)/tests/cases/shift_gate
SHIFT_GATE_LOGS := $(FLOW_ROOT)/build/flow/shift_gate
SHIFT_GATE_RUN  := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_init -threads 1 $(SHIFT_GATE)/check.tcl

check-constraints-shift-gate:
	mkdir -p $(SHIFT_GATE_LOGS)
	rm -f $(SHIFT_GATE_LOGS)/shift.log $(SHIFT_GATE_LOGS)/shift_bad.log
	CHECK_SDC_FILE=$(SHIFT_GATE)/shift.sdc $(SHIFT_GATE_RUN) > $(SHIFT_GATE_LOGS)/shift.log 2>&1 \
	    || { cat $(SHIFT_GATE_LOGS)/shift.log; echo "check-constraints-shift-gate: SE held on the flops failed"; exit 1; }
	grep 'FLW-0943' $(SHIFT_GATE_LOGS)/shift.log
	if CHECK_SDC_FILE=$(SHIFT_GATE)/shift_bad.sdc $(SHIFT_GATE_RUN) > $(SHIFT_GATE_LOGS)/shift_bad.log 2>&1; then \
	    echo "check-constraints-shift-gate: scan_en held at the port passed"; exit 1; \
	fi
	grep -q 'There are 2 registers without a clock edge' $(SHIFT_GATE_LOGS)/shift_bad.log \
	    || { cat $(SHIFT_GATE_LOGS)/shift_bad.log; echo "check-constraints-shift-gate: failed for another reason"; exit 1; }
	@echo "check-constraints-shift-gate: SE held on the flops passed, scan_en held at the port failed as it must"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

FLOW_REPORTS := $(FLOW_ROOT)/build/flow/reports/asap7/hameln_rlt/$(FLOW_VARIANT)

.PHONY: flow-congestion
flow-congestion:
	mkdir -p $(FLOW_REPORTS)
	RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_REPORTS) PLATFORM_DIR=$(FLOW_PLATFORM) \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	    $(FLOW_PIN) openroad -exit -no_init -threads 6 -log $(FLOW_LOGS)/3_congestion.log \
	    $(FLOW_ROOT)/flow/scripts/congestion.tcl

.PHONY: flow-picture
flow-picture:
	mkdir -p $(FLOW_REPORTS)
	openroad -python -exit $(FLOW_ROOT)/flow/scripts/picture.py -- \
	    $(FLOW_RESULTS)/3_place.odb $(FLOW_REPORTS)/3_place.png 800

# runs/layout_r16.png is this picture of r16's GDS, copied by hand. The
# Python must have the klayout module.
PYTHON_EXE ?= python3

.PHONY: flow-layout-picture
flow-layout-picture:
	mkdir -p $(FLOW_REPORTS)
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/scripts/layout_picture.py \
	    $(FLOW_RESULTS)/6_final.gds $(FLOW_REPORTS)/6_final.png 900
