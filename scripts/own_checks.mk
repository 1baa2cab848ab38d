# ============================================================================
# own_checks.mk : layout target checks on the final database
# ============================================================================

OWN_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OWN_RESULTS   := $(OWN_ROOT)/build/flow/results/asap7/hameln_rlt/base
OWN_BUILD     := $(OWN_ROOT)/build/own_checks
OWN_CONFIG    := $(OWN_ROOT)/flow/config.mk
OWN_PLATFORM  := $(OWN_ROOT)/build/platform/asap7
OWN_CASES     := $(OWN_ROOT)/tests/cases
FLOW_HOME     ?= /opt/orfs/flow

OWN_FINAL     := $(OWN_ROOT)/build/flow/results/asap7/hameln_rlt/eco
SIGNOFF_OUT   ?= $(OWN_ROOT)/build/signoff/hameln_rlt

# The final database is the ECO stage's, and its parasitics are sign-off's
# own extraction, which has the via resistances that the flow's lacks.
ODB           ?= $(OWN_FINAL)/6_final.odb
SPEF          ?= $(SIGNOFF_OUT)/parasitics/SS.spef
BAD_ODB       ?= $(ODB)
BAD_SPEF      ?= $(SPEF)

OWN_PYTHON    := openroad -python -exit
OWN_TCL       := openroad -exit -no_init -threads 3
OWN_FLOORPLAN := $(OWN_PYTHON) $(OWN_ROOT)/scripts/check_floorplan.py -- --results $(OWN_RESULTS) \
                 --config $(OWN_CONFIG) --platform $(OWN_PLATFORM) --final

# Liberty of one corner (SLOW or FAST), as the flow's makefile lists it. The
# variable is expanded only in recipes, so other targets do not pay for it.
own_libs = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(OWN_CONFIG) print-$(1)_LIB_FILES 2> /dev/null \
           | sed -n 's/^$(1)_LIB_FILES: //p')

# ----------------------------------------------------------------------------
# Checks on the final database
# ----------------------------------------------------------------------------

.PHONY: own-checks own-check-layout own-check-clocks own-check-power
own-checks: own-check-layout own-check-clocks own-check-power

own-check-layout:
	$(OWN_FLOORPLAN) --odb $(ODB)

# One corner per run, so each reads only its own Liberty.
own-check-clocks:
	@status=0; \
	ODB_FILE=$(ODB) SPEF_FILE=$(SPEF) CORNER=slow LIB_FILES="$(call own_libs,SLOW)" \
	    $(OWN_TCL) $(OWN_ROOT)/scripts/clock_report.tcl || status=1; \
	ODB_FILE=$(ODB) SPEF_FILE=$(SPEF) CORNER=fast LIB_FILES="$(call own_libs,FAST)" \
	    $(OWN_TCL) $(OWN_ROOT)/scripts/clock_report.tcl || status=1; \
	exit $$status

own-check-power:
	$(OWN_PYTHON) $(OWN_ROOT)/scripts/hottest_window.py -- \
	    --power $(SIGNOFF_OUT)/power/instances.tsv --odb $(ODB) --config $(OWN_CONFIG)

# ----------------------------------------------------------------------------
# Bad inputs, each of which must fail
# ----------------------------------------------------------------------------

# $(1) case folder, $(2) log name, $(3) check command, $(4) text of the FAIL
# line wanted. A pass, or a failure for another reason than the one planted,
# stops make.
define own_expect_fail
	@if $(3) > $(OWN_BUILD)/$(1)/$(2).log 2>&1; then \
	    echo "$(1): the check passed a bad input"; exit 1; \
	fi
	@grep -E '^FAIL|checks failed' $(OWN_BUILD)/$(1)/$(2).log
	@if ! grep -q '^FAIL .*$(4)' $(OWN_BUILD)/$(1)/$(2).log; then \
	    echo "$(1): no FAIL line with '$(4)'"; exit 1; \
	fi
	@echo "$(1): $(2) failed as it must"
endef

# $(1) case folder, $(2) database name, $(3) generator options: the case's
# generator writes $(2).odb from BAD_ODB
define own_make_bad
	@mkdir -p $(OWN_BUILD)/$(1)
	@$(OWN_PYTHON) $(OWN_CASES)/$(1)/make_bad.py -- --odb $(BAD_ODB) --out $(OWN_BUILD)/$(1)/$(2).odb $(3) \
	    > $(OWN_BUILD)/$(1)/make_$(2).log 2>&1 || { cat $(OWN_BUILD)/$(1)/make_$(2).log; exit 1; }
	@grep '^make_bad' $(OWN_BUILD)/$(1)/make_$(2).log
endef

.PHONY: own-checks-bad own-bad-slvt own-bad-keepout-wire own-bad-keepout-grid \
        own-bad-chain-end own-bad-chain-lockup own-bad-clock-macro own-bad-clock-spef \
        own-bad-hottest-window
own-checks-bad: own-bad-slvt own-bad-keepout-wire own-bad-keepout-grid own-bad-chain-end \
                own-bad-chain-lockup own-bad-clock-macro own-bad-clock-spef own-bad-hottest-window

