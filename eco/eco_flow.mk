# ============================================================================
# eco_flow.mk : functional ECO of a release on the layout below it
# ============================================================================

ECO_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_BUILD   := $(ECO_ROOT)/$(ECO_DIR)
ECO_RTL     := $(ECO_BUILD)/synth_src
ECO_PATCH   := $(addprefix $(ECO_ROOT)/eco/,$(REL_RTL_PATCHES))
ECO_RESULTS_ROOT := $(ECO_ROOT)/build/flow/results/asap7/hameln_rlt
ECO_SETTINGS := $(ECO_ROOT)/eco/$(ECO_REL)/release.mk

# The base database that the release's settings name, read and never
# written. RELEASE_ROOT may name the build folder of another checkout.
RELEASE_ROOT    ?= $(ECO_ROOT)/build
RELEASE_RESULTS ?= $(RELEASE_ROOT)/flow/results/asap7/hameln_rlt
RELEASE_ODB     ?= $(RELEASE_RESULTS)/$(REL_BASE_VARIANT)/6_final.odb
RELEASE_NETLIST ?= $(RELEASE_RESULTS)/$(REL_BASE_NETLIST)

ECO_SYNTH_NETLIST := $(ECO_RESULTS_ROOT)/$(REL_SYNTH_VARIANT)/1_2_yosys.v

# A variant folder of this build that is a link holds another build's
# results, which no step here may write.
eco_own_results = test ! -L $(1) || { echo "eco: $(1) is a link to another build's results"; exit 1; }

# ----------------------------------------------------------------------------
# Base database
# ----------------------------------------------------------------------------

# The base is built when absent and must have the checksum of its release
# run. A base from another checkout is linked into build/, where the frozen
# check of the sign-off configuration reads it, and is never built here.
ECO_BASE_LINK := $(ECO_RESULTS_ROOT)/$(REL_BASE_VARIANT)

.PHONY: eco-base
eco-base:
	@if [ ! -s $(RELEASE_ODB) ] && [ "$(abspath $(RELEASE_RESULTS))" != "$(ECO_RESULTS_ROOT)" ]; then \
	    echo "eco-base: $(RELEASE_ODB) is missing, and RELEASE_ROOT names another build"; exit 1; \
	fi
	test -s $(RELEASE_ODB) || $(MAKE) --no-print-directory $(REL_BASE_MAKE)
	@sum=$$(sha256sum < $(RELEASE_ODB) | cut -d ' ' -f 1); \
	if [ "$$sum" != "$(REL_BASE_SHA256)" ]; then \
	    echo "eco-base: $(RELEASE_ODB) has sha256 $$sum, release $(REL_NAME) needs $(REL_BASE_SHA256)"; exit 1; \
	fi
	@if [ "$(abspath $(RELEASE_RESULTS))" != "$(ECO_RESULTS_ROOT)" ]; then \
	    mkdir -p $(ECO_RESULTS_ROOT); \
	    if [ ! -e $(ECO_BASE_LINK) ]; then ln -s $(abspath $(RELEASE_RESULTS))/$(REL_BASE_VARIANT) $(ECO_BASE_LINK); fi; \
	    cmp -s $(RELEASE_ODB) $(ECO_BASE_LINK)/6_final.odb \
	        || { echo "eco-base: $(ECO_BASE_LINK) holds another database than $(RELEASE_ODB)"; exit 1; }; \
	fi
	@echo "eco-base: $(RELEASE_ODB) has the sha256 of release $(REL_NAME)'s base"

# A base with another checksum must stop the build before anything is linked.
ECO_BASE_BAD := $(ECO_ROOT)/tests/cases/eco_base_bad/6_final.odb.txt

.PHONY: eco-base-bad
eco-base-bad:
	@mkdir -p $(ECO_BUILD)
	@if $(MAKE) --no-print-directory eco-base RELEASE_ODB=$(ECO_BASE_BAD) > $(ECO_BUILD)/base_bad.log 2>&1; then \
	    cat $(ECO_BUILD)/base_bad.log; echo "eco-base-bad: a base with another checksum was taken"; exit 1; \
	fi
	@cat $(ECO_BUILD)/base_bad.log
	@grep -q '^eco-base: .* has sha256 [0-9a-f]*, release $(REL_NAME) needs $(REL_BASE_SHA256)$$' $(ECO_BUILD)/base_bad.log \
	    || { echo "eco-base-bad: failed for another reason"; exit 1; }
	@echo "eco-base-bad: failed as it must"

# ----------------------------------------------------------------------------
# Synthesis of the release
# ----------------------------------------------------------------------------

# The base settings on a patched copy of rtl/, as the release's variant. Yosys
# runs on one thread, and NUM_CORES=2 holds the database step after it to
# two threads, which leaves the netlist as it is.
ECO_SYNTH_FILES := $(addprefix $(ECO_RTL)/,$(notdir $(shell python3 -c \
    "import json; print(' '.join(json.load(open('$(ECO_ROOT)/design.json'))['files']))")))
ECO_SYNTH_MAKE  := $(subst NUM_CORES=6,NUM_CORES=2,$(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(REL_SYNTH_VARIANT),$(FLOW_MAKE))) \
                   VERILOG_FILES='$(ECO_SYNTH_FILES)'

.PHONY: eco-synth
eco-synth: flow-platform $(ECO_RTL)/patched
	$(ECO_SYNTH_MAKE) synth

$(ECO_SYNTH_NETLIST): $(ECO_RTL)/patched | $(FLOW_PLATFORM).stamp
	$(ECO_SYNTH_MAKE) synth

