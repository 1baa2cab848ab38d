# ============================================================================
# liberty.mk : block timing models and their check
# ============================================================================

HANDOFF_DIR         ?= build/handoff
LIBERTY_ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LIBERTY_SCRIPTS     := $(LIBERTY_ROOT)/flow/handoff
LIBERTY_WORK        := $(HANDOFF_DIR)/liberty
LIBERTY_CASE        := $(LIBERTY_ROOT)/tests/cases/handoff_liberty_bad

LIBERTY_ODB         ?= $(LIBERTY_ROOT)/build/flow/results/asap7/hameln_rlt/eco/6_final.odb
LIBERTY_PARASITICS  ?= $(LIBERTY_ROOT)/build/signoff/hameln_rlt/parasitics
LIBERTY_NLDM        := $(LIBERTY_ROOT)/build/platform/asap7/lib/NLDM
LIBERTY_VIEWS       := func_SS func_FF shift_SS shift_FF

# The machine is shared with routing runs: one session at a time, on three
# CPUs, started only with 8 GB free.
LIBERTY_CPUS        ?= 12-14
LIBERTY_MEMORY_KB   ?= 8000000
LIBERTY_WAIT_S      ?= 7200
LIBERTY_RUN         := python3 $(LIBERTY_SCRIPTS)/liberty_run.py --lock $(LIBERTY_WORK)/session.lock \
                       --cpus $(LIBERTY_CPUS) --memory-kb $(LIBERTY_MEMORY_KB) --wait-s $(LIBERTY_WAIT_S)
LIBERTY_OPENROAD    := openroad -no_init -no_splash -threads 3 -exit
LIBERTY_STA         := sta -no_init -no_splash -threads 3 -exit

# View name parts, and Liberty of one corner: LVT and SLVT cells with the
# run-time copy of the sequential cells, and the SRAMs
liberty_mode        = $(word 1,$(subst _, ,$(1)))
liberty_corner      = $(word 2,$(subst _, ,$(1)))
liberty_role        = $(if $(filter SS,$(1)),slow,fast)
liberty_platform    = $(foreach flavour,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE, \
                      $(wildcard $(LIBERTY_NLDM)/asap7sc7p5t_$(group)_$(flavour)_$(1)_nldm_2*.lib.gz))) \
                      $(wildcard $(LIBERTY_NLDM)/fakeram_256x128.lib $(LIBERTY_NLDM)/fakeram_256x64.lib)
liberty_seq         = $(foreach flavour,LVT SLVT,$(LIBERTY_WORK)/lib/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib)

# ----------------------------------------------------------------------------
# Run-time copies
# ----------------------------------------------------------------------------

# The models are written from an SDC without set_driving_cell, which
# write_timing_model would add to every arc from the clock port.
$(LIBERTY_WORK)/%.sdc: $(LIBERTY_ROOT)/constraints/%.sdc $(LIBERTY_SCRIPTS)/liberty_copy.py
	@mkdir -p $(@D)
	python3 $(LIBERTY_SCRIPTS)/liberty_copy.py sdc $< $@

# A clock gate with SE held at 1 passes no rising edge in the timer unless
# the condition on its clock arc is taken off.
$(LIBERTY_WORK)/lib/%.lib: $(LIBERTY_NLDM)/%.lib $(LIBERTY_SCRIPTS)/liberty_copy.py
	@mkdir -p $(@D)
	python3 $(LIBERTY_SCRIPTS)/liberty_copy.py seq $< $@

# ----------------------------------------------------------------------------
# Sessions on the routed block
# ----------------------------------------------------------------------------