own-bad-slvt:
	$(call own_make_bad,slvt_share,bad)
	$(call own_expect_fail,slvt_share,check,$(OWN_FLOORPLAN) --odb $(OWN_BUILD)/slvt_share/bad.odb,SLVT)

own-bad-keepout-wire:
	$(call own_make_bad,keepout_wire,bad)
	$(call own_expect_fail,keepout_wire,check,$(OWN_FLOORPLAN) --odb $(OWN_BUILD)/keepout_wire/bad.odb,signal routing shapes)

own-bad-keepout-grid:
	$(call own_make_bad,keepout_grid,bad)
	$(call own_expect_fail,keepout_grid,check,$(OWN_FLOORPLAN) --odb $(OWN_BUILD)/keepout_grid/bad.odb,power grid or fill shapes)

own-bad-chain-end:
	$(call own_make_bad,chain_end,bad)
	$(call own_expect_fail,chain_end,check,$(OWN_FLOORPLAN) --odb $(OWN_BUILD)/chain_end/bad.odb,synchronizer first stage)

own-bad-chain-lockup:
	$(call own_make_bad,chain_lockup,bad)
	$(call own_expect_fail,chain_lockup,check,$(OWN_FLOORPLAN) --odb $(OWN_BUILD)/chain_lockup/bad.odb,lockup latches 0)

# B0's clock pin moves to the clk root, then to a ring_clk leaf. The moved
# pin is not in the SPEF, so parasitics are estimated from placement.
OWN_CLOCK_BAD = ODB_FILE=$(OWN_BUILD)/clock_macro/$(1).odb SPEF_FILE= CORNER=slow \
                LIB_FILES="$(call own_libs,SLOW)" $(OWN_TCL) $(OWN_ROOT)/scripts/clock_report.tcl

own-bad-clock-macro:
	$(call own_make_bad,clock_macro,root,--to root)
	$(call own_expect_fail,clock_macro,root,$(call OWN_CLOCK_BAD,root),g_bank\[0\]\.u_sram\.u_macro/clk -.* register mean)
	$(call own_make_bad,clock_macro,ring,--to ring)
	$(call own_expect_fail,clock_macro,ring,$(call OWN_CLOCK_BAD,ring),g_bank\[0\]\.u_sram\.u_macro/clk is clocked by ring_clk)

# BAD_SPEF without its clock tree nets, then a SPEF that does not exist
OWN_CLOCK_SPEF = ODB_FILE=$(BAD_ODB) SPEF_FILE=$(1) CORNER=slow \
                 LIB_FILES="$(call own_libs,SLOW)" $(OWN_TCL) $(OWN_ROOT)/scripts/clock_report.tcl

own-bad-clock-spef:
	@mkdir -p $(OWN_BUILD)/clock_spef
	@python3 $(OWN_CASES)/clock_spef/make_bad.py --spef $(BAD_SPEF) --out $(OWN_BUILD)/clock_spef/bad.spef
	$(call own_expect_fail,clock_spef,check,$(call OWN_CLOCK_SPEF,$(OWN_BUILD)/clock_spef/bad.spef),clock drivers unannotated)
	$(call own_expect_fail,clock_spef,missing,$(call OWN_CLOCK_SPEF,$(OWN_BUILD)/clock_spef/missing.spef),missing.spef does not exist)

# The sample reports name the cells of BAD_ODB. The good one must pass.
OWN_WINDOW := $(OWN_PYTHON) $(OWN_ROOT)/scripts/hottest_window.py -- --odb $(BAD_ODB) --config $(OWN_CONFIG)

own-bad-hottest-window:
	@mkdir -p $(OWN_BUILD)/hottest_window
	@$(OWN_PYTHON) $(OWN_CASES)/hottest_window/make_tsv.py -- --odb $(BAD_ODB) --out $(OWN_BUILD)/hottest_window \
	    > $(OWN_BUILD)/hottest_window/make_tsv.log 2>&1 || { cat $(OWN_BUILD)/hottest_window/make_tsv.log; exit 1; }
	@grep '^make_tsv' $(OWN_BUILD)/hottest_window/make_tsv.log
	@$(OWN_WINDOW) --power $(OWN_BUILD)/hottest_window/good.tsv > $(OWN_BUILD)/hottest_window/good.log 2>&1 \
	    || { cat $(OWN_BUILD)/hottest_window/good.log; exit 1; }
	@grep -E '^pass|checks passed' $(OWN_BUILD)/hottest_window/good.log
	$(call own_expect_fail,hottest_window,bad,$(OWN_WINDOW) --power $(OWN_BUILD)/hottest_window/bad.tsv,hottest window)
	$(call own_expect_fail,hottest_window,header,$(OWN_WINDOW) --power $(OWN_CASES)/hottest_window/unknown_header.tsv,unknown header)

# ----------------------------------------------------------------------------
# Power density picture
# ----------------------------------------------------------------------------

# runs/power_density.png is this picture of the final database, copied by
# hand after a sign-off run.
.PHONY: power-density
power-density:
	@mkdir -p $(OWN_BUILD)/power_density
	$(OWN_PYTHON) $(OWN_ROOT)/scripts/power_density.py -- --power $(SIGNOFF_OUT)/power/instances.tsv \
	    --odb $(ODB) --out $(OWN_BUILD)/power_density --run $(or $(RUN),final)