$(ECO_RTL)/patched: $(wildcard $(ECO_ROOT)/rtl/*.sv) $(ECO_PATCH)
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_RTL)
	cp -p $(ECO_ROOT)/rtl/*.sv $(ECO_RTL)/
	for file in $(ECO_PATCH); do patch --no-backup-if-mismatch -d $(ECO_RTL) -p2 < $$file || exit 1; done
	touch $@

# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------

# Every register's next state in the release against its base, with
# register outputs as free inputs. Differences are the result here, so the
# target fails only on a run that could not finish, which writes no list.
ECO_COMPARE := TMPDIR=/tmp python3 $(ECO_ROOT)/eco/compare.py --platform $(FLOW_PLATFORM)
ECO_TOOLS   := $(ECO_ROOT)/eco/compare.py $(ECO_ROOT)/eco/netlist.py

.PHONY: eco-changed
eco-changed: $(ECO_BUILD)/changed.txt
	cat $<

$(ECO_BUILD)/changed.txt: $(RELEASE_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_TOOLS) | $(FLOW_PLATFORM).stamp
	mkdir -p $(ECO_BUILD)/changed
	rm -f $@
	status=0; $(ECO_COMPARE) --gold $(RELEASE_NETLIST) --gate $(ECO_SYNTH_NETLIST) \
	    --work $(ECO_BUILD)/changed --report $(ECO_BUILD)/changed/compare.txt --registers $@ \
	    || status=$$?; \
	test $$status -le 1 && test -s $@

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

ECO_PATCH_RUN = TMPDIR=/tmp openroad -python -exit $(ECO_ROOT)/eco/patch.py -- \
                --netlist $(ECO_SYNTH_NETLIST) --changed $(ECO_BUILD)/changed.txt \
                --platform $(FLOW_PLATFORM) --work $(ECO_BUILD)/patch \
                --prefix $(REL_PREFIX) --anchor $(REL_ANCHOR) --clock $(REL_CLOCK)

.PHONY: eco-patch eco-patch-bad
eco-patch: $(ECO_BUILD)/patched.odb

$(ECO_BUILD)/patched.odb: $(ECO_BUILD)/changed.txt $(RELEASE_ODB) $(ECO_ROOT)/eco/patch.py $(ECO_TOOLS) \
        $(ECO_SETTINGS)
	mkdir -p $(ECO_BUILD)/patch
	cp $(RELEASE_ODB) $(ECO_BUILD)/release.odb
	rm -f $@
	$(ECO_PATCH_RUN) --odb $(ECO_BUILD)/release.odb --out $@ --verilog $(ECO_BUILD)/patched.v \
	    --report $(ECO_BUILD)/patch_report.txt 2>&1 | tee $(ECO_BUILD)/patch.log; \
	test $${PIPESTATUS[0]} -eq 0

# A database that lacks a register of the cones, the release's REL_BAD_LEAF,
# must stop the patch.
ECO_PATCH_BAD := $(ECO_BUILD)/patch_bad
ECO_BAD_LEAF_RE := $(subst [,\[,$(subst ],\],$(REL_BAD_LEAF)))

eco-patch-bad: $(ECO_BUILD)/changed.txt
	mkdir -p $(ECO_PATCH_BAD)
	openroad -python -exit $(ECO_ROOT)/tests/cases/eco_missing_leaf/make_bad.py -- \
	    $(RELEASE_ODB) '$(REL_BAD_LEAF)' $(ECO_PATCH_BAD)/release.odb
	status=0; $(ECO_PATCH_RUN) --odb $(ECO_PATCH_BAD)/release.odb --out $(ECO_PATCH_BAD)/patched.odb \
	    --verilog $(ECO_PATCH_BAD)/patched.v --report $(ECO_PATCH_BAD)/patch_report.txt \
	    > $(ECO_PATCH_BAD)/patch.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'ERROR: leaf $(ECO_BAD_LEAF_RE)' $(ECO_PATCH_BAD)/patch.log; then \
	    echo "eco-patch-bad: the missing register was not caught (status $$status)"; exit 1; \
	fi
	@echo "eco-patch-bad: failed as it must"

# ----------------------------------------------------------------------------
# Equivalence of the patch
# ----------------------------------------------------------------------------

# The patched netlist against the release's synthesis in func, with scan_en
# at 0.
# Scan pins and the lockup latch exist in the layout alone, and every SE pin
# must be proved 0 there.
ECO_CHECK_ARGS := --hold scan_en=0 --extra '/(SE|SI)$$|^scan_lockup' --zero '/SE$$'

.PHONY: eco-check eco-check-bad
eco-check: $(ECO_BUILD)/patched.odb
	mkdir -p $(ECO_BUILD)/check
	$(ECO_COMPARE) $(ECO_CHECK_ARGS) --gold $(ECO_SYNTH_NETLIST) --gate $(ECO_BUILD)/patched.v \
	    --work $(ECO_BUILD)/check --report $(ECO_BUILD)/check.txt

# The same check on a patched database whose gate at the D pin of u_ring.irq
# has another function must find that register's next state changed.
ECO_CHECK_BAD := $(ECO_BUILD)/check_bad

eco-check-bad: $(ECO_BUILD)/patched.odb
	mkdir -p $(ECO_CHECK_BAD)
	rm -f $(ECO_CHECK_BAD)/check.txt
	openroad -python -exit $(ECO_ROOT)/tests/cases/eco_bad_gate/make_bad.py -- \
	    $(ECO_BUILD)/patched.odb u_ring.irq $(ECO_CHECK_BAD)/bad.v
	status=0; $(ECO_COMPARE) $(ECO_CHECK_ARGS) --gold $(ECO_SYNTH_NETLIST) --gate $(ECO_CHECK_BAD)/bad.v \
	    --work $(ECO_CHECK_BAD) --report $(ECO_CHECK_BAD)/check.txt || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^differs *u_ring.irq/D$$' $(ECO_CHECK_BAD)/check.txt; then \
	    echo "eco-check-bad: the changed gate was not caught (status $$status)"; exit 1; \
	fi
	@echo "eco-check-bad: failed as it must"

# ----------------------------------------------------------------------------
# Placement, clock and scan of the patch
# ----------------------------------------------------------------------------

# New cells take free sites by the release's anchor unit with every base
# cell locked, the new flops join the nearest leaves of their clock and of
# the scan enable, and the chains are balanced again. The lists for the
# timing estimate go to place/.
ECO_PLACED := $(ECO_BUILD)/placed.odb
ECO_SCAN_ARGS := --join $(REL_SCAN_JOIN) $(if $(REL_SCAN_CHAIN),--chain $(REL_SCAN_CHAIN)) \
                 $(if $(REL_SCAN_LOCKUP),--lockup $(REL_SCAN_LOCKUP))

.PHONY: eco-place eco-place-check eco-place-check-bad
eco-place: $(ECO_PLACED)

$(ECO_PLACED): $(ECO_BUILD)/patched.odb $(ECO_ROOT)/eco/place.py $(ECO_SETTINGS)
	mkdir -p $(ECO_BUILD)/place
	rm -f $@
	TMPDIR=/tmp openroad -python -exit -threads 2 $(ECO_ROOT)/eco/place.py -- --odb $< \
	    --release $(ECO_BUILD)/release.odb --out $@ --report $(ECO_BUILD)/place_report.txt \
	    --work $(ECO_BUILD)/place --prefix $(REL_PREFIX) --anchor $(REL_ANCHOR) --clock $(REL_CLOCK) \
	    $(ECO_SCAN_ARGS) 2>&1 | tee $(ECO_BUILD)/place.log; \
	test $${PIPESTATUS[0]} -eq 0

# Every cell of the patched database in its place and master, the floorplan
# check on the final database, and the scan shift simulation of its netlist.
ECO_CHECK_PLACE := openroad -python -exit $(ECO_ROOT)/eco/check_place.py -- --before $(ECO_BUILD)/patched.odb \
                   --prefix $(REL_PREFIX)
ECO_FLOORPLAN   := openroad -python -exit $(ECO_ROOT)/scripts/check_floorplan.py -- \
                   --results $(dir $(ECO_SYNTH_NETLIST)) --config $(ECO_ROOT)/flow/config.mk \
                   --platform $(FLOW_PLATFORM) --final

eco-place-check: $(ECO_PLACED)
	status=0; \
	$(ECO_CHECK_PLACE) --after $< || status=1; \
	$(ECO_FLOORPLAN) --odb $< || status=1; \
	$(MAKE) --no-print-directory scan-sim NETLIST=$< || status=1; \
	exit $$status

# A ring flop moved, an inverter resized and a decap removed away from the
# new cells: each must fail the placement check.
ECO_PLACE_BAD := $(ECO_BUILD)/place_bad

eco-place-check-bad: $(ECO_PLACED)
	mkdir -p $(ECO_PLACE_BAD)
	openroad -python -exit $(ECO_ROOT)/tests/cases/eco_place_bad/make_bad.py -- $< $(ECO_PLACE_BAD)/placed.odb
	status=0; $(ECO_CHECK_PLACE) --after $(ECO_PLACE_BAD)/placed.odb > $(ECO_PLACE_BAD)/check.log 2>&1 \
	    || status=$$?; \
	grep -E '^FAIL|checks failed' $(ECO_PLACE_BAD)/check.log; \
	if [ $$status -ne 1 ] || [ $$(grep -cE '^FAIL .*(moved|resized|where no new cell)' $(ECO_PLACE_BAD)/check.log) -ne 3 ]; then \
	    echo "eco-place-check-bad: the three planted faults were not all caught (status $$status)"; exit 1; \
	fi
	@echo "eco-place-check-bad: failed as it must"

# ----------------------------------------------------------------------------
# Timing estimate of the placed patch
# ----------------------------------------------------------------------------

# The base's SPEF from its sign-off run without the changed nets, which are
# estimated from placement. One session a corner and mode, two at a time on
# one thread each.
ECO_TIMING      := $(ECO_BUILD)/timing
ECO_SIGNOFF_RC  ?= $(RELEASE_ROOT)/$(REL_BASE_SIGNOFF)/parasitics

$(ECO_TIMING)/%.spef: $(ECO_SIGNOFF_RC)/%.spef $(ECO_PLACED) $(ECO_ROOT)/eco/spef_filter.py
	mkdir -p $(@D)
	python3 $(ECO_ROOT)/eco/spef_filter.py --spef $< --nets $(ECO_BUILD)/place/changed_nets.txt \
	    --out $@ --samples $(ECO_TIMING)/$*_samples.txt

# $(1) corner, $(2) its Liberty list, $(3) mode, $(4) folder of the samples
# and reports
eco_timing = ECO_ODB=$(ECO_PLACED) ECO_SPEF=$(ECO_TIMING)/$(1).spef ECO_SAMPLES=$(4)/$(1)_samples.txt \
    ECO_CORNER=$(1) ECO_MODE=$(3) ECO_NEW_CELLS=$(ECO_BUILD)/place/new_cells.txt \
    ECO_CHANGED_NETS=$(ECO_BUILD)/place/changed_nets.txt ECO_REPORT=$(4)/$(1)_$(3).txt \
    LIB_FILES="$(call own_libs,$(2))" PLATFORM_DIR=$(FLOW_PLATFORM) \
    openroad -exit -no_init -threads 1 $(ECO_ROOT)/eco/timing.tcl > $(4)/$(1)_$(3).log 2>&1

.PHONY: eco-timing eco-timing-bad
eco-timing: $(ECO_TIMING)/SS.spef $(ECO_TIMING)/FF.spef $(ECO_ROOT)/eco/timing.tcl
	rm -f $(ECO_TIMING)/*_func.txt $(ECO_TIMING)/*_shift.txt
	status=0; \
	for mode in func shift; do \
	    ($(call eco_timing,SS,SLOW,$$mode,$(ECO_TIMING))) & slow=$$!; \
	    ($(call eco_timing,FF,FAST,$$mode,$(ECO_TIMING))) & fast=$$!; \
	    wait $$slow || status=1; \
	    wait $$fast || status=1; \
	done; \
	for run in SS_func SS_shift FF_func FF_shift; do \
	    tail -n 1 $(ECO_TIMING)/$$run.log; \
	    sed '/^Startpoint/,$$d' $(ECO_TIMING)/$$run.txt 2> /dev/null || status=1; \
	done > $(ECO_BUILD)/timing.txt; \
	cat $(ECO_BUILD)/timing.txt; \
	exit $$status

# Sample nets that claim another capacitance than the SPEF gives them must
# stop the estimate, as a SPEF that the estimate overwrote would.
ECO_TIMING_BAD := $(ECO_BUILD)/timing_bad

eco-timing-bad: $(ECO_TIMING)/SS.spef
	mkdir -p $(ECO_TIMING_BAD)
	sed -f $(ECO_ROOT)/tests/cases/eco_timing_bad/samples.sed $(ECO_TIMING)/SS_samples.txt \
	    > $(ECO_TIMING_BAD)/SS_samples.txt
	status=0; ($(call eco_timing,SS,SLOW,func,$(ECO_TIMING_BAD))) || status=$$?; \
	tail -n 1 $(ECO_TIMING_BAD)/SS_func.log; \
	if [ $$status -eq 0 ] || ! grep -q '^timing.tcl: ERROR: sample nets differ' $(ECO_TIMING_BAD)/SS_func.log; then \
	    echo "eco-timing-bad: the wrong samples were not caught (status $$status)"; exit 1; \
	fi
	@echo "eco-timing-bad: failed as it must"

# ----------------------------------------------------------------------------
# Repair of the placed patch
# ----------------------------------------------------------------------------

# Buffers on the long scan connections of the balance moves, in filler space
# beside them, with every other cell locked. The lists for the timing
# estimate of the repaired database go to repair/.
ECO_REPAIRED := $(ECO_BUILD)/repaired.odb
ECO_REPAIR   := $(ECO_BUILD)/repair

.PHONY: eco-repair
eco-repair: $(ECO_REPAIRED)

$(ECO_REPAIRED): $(ECO_PLACED) $(ECO_ROOT)/eco/repair.tcl $(ECO_SETTINGS)
	mkdir -p $(ECO_REPAIR)
	rm -f $@
	ECO_ODB=$< ECO_OUT=$@ ECO_CHANGED_NETS=$(ECO_BUILD)/place/changed_nets.txt \
	    ECO_NEW_CELLS=$(ECO_BUILD)/place/new_cells.txt ECO_WORK=$(ECO_REPAIR) \
	    ECO_PREFIX=$(REL_PREFIX) ECO_SCAN_JOIN=$(REL_SCAN_JOIN) \
	    LIB_FILES="$(call own_libs,SLOW)" TMPDIR=/tmp \
	    openroad -exit -no_init -threads 2 $(ECO_ROOT)/eco/repair.tcl 2>&1 | tee $(ECO_REPAIR)/repair.log; \
	test $${PIPESTATUS[0]} -eq 0 && test -s $@

# The estimate of eco-timing on the repaired database, whose lists of new
# cells and changed nets include the buffers.
ECO_REPAIR_TIMING := $(ECO_REPAIR)/timing

$(ECO_REPAIR_TIMING)/%.spef: $(ECO_SIGNOFF_RC)/%.spef $(ECO_REPAIRED) $(ECO_ROOT)/eco/spef_filter.py
	mkdir -p $(@D)
	python3 $(ECO_ROOT)/eco/spef_filter.py --spef $< --nets $(ECO_REPAIR)/changed_nets.txt \
	    --out $@ --samples $(@D)/$*_samples.txt

# $(1) corner, $(2) its Liberty list; the shell's $mode names the mode
eco_repair_timing = ECO_ODB=$(ECO_REPAIRED) ECO_SPEF=$(ECO_REPAIR_TIMING)/$(1).spef \
    ECO_SAMPLES=$(ECO_REPAIR_TIMING)/$(1)_samples.txt ECO_CORNER=$(1) ECO_MODE=$$mode \
    ECO_NEW_CELLS=$(ECO_REPAIR)/new_cells.txt ECO_CHANGED_NETS=$(ECO_REPAIR)/changed_nets.txt \
    ECO_REPORT=$(ECO_REPAIR_TIMING)/$(1)_$$mode.txt LIB_FILES="$(call own_libs,$(2))" \
    PLATFORM_DIR=$(FLOW_PLATFORM) openroad -exit -no_init -threads 1 $(ECO_ROOT)/eco/timing.tcl \
    > $(ECO_REPAIR_TIMING)/$(1)_$$mode.log 2>&1

.PHONY: eco-repair-timing
eco-repair-timing: $(ECO_REPAIR_TIMING)/SS.spef $(ECO_REPAIR_TIMING)/FF.spef $(ECO_ROOT)/eco/timing.tcl
	rm -f $(ECO_REPAIR_TIMING)/*_func.txt $(ECO_REPAIR_TIMING)/*_shift.txt
	status=0; \
	for mode in func shift; do \
	    ($(call eco_repair_timing,SS,SLOW)) & slow=$$!; \
	    ($(call eco_repair_timing,FF,FAST)) & fast=$$!; \
	    wait $$slow || status=1; \
	    wait $$fast || status=1; \
	done; \
	for report in $(ECO_REPAIR_TIMING)/{SS,FF}_{func,shift}.txt; do \
	    sed '/^Startpoint/,$$d' $$report || status=1; \
	done > $(ECO_REPAIR)/timing.txt; \
	cat $(ECO_REPAIR)/timing.txt; \
	exit $$status

# ----------------------------------------------------------------------------
# Routing trial of the repaired patch
# ----------------------------------------------------------------------------

# The nets whose pins differ from the base are routed in the ECO stage's
# held session (eco_route.tcl), every other net held as special wiring, and
# their wiring is read back into the repaired database. ECO_RELEASE may
# name held nets to route with them, and ECO_ROUTE names the folder of a
# trial. The session runs in the release's variant of the flow under a
# guard of ECO_ROUTE_GB and ECO_ROUTE_MINUTES. For 1.1 it held 22 to 24 GB
# from the tenth iteration on, at four threads as at eight.
ECO_ROUTE         ?= $(ECO_BUILD)/route
ECO_ROUTED        := $(ECO_ROUTE)/routed.odb
ECO_RELEASE       ?=
ECO_ROUTE_MINUTES ?= 90
ECO_ROUTE_ITER    ?= 16
ECO_ROUTE_THREADS ?= 4
ECO_ROUTE_GB      ?= 30
ECO_REL_MAKE      := $(subst NUM_CORES=6,NUM_CORES=$(ECO_ROUTE_THREADS),$(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(REL_VARIANT),$(FLOW_MAKE)))
ECO_WATCH         := $(ECO_ROOT)/eco/watch.sh

ECO_ROUTE_PREPARE  = $(ECO_WATCH) 24 12 20 $(ECO_ROUTE)/watch.txt env ECO_ODB=$(ECO_REPAIRED) \
                     ECO_CHANGED_NETS=$(ECO_REPAIR)/changed_nets.txt ECO_RELEASE=$(ECO_RELEASE) \
                     ECO_WORK=$(ECO_ROUTE) TMPDIR=/tmp openroad -exit -no_init -threads 2 \
                     $(ECO_ROOT)/eco/route_prepare.tcl > $(ECO_ROUTE)/prepare.log 2>&1
ECO_ROUTE_SESSION  = $(ECO_WATCH) $(ECO_ROUTE_GB) $(ECO_ROUTE_GB) $(ECO_ROUTE_MINUTES) $(ECO_ROUTE)/watch.txt env \
                     ECO_ROUTE_NETS=$(ECO_ROUTE)/route_nets.txt ECO_ROUTE_OUT=$(ECO_ROUTE)/eco_route_out.def \
                     ECO_ROUTE_DRC=$(ECO_ROUTE)/route_drc.rpt ECO_ROUTE_END_ITER=$(ECO_ROUTE_ITER) TMPDIR=/tmp
ECO_ROUTE_ASSEMBLE = $(ECO_WATCH) 24 12 30 $(ECO_ROUTE)/watch.txt env ECO_ODB=$(ECO_REPAIRED) \
                     ECO_OUT=$(ECO_ROUTED) ECO_WORK=$(ECO_ROUTE) FLOW_SCRIPTS=$(ECO_ROOT)/flow/scripts \
                     TMPDIR=/tmp openroad -exit -no_init -threads 2 $(ECO_ROOT)/eco/route_assemble.tcl \
                     > $(ECO_ROUTE)/assemble.log 2>&1; \
                     grep -h 'FLW-09[4-5]\|FLW-0986\|DRT-0199\|^watch' $(ECO_ROUTE)/*.log $(ECO_ROUTE)/watch.txt

.PHONY: eco-route
eco-route: $(ECO_REPAIRED)
	mkdir -p $(ECO_ROUTE)
	rm -f $(ECO_ROUTED) $(ECO_ROUTE)/eco_route_out.def $(ECO_ROUTE)/watch.txt
	$(ECO_ROUTE_PREPARE)
	$(ECO_ROUTE_SESSION) ECO_ROUTE_DEF=$(ECO_ROUTE)/eco_route_in.def \
	    $(ECO_REL_MAKE) run RUN_SCRIPT=$(ECO_ROOT)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=$(REL_VARIANT)_route \
	    > $(ECO_ROUTE)/route.log 2>&1
	$(ECO_ROUTE_ASSEMBLE)

# The same nets routed by the stock router among every other net as regular
# wiring, which it leaves alone in its first three iterations and checks
# every rule against. The whole block is loaded, so the session needs about
# 40 GB and waits for ECO_ROUTE_START_GB to be free.
ECO_ROUTE_START_GB ?= 40

.PHONY: eco-route-incremental
eco-route-incremental: $(ECO_REPAIRED)
	mkdir -p $(ECO_ROUTE)
	rm -f $(ECO_ROUTED) $(ECO_ROUTE)/watch.txt
	$(ECO_ROUTE_PREPARE)
	$(ECO_WATCH) $(ECO_ROUTE_GB) $(ECO_ROUTE_START_GB) $(ECO_ROUTE_MINUTES) $(ECO_ROUTE)/watch.txt env \
	    ECO_ODB=$(ECO_REPAIRED) ECO_WORK=$(ECO_ROUTE) ECO_ROUTE_ODB=$(ECO_ROUTED) \
	    ECO_ROUTE_END_ITER=$(ECO_ROUTE_ITER) TMPDIR=/tmp \
	    $(ECO_REL_MAKE) run RUN_SCRIPT=$(ECO_ROOT)/eco/route_incremental.tcl \
	    RUN_LOG_NAME_STEM=$(REL_VARIANT)_route_incremental > $(ECO_ROUTE)/route.log 2>&1
	grep -h 'FLW-096[12]\|FLW-0944\|^watch' $(ECO_ROUTE)/*.log $(ECO_ROUTE)/watch.txt

# Held nets with M1 or M2 wiring over a new cell, which covers its pins or
# every access point above them. ECO_RELEASE=$(ECO_RELEASE_OVER) routes them
# again with the changed nets.
ECO_RELEASE_OVER := $(ECO_BUILD)/release_over.txt

.PHONY: eco-release-over
eco-release-over: $(ECO_RELEASE_OVER)

$(ECO_RELEASE_OVER): $(ECO_REPAIRED) $(ECO_ROOT)/eco/release_over.py
	openroad -python -exit $(ECO_ROOT)/eco/release_over.py -- --odb $(ECO_REPAIRED) \
	    --new-cells $(ECO_REPAIR)/new_cells.txt --changed $(ECO_REPAIR)/changed_nets.txt --out $@

# The routing trial of release 1.2: eco-route-incremental with the nets of
# eco-release-over released, as 1.1's third attempt released them. Where the
# router stops on DRT-1231, the nets of the pins that it names are added to
# the release list and the session runs again from the repaired database,
# at most ECO_TRIAL_ROUNDS times. Each round's log is kept. r22's session of
# eco-route-incremental took 38 to 41 GB on eight threads.
ECO_ROUTE_TRIAL    := $(ECO_BUILD)/route_trial
ECO_TRIAL_ROUNDS   ?= 6
ECO_TRIAL_SETTINGS := ECO_ROUTE=$(ECO_ROUTE_TRIAL) ECO_RELEASE=$(ECO_ROUTE_TRIAL)/release.txt \
                      ECO_ROUTE_THREADS=8 ECO_ROUTE_GB=45 ECO_ROUTE_START_GB=40 ECO_ROUTE_MINUTES=120

.PHONY: eco-route-trial
eco-route-trial: $(ECO_RELEASE_OVER)
	mkdir -p $(ECO_ROUTE_TRIAL)
	rm -f $(ECO_ROUTE_TRIAL)/route_*.log $(ECO_ROUTE_TRIAL)/access_nets.txt
	grep -v '^#' $(ECO_RELEASE_OVER) > $(ECO_ROUTE_TRIAL)/release.txt
	round=1; \
	while true; do \
	    status=0; \
	    $(MAKE) --no-print-directory eco-route-incremental $(ECO_TRIAL_SETTINGS) || status=$$?; \
	    cp $(ECO_ROUTE_TRIAL)/route.log $(ECO_ROUTE_TRIAL)/route_$$round.log; \
	    if [ $$status -eq 0 ]; then break; fi; \
	    if ! grep -q 'FLW-0963' $(ECO_ROUTE_TRIAL)/route.log || [ ! -s $(ECO_ROUTE_TRIAL)/access_nets.txt ]; then \
	        echo "eco-route-trial: round $$round failed, and not on DRT-1231 alone"; exit 1; \
	    fi; \
	    if [ $$round -ge $(ECO_TRIAL_ROUNDS) ]; then \
	        echo "eco-route-trial: DRT-1231 in each of $$round rounds"; exit 1; \
	    fi; \
	    echo "eco-route-trial: round $$round stopped on DRT-1231, released again:"; \
	    cat $(ECO_ROUTE_TRIAL)/access_nets.txt; \
	    cat $(ECO_ROUTE_TRIAL)/access_nets.txt >> $(ECO_ROUTE_TRIAL)/release.txt; \
	    round=$$((round + 1)); \
	done; \
	echo "eco-route-trial: routed in round $$round, $$(wc -l < $(ECO_ROUTE_TRIAL)/release.txt) held nets released"

# Held nets that the router's markers of a session name beside a routed net,
# added to that session's release list for a session of its own from the
# repaired database (ECO_ROUTE_NEXT). The count of markers in the log and in
# the report must agree.
ECO_MARKERS_FROM ?= $(ECO_BUILD)/route_release
ECO_RELEASE_MARKERS := $(ECO_BUILD)/release_markers.txt
ECO_ROUTE_NEXT ?= $(ECO_BUILD)/route_markers

.PHONY: eco-release-markers eco-route-markers
eco-release-markers: $(ECO_RELEASE_MARKERS)

$(ECO_RELEASE_MARKERS): $(ECO_MARKERS_FROM)/routed.odb $(ECO_RELEASE_OVER) $(ECO_ROOT)/eco/release_markers.py
	count=$$(sed -n 's/.*FLW-0986.* \([0-9]*\) router violations.*/\1/p' $(ECO_MARKERS_FROM)/route.log); \
	test -n "$$count"; \
	python3 $(ECO_ROOT)/eco/release_markers.py --drc $(ECO_MARKERS_FROM)/route_drc.rpt \
	    --routed $(ECO_MARKERS_FROM)/route_nets.txt --release $(ECO_RELEASE_OVER) \
	    --expect $$count --out $@

# A report whose second marker has a misspelt box line must stop the step.
ECO_MARKERS_BAD := $(ECO_ROOT)/tests/cases/eco_markers_bad

.PHONY: eco-release-markers-bad
eco-release-markers-bad:
	mkdir -p $(ECO_BUILD)
	@if python3 $(ECO_ROOT)/eco/release_markers.py --drc $(ECO_MARKERS_BAD)/route_drc.rpt \
	    --routed $(ECO_MARKERS_BAD)/route_nets.txt --release $(ECO_MARKERS_BAD)/release.txt \
	    --expect 2 --out $(ECO_BUILD)/release_markers_bad.txt; then \
	    echo "eco-release-markers-bad: the unread line was not caught"; exit 1; \
	fi
	@echo "eco-release-markers-bad: failed as it must"

eco-route-markers: $(ECO_RELEASE_MARKERS)
	$(MAKE) --no-print-directory eco-route ECO_ROUTE=$(ECO_ROUTE_NEXT) ECO_RELEASE=$(ECO_RELEASE_MARKERS)

# The whole-block route of 1.0's ECO stage, for when the changed nets cannot
# be routed alone (release 1.1). The block is routed globally with the base
# flow's settings (eco/reroute_prepare.tcl), and flow/scripts/eco_reroute.tcl
# clears every signal wire and routes the whole block on twelve threads, as
# in 1.0. That took 40.7 GB at its peak in r21. The route repeats only at
# one thread count, so the count is fixed here and not read from the
# environment.
ECO_REROUTE         := $(ECO_BUILD)/reroute
ECO_REROUTE_THREADS := 12
ECO_REROUTE_GB      ?= 45
ECO_REROUTE_MINUTES ?= 120
ECO_REL_REROUTE_MAKE := $(subst NUM_CORES=$(ECO_ROUTE_THREADS),NUM_CORES=$(ECO_REROUTE_THREADS),$(ECO_REL_MAKE))

.PHONY: eco-reroute
eco-reroute: $(ECO_REPAIRED)
	@$(call eco_own_results,$(ECO_REL_RESULTS))
	mkdir -p $(ECO_REROUTE) $(ECO_REL_RESULTS)
	rm -f $(ECO_REROUTE)/routed.odb $(ECO_REROUTE)/watch.txt $(ECO_REL_RESULTS)/5_4_eco_repaired.odb $(ECO_REL_RESULTS)/5_route.odb
	cp $(ECO_REPAIRED) $(ECO_REL_RESULTS)/5_4_eco11_in.odb
	cp $(RELEASE_RESULTS)/$(REL_BASE_VARIANT)/6_final.sdc $(ECO_REL_RESULTS)/5_route_in.sdc
	$(ECO_WATCH) 24 12 30 $(ECO_REROUTE)/watch.txt env ECO_CHANGED_NETS=$(ECO_REPAIR)/changed_nets.txt \
	    $(ECO_REL_MAKE) run RUN_SCRIPT=$(ECO_ROOT)/eco/reroute_prepare.tcl RUN_LOG_NAME_STEM=$(REL_VARIANT)_reroute_prepare \
	    > $(ECO_REROUTE)/prepare.log 2>&1
	$(ECO_WATCH) $(ECO_REROUTE_GB) 40 $(ECO_REROUTE_MINUTES) $(ECO_REROUTE)/watch.txt \
	    $(ECO_REL_REROUTE_MAKE) run RUN_SCRIPT=$(ECO_ROOT)/flow/scripts/eco_reroute.tcl RUN_LOG_NAME_STEM=$(REL_VARIANT)_reroute \
	    > $(ECO_REROUTE)/route.log 2>&1
	cp $(ECO_REL_RESULTS)/5_route.odb $(ECO_REROUTE)/routed.odb
	{ echo "# Changed nets of the patch, routed again globally"; \
	  sed -n 's/^changed //p' $(ECO_REPAIR)/changed_nets.txt; } > $(ECO_REROUTE)/route_nets.txt
	grep -h 'FLW-093[3-5]\|GRT-0014\|FLW-0969\|FLW-0986\|FLW-0967\|^watch' $(ECO_REROUTE)/*.log $(ECO_REROUTE)/watch.txt

# The ECO region with its new cells and the wiring of the nets in the routing
# folder's route_nets.txt (ECO_PICTURE_LABEL names them in the legend and
# ECO_PICTURE_BASE the base release's cells),
# from the routed trial. runs/eco_region.png is a copy made after the run.
.PHONY: eco-picture
ECO_PICTURE_LABEL ?= routed again
ECO_PICTURE_BASE  ?= 1.0 cell
eco-picture:
	openroad -python -exit $(ECO_ROOT)/eco/region_picture.py -- --odb $(ECO_ROUTED) \
	    --new-cells $(ECO_REPAIR)/new_cells.txt --nets $(ECO_ROUTE)/route_nets.txt --out $(ECO_ROUTE)/region.png \
	    --nets-label "$(ECO_PICTURE_LABEL)" --base-label "$(ECO_PICTURE_BASE)" --prefix $(REL_PREFIX) --title "Release $(REL_NAME) ECO region"

# ----------------------------------------------------------------------------
# Final database of the release
# ----------------------------------------------------------------------------

# The routed patch goes through the flow's finish and GDS merge as the
# release's variant, with the constraints of the base's final database.
ECO_REL_RESULTS := $(ECO_RESULTS_ROOT)/$(REL_VARIANT)

.PHONY: eco-final
eco-final:
	test -s $(ECO_ROUTED)
	@$(call eco_own_results,$(ECO_REL_RESULTS))
	mkdir -p $(ECO_REL_RESULTS)
	rm -f $(ECO_REL_RESULTS)/6_*
	cp $(ECO_ROUTED) $(ECO_REL_RESULTS)/5_route.odb
	cp $(RELEASE_RESULTS)/$(REL_BASE_VARIANT)/6_final.sdc $(ECO_REL_RESULTS)/5_route.sdc
	$(ECO_REL_MAKE) do-finish
	$(ECO_REL_MAKE) do-gds

# ----------------------------------------------------------------------------
# Sign-off of the release
# ----------------------------------------------------------------------------

# The base database is built first when absent. The release's settings name
# the route. For 1.1 it is the whole-block route of 1.0's ECO stage,
# because no attempt at routing 1.1's changed nets alone among held wiring
# came out clean at sign-off. For 1.2 it is the routing trial.
ECO_SIGNOFF := $(REL_SIGNOFF)

ifeq ($(REL_ROUTE),reroute)
ECO_ROUTE_STEP   := eco-reroute
ECO_ROUTE_FOLDER := $(ECO_REROUTE)
else ifeq ($(REL_ROUTE),trial)
ECO_ROUTE_STEP   := eco-route-trial
ECO_ROUTE_FOLDER := $(ECO_ROUTE_TRIAL)
else
$(error REL_ROUTE=$(REL_ROUTE) is neither reroute nor trial)
endif

.PHONY: signoff-eco eco-build eco-own-targets eco-frozen
eco-build:
	$(MAKE) --no-print-directory eco-base
	$(MAKE) --no-print-directory eco-src eco-synth
	$(MAKE) --no-print-directory eco-patch eco-check eco-place eco-repair
	$(MAKE) --no-print-directory $(ECO_ROUTE_STEP)
	$(MAKE) --no-print-directory eco-final ECO_ROUTE=$(ECO_ROUTE_FOLDER)

signoff-eco: eco-build
	cd $(ECO_ROOT) && status=0; \
	signoff run $(REL_TOML) -j 8 --out $(ECO_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-own-targets || status=1; \
	exit $$status

# The own target checks of make signoff on the release's database, with the
# reset simulation on the patched RTL.
eco-own-targets: eco-src
	cd $(ECO_ROOT) && status=0; \
	bash tests/unit/store/run.sh || status=1; \
	replace=$$(for file in $(ECO_SRC)/rtl/*.sv; do \
	    cmp -s $$file rtl/$${file##*/} || echo "--replace rtl/$${file##*/}=$$file"; done); \
	bash tests/reset/run.sh --out $(ECO_DIR)/reset_sim $$replace || status=1; \
	$(MAKE) --no-print-directory scan-sim NETLIST=$(ECO_REL_RESULTS)/6_final.v \
	    SCAN_BUILD=$(ECO_BUILD)/scan_sim || status=1; \
	$(MAKE) --no-print-directory own-checks ODB=$(ECO_REL_RESULTS)/6_final.odb \
	    OWN_RESULTS=$(RELEASE_RESULTS)/base SIGNOFF_OUT=$(ECO_ROOT)/$(ECO_SIGNOFF) || status=1; \
	exit $$status

