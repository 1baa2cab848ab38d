# ============================================================================
# scan.mk : scan shift simulation targets, included by the top Makefile
# ============================================================================

SCAN_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCAN_BUILD   := $(SCAN_ROOT)/build/scan_sim
NETLIST      ?= build/flow/results/asap7/hameln_rlt/eco/6_final.v

# Three threads; SCAN_CPUS pins them to a CPU list (taskset syntax).
SCAN_CPUS    ?=
SCAN_PIN     := $(if $(SCAN_CPUS),taskset -c $(SCAN_CPUS))

# A layout database is first written out as a netlist without its
# physical-only cells.
ifeq ($(suffix $(NETLIST)),.odb)
SCAN_NETLIST := $(SCAN_BUILD)/$(basename $(notdir $(NETLIST))).v
$(SCAN_NETLIST): $(NETLIST) $(SCAN_ROOT)/tests/scan/write_netlist.tcl
	mkdir -p $(@D)
	SCAN_ODB=$(abspath $<) SCAN_NETLIST=$@ \
	    $(SCAN_PIN) openroad -no_init -exit $(SCAN_ROOT)/tests/scan/write_netlist.tcl
SCAN_WRITE   := $(SCAN_NETLIST)
else
SCAN_NETLIST := $(abspath $(NETLIST))
SCAN_WRITE   :=
endif

.PHONY: scan-sim scan-sim-bad
scan-sim: $(SCAN_WRITE)
	$(SCAN_PIN) bash $(SCAN_ROOT)/tests/scan/run.sh $(SCAN_NETLIST) $(SCAN_BUILD)/good

# The bench itself must fail a chain of the broken netlist. A build error
# or a time-out (status 2) fails this target too.
scan-sim-bad: $(SCAN_WRITE)
	$(SCAN_PIN) python3 $(SCAN_ROOT)/tests/cases/scan_broken/break_chain.py \
	    $(SCAN_NETLIST) $(SCAN_BUILD)/broken/hameln_rlt_broken.v
	status=0; $(SCAN_PIN) bash $(SCAN_ROOT)/tests/scan/run.sh \
	    $(SCAN_BUILD)/broken/hameln_rlt_broken.v $(SCAN_BUILD)/broken || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qE '^chain [0-7] .*FAIL$$' $(SCAN_BUILD)/broken/sim.*.log; then \
	    echo "scan-sim-bad: the broken chain was not caught (status $$status)"; exit 1; \
	fi
	@echo "scan-sim-bad: failed as it must"
