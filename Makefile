# ============================================================================
# Makefile : build, test, flow and sign-off of hameln_rlt
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
DESIGN  := hameln_rlt
CONFIG  := signoff/$(DESIGN).toml

include flow/flow.mk

.PHONY: all test model cases cases-check unit lint bench signoff-function \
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

signoff:
	signoff run $(CONFIG)

# ----------------------------------------------------------------------------
# The test command of the README, run by CI
# ----------------------------------------------------------------------------

test: model cases-check lint unit signoff-function flow-place check-floorplan \
      check-floorplan-bad signoff-early