# The [frozen] table of the release's configuration, written from the patch
# report against the base's final database.
eco-frozen: $(ECO_BUILD)/patched.odb
	python3 $(ECO_ROOT)/eco/frozen_except.py --report $(ECO_BUILD)/patch_report.txt \
	    --config $(ECO_ROOT)/$(REL_TOML) --tree $(REL_FROZEN_TREE) --reason "$(REL_FROZEN_REASON)" \
	    --start build/flow/results/asap7/hameln_rlt/$(REL_BASE_VARIANT)/6_final.odb

# ----------------------------------------------------------------------------
# Two builds compared
# ----------------------------------------------------------------------------

# Every step's database, the final DEF and the GDS with its header dates
# masked, of this checkout against the one that REPEAT_OTHER names. The
# table goes to the release's build folder for the run record.
REPEAT_OTHER    ?=
REPEAT_VARIANT  := build/flow/results/asap7/hameln_rlt/$(REL_VARIANT)
REPEAT_FILES    := patched=$(ECO_DIR)/patched.odb \
                   placed=$(ECO_DIR)/placed.odb repaired=$(ECO_DIR)/repaired.odb \
                   routed=$(ECO_DIR)/$(notdir $(ECO_ROUTE_FOLDER))/routed.odb final=$(REPEAT_VARIANT)/6_final.odb \
                   final_def=$(REPEAT_VARIANT)/6_final.def