# $(1) view, $(2) script (model or flat), $(3) its main output: one session
# with one corner loaded
define liberty_session
$(LIBERTY_WORK)/$(1).$(3): $(LIBERTY_WORK)/$(call liberty_mode,$(1)).sdc $(LIBERTY_ODB) \
        $(LIBERTY_PARASITICS)/$(call liberty_corner,$(1)).spef $(call liberty_seq,$(call liberty_corner,$(1))) \
        $(LIBERTY_SCRIPTS)/liberty_$(2).tcl $(LIBERTY_SCRIPTS)/liberty_load.tcl
	@test $$(words $(call liberty_platform,$(call liberty_corner,$(1)))) -eq 10 || \
	    { echo "$(1): eight cell libraries and two SRAM views wanted in $(LIBERTY_NLDM)"; exit 1; }
	@echo "$(1): $(2) session"
	@LIBERTY_MODE=$(call liberty_mode,$(1)) LIBERTY_CORNER=$(call liberty_corner,$(1)) \
	    LIBERTY_ROLE=$(call liberty_role,$(call liberty_corner,$(1))) \
	    LIBERTY_SDC=$(LIBERTY_WORK)/$(call liberty_mode,$(1)).sdc LIBERTY_ODB=$(LIBERTY_ODB) \
	    LIBERTY_SPEF=$(LIBERTY_PARASITICS)/$(call liberty_corner,$(1)).spef LIBERTY_OUT=$(LIBERTY_WORK)/$(1) \
	    LIBERTY_LIBS="$(strip $(call liberty_platform,$(call liberty_corner,$(1))) $(call liberty_seq,$(call liberty_corner,$(1))))" \
	    $(LIBERTY_RUN) --usage $(LIBERTY_WORK)/$(1).$(2).usage -- \
	    $(LIBERTY_OPENROAD) $(LIBERTY_SCRIPTS)/liberty_$(2).tcl > $(LIBERTY_WORK)/$(1).$(2).log 2>&1 || \
	    { rm -f $$@; tail -20 $(LIBERTY_WORK)/$(1).$(2).log; exit 1; }
	@grep -E "after|SRAMs" $(LIBERTY_WORK)/$(1).$(2).log
	@echo "$(1) $(2) session: $$$$(cat $(LIBERTY_WORK)/$(1).$(2).usage)"
endef
$(foreach view,$(LIBERTY_VIEWS),$(eval $(call liberty_session,$(view),model,raw.lib)))
$(foreach view,$(LIBERTY_VIEWS),$(eval $(call liberty_session,$(view),flat,flat.tsv)))

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

# Each view has a late model for setup and an early model for hold, which
# differ only in their clock-to-output delays.
LIBERTY_ANALYSES    := late early
LIBERTY_MODELS      := $(foreach view,$(LIBERTY_VIEWS),$(foreach analysis,$(LIBERTY_ANALYSES), \
                       $(HANDOFF_DIR)/lib/hameln_rlt_$(view)_$(analysis).lib))

.PHONY: handoff-liberty handoff-liberty-check handoff-liberty-check-bad liberty-load-check liberty-load-check-bad
handoff-liberty: $(LIBERTY_MODELS)

# $(1) view, $(2) output, $(3) arc options
define liberty_finish
python3 $(LIBERTY_SCRIPTS)/liberty_finish.py $(LIBERTY_WORK)/$(1).raw.lib $(2) --mode $(call liberty_mode,$(1)) \
    --corner $(call liberty_corner,$(1)) --sdc $(LIBERTY_WORK)/$(call liberty_mode,$(1)).sdc \
    --spef $(LIBERTY_PARASITICS)/$(call liberty_corner,$(1)).spef \
    --estimated $(LIBERTY_WORK)/$(1).estimated.txt --supplies $(LIBERTY_WORK)/$(1).supplies.txt $(3)
endef

# $(1) view, $(2) analysis
define liberty_model_rule
$(HANDOFF_DIR)/lib/hameln_rlt_$(1)_$(2).lib: $(LIBERTY_WORK)/$(1).raw.lib $(LIBERTY_SCRIPTS)/liberty_finish.py
	@mkdir -p $$(@D)
	$$(call liberty_finish,$(1),$$@,--arcs $(LIBERTY_WORK)/$(1).arcs.tsv --loads $(LIBERTY_WORK)/$(1).model.sdc \
	    --analysis $(2))
endef
$(foreach view,$(LIBERTY_VIEWS),$(foreach analysis,$(LIBERTY_ANALYSES), \
    $(eval $(call liberty_model_rule,$(view),$(analysis)))))

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# $(1) view, $(2) analysis: each clock-to-output table of the model, read at
# the port's load plus the pin's capacitance, gives the flat arrival
define liberty_loads
python3 $(LIBERTY_SCRIPTS)/liberty_loads.py $(call liberty_model,$(1),$(2)) --arcs $(LIBERTY_WORK)/$(1).arcs.tsv \
    --loads $(LIBERTY_WORK)/$(1).model.sdc --analysis $(2) --name $(1)_$(2)
endef

# $(1) view, $(2) late model, $(3) early model, $(4) folder: the two models
# alone in a wrapper, with the flat session's port budgets, against the
# flat port slack
define liberty_check
mkdir -p $(4) && \
python3 $(LIBERTY_SCRIPTS)/liberty_wrapper.py --model $(2) --sdc $(LIBERTY_WORK)/$(1).flat.sdc \
    --references $(LIBERTY_WORK)/$(1).reference.tsv --verilog $(4)/$(1).wrapper.v \
    --out-sdc $(4)/$(1).wrapper.sdc && \
