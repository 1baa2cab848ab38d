# ============================================================================
# reset.mk : four-state reset simulation, included by the top Makefile
# ============================================================================

RESET_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RESET_RUN    := $(RESET_ROOT)/tests/reset/run.sh
RESET_BUILD  := $(RESET_ROOT)/build/reset_sim
RESET_BAD    := $(RESET_BUILD)/reset_x
PYTHON       ?= python3

# One simulator thread; RESET_CPUS pins it to a CPU list (taskset syntax).
RESET_CPUS   ?=
RESET_PIN    := $(if $(RESET_CPUS),taskset -c $(RESET_CPUS))

.PHONY: reset-sim reset-sim-bad

reset-sim:
	$(RESET_PIN) bash $(RESET_RUN) --out $(RESET_BUILD)/good

# The copy without the reset must end in SIM FAIL on lookup_req_ready. A build
# error or an unparsed log (status 2) does not count as the expected failure.
reset-sim-bad:
	$(PYTHON) $(RESET_ROOT)/tests/cases/reset_x/make_bad.py $(RESET_BAD)
	status=0; \
	$(RESET_PIN) bash $(RESET_RUN) --out $(RESET_BAD) \
	    --replace rtl/rlt_offset_table.sv=$(RESET_BAD)/rlt_offset_table.sv \
	    > $(RESET_BAD)/summary.log 2>&1 || status=$$?; \
	cat $(RESET_BAD)/summary.log; \
	if [ $$status -ne 1 ]; then \
	    echo "reset-sim-bad: expected SIM FAIL with status 1, got status $$status"; exit 1; \
	fi; \
	if ! grep -q '^[a-z_]* *lookup_req_ready .* FAIL$$' $(RESET_BAD)/summary.log; then \
	    echo "reset-sim-bad: lookup_req_ready did not fail"; exit 1; \
	fi; \
	echo "reset-sim-bad: the unreset request counter was caught"