REPEAT_NETLISTS := synthesis=build/flow/results/asap7/hameln_rlt/$(REL_SYNTH_VARIANT)/1_2_yosys.v
REPEAT_LISTS    := changed=$(ECO_DIR)/changed.txt
REPEAT_GDS      := gds=$(REPEAT_VARIANT)/6_final.gds
REPEAT_COMPARE   = python3 $(ECO_ROOT)/eco/repeat_compare.py --left $(1) --right $(2) \
                   $(addprefix --file ,$(3)) $(addprefix --netlist ,$(4)) $(addprefix --list ,$(5)) \
                   $(addprefix --gds ,$(6)) --out $(7)

.PHONY: eco-repeat eco-repeat-bad
eco-repeat:
	@test -n "$(REPEAT_OTHER)" || { echo "eco-repeat: REPEAT_OTHER must name the other checkout"; exit 1; }
	$(call REPEAT_COMPARE,$(ECO_ROOT),$(REPEAT_OTHER),$(REPEAT_FILES),$(REPEAT_NETLISTS),$(REPEAT_LISTS),$(REPEAT_GDS),$(ECO_BUILD)/repeat.rst)

# The case's date.gds pair differs in its header dates alone, header.txt in
# its comment lines alone and source.v in its src attributes alone, and all
# three must be equal. shape.gds differs in one coordinate, register.txt in
# one register, cell.v in one cell's master and gone.odb is missing on the
# right, so the comparison must end with status 2 and those results.
ECO_REPEAT_BAD := $(ECO_BUILD)/repeat_bad