rm -f $(4)/$(1).model.tsv && \
LIBERTY_MODEL_LATE=$(2) LIBERTY_MODEL_EARLY=$(3) LIBERTY_WRAPPER=$(4)/$(1).wrapper.v \
LIBERTY_WRAPPER_SDC=$(4)/$(1).wrapper.sdc LIBERTY_SLACK=$(4)/$(1).model.tsv \
    $(LIBERTY_RUN) --usage $(4)/$(1).check.usage -- \
    $(LIBERTY_STA) $(LIBERTY_SCRIPTS)/liberty_check.tcl > $(4)/$(1).check.log 2>&1 && \
python3 $(LIBERTY_SCRIPTS)/liberty_compare.py $(LIBERTY_WORK)/$(1).flat.tsv $(4)/$(1).model.tsv --name $(1)
endef

liberty_model       = $(HANDOFF_DIR)/lib/hameln_rlt_$(1)_$(2).lib

handoff-liberty-check: $(LIBERTY_MODELS) $(foreach view,$(LIBERTY_VIEWS),$(LIBERTY_WORK)/$(view).flat.tsv)
	@status=0; \
	$(foreach view,$(LIBERTY_VIEWS),$(foreach analysis,$(LIBERTY_ANALYSES),$(call liberty_loads,$(view),$(analysis)) \
	    || status=1;)) \
	$(foreach view,$(LIBERTY_VIEWS),{ $(call liberty_check,$(view),$(call liberty_model,$(view),late),$(call \
	    liberty_model,$(view),early),$(LIBERTY_WORK)/check); } \
	    > $(LIBERTY_WORK)/check_$(view).log 2>&1 || status=1; cat $(LIBERTY_WORK)/check_$(view).log;) \
	exit $$status

# ----------------------------------------------------------------------------
# Bad inputs, each of which must fail
# ----------------------------------------------------------------------------

# $(1) case name, $(2) view, $(3) late model, $(4) early model, $(5) port
# that must fail
define liberty_expect_fail
	@if { $(call liberty_check,$(2),$(3),$(4),$(LIBERTY_WORK)/$(1)); } > $(LIBERTY_WORK)/$(1)/check.log 2>&1; then \
	    cat $(LIBERTY_WORK)/$(1)/check.log; echo "$(1): the check passed a bad model"; exit 1; \
	fi
	@cat $(LIBERTY_WORK)/$(1)/check.log
	@if ! grep -q '^FAIL .* $(5): ' $(LIBERTY_WORK)/$(1)/check.log; then \
	    echo "$(1): no FAIL line on $(5)"; exit 1; \
	fi
	@echo "$(1): the check failed as it must"
endef

.PHONY: handoff-liberty-bad-arc handoff-liberty-bad-writer
handoff-liberty-check-bad: handoff-liberty-bad-arc handoff-liberty-bad-writer

# The recipe scales one arc of a copy of a late model.
LIBERTY_BAD_VIEW    := $(shell awk '$$1 == "view" {print $$2}' $(LIBERTY_CASE)/recipe.txt)
LIBERTY_BAD_PIN     := $(shell awk '$$1 == "pin" {print $$2}' $(LIBERTY_CASE)/recipe.txt)

handoff-liberty-bad-arc: $(call liberty_model,$(LIBERTY_BAD_VIEW),late) $(call liberty_model,$(LIBERTY_BAD_VIEW),early) \
        $(LIBERTY_WORK)/$(LIBERTY_BAD_VIEW).flat.tsv
	@mkdir -p $(LIBERTY_WORK)/handoff_liberty_bad
	python3 $(LIBERTY_SCRIPTS)/liberty_bad.py $(LIBERTY_CASE)/recipe.txt $< $(LIBERTY_WORK)/handoff_liberty_bad/model.lib
	$(call liberty_expect_fail,handoff_liberty_bad,$(LIBERTY_BAD_VIEW),$(LIBERTY_WORK)/handoff_liberty_bad/model.lib,$(call \
	    liberty_model,$(LIBERTY_BAD_VIEW),early),$(LIBERTY_BAD_PIN))

