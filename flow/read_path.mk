# ============================================================================
# read_path.mk : read-path stage slacks, included by the top Makefile
# ============================================================================

READ_PATH_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
READ_PATH_SCRIPT  := $(READ_PATH_ROOT)/flow/handoff/read_path.tcl
READ_PATH_BUILD   := $(READ_PATH_ROOT)/build/read_path
READ_PATH_NLDM    := $(READ_PATH_ROOT)/build/platform/asap7/lib/NLDM
READ_PATH_SDC     := $(READ_PATH_ROOT)/constraints/func.sdc
READ_PATH_RECORD  := $(READ_PATH_ROOT)/runs/read_path_slack.rst
READ_PATH_BAD     := $(READ_PATH_ROOT)/tests/cases/read_path_bad

READ_PATH_ODB     ?= $(READ_PATH_ROOT)/build/flow/results/asap7/hameln_rlt/eco/6_final.odb
READ_PATH_SIGNOFF ?= $(READ_PATH_ROOT)/build/signoff/hameln_rlt
READ_PATH_RUN     ?= r18
READ_PATH_THREADS ?= 3

# A session needs about 2.2 GB. The machine is shared with routing runs, so
# each session waits until this much memory is available, for an hour at most.
READ_PATH_FREE_MB ?= 8000

# LVT and SLVT cells of one corner (SS or FF) and the macros' typical views
read_path_libs = $(wildcard $(READ_PATH_NLDM)/asap7sc7p5t_*_LVT_$(1)_nldm_2*.lib* \
                            $(READ_PATH_NLDM)/asap7sc7p5t_*_SLVT_$(1)_nldm_2*.lib*) \
                 $(READ_PATH_NLDM)/fakeram_256x128.lib $(READ_PATH_NLDM)/fakeram_256x64.lib

# $(1) corner, $(2) report, $(3) stage file that amends the script's own.
# READ_PATH_RECORD selects the script's record mode, so a session runs
# without it even where make exports it from the command line.
read_path_session = \
    waited=0; \
    while [ $$(awk '/^MemAvailable/ {print int($$2 / 1024)}' /proc/meminfo) -lt $(READ_PATH_FREE_MB) ]; do \
        [ $$waited -lt 60 ] || { echo "read-path-slack: under $(READ_PATH_FREE_MB) MB free for an hour"; exit 1; }; \
        sleep 60; waited=$$((waited + 1)); \
    done; \
    env -u READ_PATH_RECORD READ_PATH_CORNER=$(1) READ_PATH_ODB=$(READ_PATH_ODB) READ_PATH_SPEF=$(READ_PATH_SIGNOFF)/parasitics/$(1).spef \
    READ_PATH_LIBS="$(call read_path_libs,$(1))" READ_PATH_SDC=$(READ_PATH_SDC) READ_PATH_REPORT=$(2) \
    READ_PATH_STAGES=$(3) openroad -no_init -no_splash -threads $(READ_PATH_THREADS) -exit $(READ_PATH_SCRIPT) \
    > $(basename $(2)).log 2>&1

.PHONY: read-path-slack read-path-slack-bad

# One session a corner, so each reads only its own Liberty
read-path-slack:
	@mkdir -p $(READ_PATH_BUILD)
	@$(call read_path_session,SS,$(READ_PATH_BUILD)/SS.rpt) || { tail -5 $(READ_PATH_BUILD)/SS.log; exit 1; }
	@$(call read_path_session,FF,$(READ_PATH_BUILD)/FF.rpt) || { tail -5 $(READ_PATH_BUILD)/FF.log; exit 1; }
	READ_PATH_RECORD=$(READ_PATH_RECORD) READ_PATH_RUN=$(READ_PATH_RUN) \
	    READ_PATH_REPORTS="$(READ_PATH_BUILD)/SS.rpt $(READ_PATH_BUILD)/FF.rpt" tclsh $(READ_PATH_SCRIPT)

# The fit select stage under a register name that the netlist does not hold.
# A pass, or a failure for any other reason, stops make.
read-path-slack-bad:
	@mkdir -p $(READ_PATH_BUILD)/bad
	@cp $(READ_PATH_BAD)/stages.tcl $(READ_PATH_BUILD)/bad/stages.tcl
	@if $(call read_path_session,SS,$(READ_PATH_BUILD)/bad/SS.rpt,$(READ_PATH_BUILD)/bad/stages.tcl); then \
	    echo "read-path-slack-bad: the script passed a stage that matches nothing"; exit 1; \
	fi
	@grep '^FAIL' $(READ_PATH_BUILD)/bad/SS.log || { tail -5 $(READ_PATH_BUILD)/bad/SS.log; exit 1; }
	@if ! grep -q '^FAIL  stage fit 2: pattern .* matches nothing' $(READ_PATH_BUILD)/bad/SS.log; then \
	    echo "read-path-slack-bad: no FAIL line for the fit 2 pattern"; exit 1; \
	fi
	@echo "read-path-slack-bad: failed as it must"