eco-repeat-bad:
	rm -rf $(ECO_REPEAT_BAD)
	python3 $(ECO_ROOT)/tests/cases/eco_repeat_bad/make_case.py $(ECO_REPEAT_BAD)
	status=0; $(call REPEAT_COMPARE,$(ECO_REPEAT_BAD)/left,$(ECO_REPEAT_BAD)/right,same=same.odb gone=gone.odb,source=source.v cell=cell.v,header=header.txt register=register.txt,date=date.gds shape=shape.gds,$(ECO_REPEAT_BAD)/repeat.rst) \
	    > $(ECO_REPEAT_BAD)/compare.log 2>&1 || status=$$?; \
	cat $(ECO_REPEAT_BAD)/compare.log; \
	if [ $$status -ne 2 ] || ! grep -q '^equal  *date ' $(ECO_REPEAT_BAD)/compare.log \
	    || ! grep -q '^differs  *shape ' $(ECO_REPEAT_BAD)/compare.log \
	    || ! grep -q '^unread  *gone ' $(ECO_REPEAT_BAD)/compare.log \
	    || ! grep -q '^equal  *same ' $(ECO_REPEAT_BAD)/compare.log \
	    || ! grep -q '^equal  *header ' $(ECO_REPEAT_BAD)/compare.log \
	    || ! grep -q '^differs  *register ' $(ECO_REPEAT_BAD)/compare.log \
	    || ! grep -q '^equal  *source ' $(ECO_REPEAT_BAD)/compare.log \
	    || ! grep -q '^differs  *cell ' $(ECO_REPEAT_BAD)/compare.log; then \
	    echo "eco-repeat-bad: the comparison did not give the case's results (status $$status)"; exit 1; \
	fi
	@echo "eco-repeat-bad: failed as it must"