# The model writer's own arcs, as the models of release 1.0 carried them,
# serve as both models. Their hold at the outputs must fail.
LIBERTY_WRITER_CASE := $(LIBERTY_ROOT)/tests/cases/handoff_liberty_writer
LIBERTY_WRITER_VIEW := $(shell awk '$$1 == "view" {print $$2}' $(LIBERTY_WRITER_CASE)/recipe.txt)
LIBERTY_WRITER_PIN  := $(shell awk '$$1 == "pin" {print $$2}' $(LIBERTY_WRITER_CASE)/recipe.txt)

handoff-liberty-bad-writer: $(LIBERTY_WORK)/$(LIBERTY_WRITER_VIEW).raw.lib $(LIBERTY_WORK)/$(LIBERTY_WRITER_VIEW).flat.tsv
	@mkdir -p $(LIBERTY_WORK)/handoff_liberty_writer
	$(call liberty_finish,$(LIBERTY_WRITER_VIEW),$(LIBERTY_WORK)/handoff_liberty_writer/model.lib,--writer-arcs)
	$(call liberty_expect_fail,handoff_liberty_writer,$(LIBERTY_WRITER_VIEW),$(LIBERTY_WORK)/handoff_liberty_writer/model.lib,$(LIBERTY_WORK)/handoff_liberty_writer/model.lib,$(LIBERTY_WRITER_PIN))

# ----------------------------------------------------------------------------
# The model finish on a small case, without a layout (make test)
# ----------------------------------------------------------------------------

# The case's raw model has one clocked output whose pin carries 3 fF of the
# block's own net. Both finished models must read the case's flat arrivals at
# the port's load plus that capacitance; with the capacitance taken off the
# pin (bad.sed), the check must fail.
LIBERTY_LOAD_CASE   := $(LIBERTY_ROOT)/tests/cases/liberty_load
LIBERTY_LOAD_BUILD  := $(LIBERTY_ROOT)/build/liberty_load

# $(1) analysis
define liberty_load_finish
python3 $(LIBERTY_SCRIPTS)/liberty_finish.py $(LIBERTY_LOAD_CASE)/raw.lib $(LIBERTY_LOAD_BUILD)/$(1).lib \
    --mode func --corner SS --sdc $(LIBERTY_LOAD_CASE)/model.sdc --spef none \
    --estimated $(LIBERTY_LOAD_CASE)/estimated.txt --supplies $(LIBERTY_LOAD_CASE)/supplies.txt \
    --arcs $(LIBERTY_LOAD_CASE)/arcs.tsv --loads $(LIBERTY_LOAD_CASE)/model.sdc --analysis $(1)
endef

# $(1) model, $(2) analysis
liberty_load_check = python3 $(LIBERTY_SCRIPTS)/liberty_loads.py $(1) --arcs $(LIBERTY_LOAD_CASE)/arcs.tsv \
    --loads $(LIBERTY_LOAD_CASE)/model.sdc --analysis $(2) --name liberty_load_$(2)

liberty-load-check:
	@rm -rf $(LIBERTY_LOAD_BUILD)
	@mkdir -p $(LIBERTY_LOAD_BUILD)
	@status=0; for analysis in $(LIBERTY_ANALYSES); do \
	    $(call liberty_load_finish,$$analysis) || exit 1; \
	    $(call liberty_load_check,$(LIBERTY_LOAD_BUILD)/$$analysis.lib,$$analysis) || status=1; \
	done; exit $$status

liberty-load-check-bad: liberty-load-check
	@sed -f $(LIBERTY_LOAD_CASE)/bad.sed $(LIBERTY_LOAD_BUILD)/early.lib > $(LIBERTY_LOAD_BUILD)/bad.lib
	@if cmp -s $(LIBERTY_LOAD_BUILD)/early.lib $(LIBERTY_LOAD_BUILD)/bad.lib; then \
	    echo "liberty-load-check-bad: bad.sed left the model unchanged"; exit 1; \
	fi
	@if $(call liberty_load_check,$(LIBERTY_LOAD_BUILD)/bad.lib,early) > $(LIBERTY_LOAD_BUILD)/bad.log 2>&1; then \
	    cat $(LIBERTY_LOAD_BUILD)/bad.log; echo "liberty-load-check-bad: the check passed a bad model"; exit 1; \
	fi
	@cat $(LIBERTY_LOAD_BUILD)/bad.log
	@grep -q '^FAIL liberty_load_early q: cell_rise' $(LIBERTY_LOAD_BUILD)/bad.log \
	    || { echo "liberty-load-check-bad: failed for another reason"; exit 1; }
	@echo "liberty-load-check-bad: the check failed as it must"
