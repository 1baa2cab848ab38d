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
include tests/mirror/mirror.mk
include scripts/own_checks.mk
include flow/handoff.mk
include flow/picture.mk
include scripts/drc_draws.mk

.PHONY: all test model cases cases-check unit lint bench bench-saturation bench-saturation-bad \
        signoff-function own-targets early floorplan-check signoff model-check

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

# The saturation run takes about a minute, so it stays out of the run list
# in design.json.
SATURATION_RUN  := BENCH_RUNS=+test=saturation BENCH_TIMEOUT=900
SATURATION_BAD  := build/bench_saturation_bad
SATURATION_CASE := tests/cases/saturation_bad/counter_wrap.patch
SATURATION_FAIL := saturation: counter 6 is 1 (status 0), expected 65535

bench-saturation:
	$(SATURATION_RUN) BENCH_OUT=build/bench_saturation bash tb/run.sh

# The case lets every core counter wrap, so the run must fail first on
# ERR_CORRECTED, which then reads 1 where it must hold 0xFFFF. The copy of
# rtl/ takes the case and has a build of its own.
bench-saturation-bad:
	rm -rf $(SATURATION_BAD)
	mkdir -p $(SATURATION_BAD)
	cp -r rtl $(SATURATION_BAD)/rtl
	patch -d $(SATURATION_BAD) -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- \
	    -i $(CURDIR)/$(SATURATION_CASE)
	sed 's#"rtl/#"$(SATURATION_BAD)/rtl/#' design.json > $(SATURATION_BAD)/design.json
	@if $(SATURATION_RUN) BENCH_DESIGN=$(SATURATION_BAD)/design.json BENCH_OUT=$(SATURATION_BAD) \
	    bash tb/run.sh > $(SATURATION_BAD)/bench.log 2>&1; then \
	    cat $(SATURATION_BAD)/bench.log; \
	    echo "bench-saturation-bad: the saturation run passed with wrapping counters"; exit 1; \
	fi
	@cat $(SATURATION_BAD)/bench.log
	@grep -m 1 'BENCH FAIL' $(SATURATION_BAD)/run.test=saturation.log | grep -q '$(SATURATION_FAIL)$$' \
	    || { echo "bench-saturation-bad: failed for another reason"; exit 1; }
	@echo "bench-saturation-bad: the saturation run failed on wrapping counters as it must"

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

# The function checks, the saturation runs and the flow run side by side,
# each in order. Their build folders are disjoint.
TEST_FUNCTION   := model cases-check lint unit reset-sim reset-sim-bad mirror-check mirror-check-bad \
                   liberty-load-check liberty-load-check-bad \
                   signoff-function
TEST_SATURATION := bench-saturation bench-saturation-bad
TEST_FLOW       := check-constraints-shift-gate flow-place check-floorplan check-floorplan-bad \
                   check-constraints-shift check-constraints-shift-bad signoff-early

.PHONY: test-function test-saturation test-flow
test:
	$(MAKE) --no-print-directory -j3 test-function test-saturation test-flow

test-function:
	$(MAKE) --no-print-directory -j1 $(TEST_FUNCTION)

test-saturation:
	$(MAKE) --no-print-directory -j1 $(TEST_SATURATION)

test-flow:
	$(MAKE) --no-print-directory -j1 $(TEST_FLOW)
