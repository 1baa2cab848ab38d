# ============================================================================
# Makefile : build, test, flow and sign-off of hameln_rlt
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
DESIGN  := hameln_rlt
CONFIG  := signoff/$(DESIGN).toml

include flow/flow.mk
include flow/size.mk
include flow/read_path.mk
include tests/reset/reset.mk
include tests/scan/scan.mk
include scripts/own_checks.mk
include flow/handoff.mk
include flow/picture.mk
include scripts/drc_draws.mk
include eco/eco.mk
include eco/eco_flow.mk

.PHONY: all test model cases cases-check unit lint bench signoff-function own-targets \
        early floorplan-check signoff model-check

all: test

# ----------------------------------------------------------------------------
# Reference model and case files
# ----------------------------------------------------------------------------

model:
	$(PYTHON) -m unittest model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# The committed case files must equal what the generator writes.
cases-check:
	rm -rf build/cases-check
	$(PYTHON) model/gen_cases.py build/cases-check > /dev/null
	for file in build/cases-check/*.hex; do cmp $$file tests/cases/$${file##*/} || exit 1; done
	test $$(ls tests/cases/*.hex | wc -l) -eq $$(ls build/cases-check/*.hex | wc -l)

# ----------------------------------------------------------------------------
# RTL lint, unit tests and the top-level testbench
# ----------------------------------------------------------------------------

lint:
	bash scripts/lint.sh

unit:
	bash tests/unit/store/run.sh
	bash tests/unit/hist/run.sh
	bash tests/unit/fit/run.sh
	bash tests/unit/control/run.sh

bench:
	bash tb/run.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

# The whole sign-off from a clean checkout: the flow to GDS, the command,
# then the project's own target checks. Every part runs, and any failure
# fails the target. SIGNOFF_ARGS=--record writes the figures to runs/.
SIGNOFF_ARGS ?=

signoff: flow-eco
	status=0; \
	signoff run $(CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-targets || status=1; \
	exit $$status

own-targets:
	status=0; \
	bash tests/unit/store/run.sh || status=1; \
	$(MAKE) --no-print-directory reset-sim || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# The test command of the README, run by CI
# ----------------------------------------------------------------------------

# The function checks and the flow run side by side, each in order. Their
# build folders are disjoint.
TEST_FUNCTION := model cases-check lint unit reset-sim reset-sim-bad signoff-function \
                 eco-check-patches eco-check-patches-bad eco-base-bad eco-repeat-bad eco-model eco-bench \
                 eco-bench-saturation
TEST_FLOW     := flow-place check-floorplan check-floorplan-bad signoff-early
TEST_ECO12    := eco-check-patches eco-model eco-bench eco12-mirror-check eco12-mirror-check-bad

.PHONY: test-function test-flow test-eco12
test:
	$(MAKE) --no-print-directory -j3 test-function test-flow test-eco12

test-function:
	$(MAKE) --no-print-directory -j1 $(TEST_FUNCTION)

test-flow:
	$(MAKE) --no-print-directory -j1 $(TEST_FLOW)

# Release 1.2's patches, model tests, testbench and mirror check on its own
# copy in build/eco/1.2, apart from 1.1's in the function checks
test-eco12:
	$(MAKE) --no-print-directory -j1 $(TEST_ECO12) ECO_REL=1.2
