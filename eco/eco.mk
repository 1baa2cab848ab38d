# ============================================================================
# eco.mk : release sources patched onto a copy of 1.0
# ============================================================================

ECO_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Each ECO release has a folder in eco/ with its patches and settings, and
# applies the patch lists of the releases below it first. ECO_REL picks it.
ECO_REL      ?= 1.1
ifeq ($(wildcard $(ECO_ROOT)/eco/$(ECO_REL)/release.mk),)
$(error ECO_REL=$(ECO_REL) has no eco/$(ECO_REL)/release.mk)
endif
include $(ECO_ROOT)/eco/$(ECO_REL)/release.mk

ECO_DIR      := build/eco/$(ECO_REL)
ECO_SRC      := $(ECO_DIR)/src
ECO_BENCH    := $(ECO_DIR)/bench
ECO_CHECK    := $(ECO_DIR)/check
ECO_BAD      := $(ECO_DIR)/check_bad
ECO_COPY     := rtl model tb design.json
ECO_PATCHES   = $(foreach list,$(REL_PATCH_LISTS),$(sort $(wildcard $(ECO_ROOT)/eco/$(list)/*.patch)))
PYTHON       ?= python3

# $(1) folder, $(2) patch files. Each patch is first tried with --dry-run and
# without fuzz, so a patch that does not fit exactly leaves no half change.
# Patches written by git diff carry a/ and b/ prefixes, those by diff -u none.
ECO_PATCH_FLAGS := --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=-
eco_apply = for file in $(2); do \
    strip=0; grep -q '^+++ b/' $$file && strip=1; \
    if ! log=$$(patch -d $(1) -p$$strip $(ECO_PATCH_FLAGS) --dry-run -i $$file 2>&1); then \
        echo "$$log"; echo "eco: $${file\#\#*/} does not apply cleanly"; exit 1; \
    fi; \
    echo "$$log" | grep -v '^checking file'; \
    patch -d $(1) -p$$strip $(ECO_PATCH_FLAGS) --silent -i $$file || exit 1; \
    echo "eco: $${file\#\#*/} applied"; \
done

# $(1) folder under the root, $(2) patch files. The 1.0 sources are copied,
# patched, and the copy's design file is pointed at the copy.
eco_copy = cd $(ECO_ROOT) && rm -rf $(1) && mkdir -p $(1) && cp -r $(ECO_COPY) $(1)/ \
    && ($(call eco_apply,$(ECO_ROOT)/$(1),$(2))) \
    && $(PYTHON) -c "$$ECO_DESIGN_PY" $(1)/design.json $(1)

eco_require = for name in $(REL_REQUIRED); do \
    test -f $(ECO_ROOT)/eco/$$name.patch || { echo "eco: eco/$$name.patch missing"; exit 1; }; \
done

# Paths of the copy's design file are relative to the repository root, as in
# design.json. The case files stay where they are.
define eco_design_py
import json, os, sys

path, prefix = sys.argv[1], sys.argv[2] + "/"
with open(path) as handle:
    design = json.load(handle)
for group in (design, design["bench"]):
    group["files"] = [prefix + name for name in group["files"]]
    group["inc"] = [prefix + name for name in group["inc"]]
design["model"] = prefix + design["model"]
design["generator"] = "eco/eco.mk, target eco-src"

missing = [name for name in design["files"] + design["bench"]["files"] + [design["model"]]
           if not os.path.isfile(name)]
if missing:
    sys.exit("eco-src: not in the copy: " + " ".join(missing))
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
endef

.PHONY: eco-src eco-model eco-bench eco-check-patches eco-check-patches-bad \
        eco-bench-saturation eco-bench-saturation-bad eco12-bench-bad eco12-bench-hold-bad \
        eco12-bench-reset-bad

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

eco-src: export ECO_DESIGN_PY := $(eco_design_py)
eco-src:
	@$(eco_require)
	@$(call eco_copy,$(ECO_SRC),$(ECO_PATCHES))

eco-model: eco-src
	cd $(ECO_ROOT) && RLT_CASES=tests/cases $(PYTHON) -m unittest discover -s $(ECO_SRC)/model -p test_model.py

eco-bench: eco-src
	cd $(ECO_ROOT) && BENCH_ROOT=$(ECO_ROOT) BENCH_DESIGN=$(ECO_SRC)/design.json BENCH_OUT=$(ECO_BENCH) \
	    bash $(ECO_SRC)/tb/run.sh

# ----------------------------------------------------------------------------
# Saturation run
# ----------------------------------------------------------------------------

# The run takes about a minute, so it stays out of the list in design.json.
# It takes the build of eco-bench, which Verilator leaves in place while the
# sources are unchanged. The two targets must not run at the same time.
ECO_SATURATION     := $(ECO_DIR)/saturation
ECO_SATURATION_RUN := BENCH_ROOT=$(ECO_ROOT) BENCH_RUNS=+test=saturation BENCH_TIMEOUT=900

eco-bench-saturation: eco-src
	cd $(ECO_ROOT) && $(ECO_SATURATION_RUN) BENCH_DESIGN=$(ECO_SRC)/design.json BENCH_OBJ=$(ECO_BENCH)/obj \
	    BENCH_OUT=$(ECO_SATURATION) bash $(ECO_SRC)/tb/run.sh

# The case lets every core counter wrap. The run must then fail first on
# ERR_CORRECTED, which reads 1 where it must hold 0xFFFF. The copy needs a
# build of its own.
ECO_SATURATION_BAD  := $(ECO_DIR)/saturation_bad
ECO_SATURATION_CASE := tests/cases/eco_saturation_bad/counter_wrap.patch
ECO_SATURATION_FAIL := saturation: counter 6 is 1 (status 0), expected 65535

eco-bench-saturation-bad: export ECO_DESIGN_PY := $(eco_design_py)
eco-bench-saturation-bad:
	@$(eco_require)
	@$(call eco_copy,$(ECO_SATURATION_BAD)/src,$(ECO_PATCHES) $(ECO_ROOT)/$(ECO_SATURATION_CASE))
	@cd $(ECO_ROOT) && if $(ECO_SATURATION_RUN) BENCH_DESIGN=$(ECO_SATURATION_BAD)/src/design.json \
	    BENCH_OUT=$(ECO_SATURATION_BAD) bash $(ECO_SATURATION_BAD)/src/tb/run.sh > $(ECO_SATURATION_BAD)/bench.log 2>&1; then \
	    cat $(ECO_SATURATION_BAD)/bench.log; \
	    echo "eco-bench-saturation-bad: the saturation run passed with wrapping counters"; exit 1; \
	fi
	@cat $(ECO_ROOT)/$(ECO_SATURATION_BAD)/bench.log
	@grep -m 1 'BENCH FAIL' $(ECO_ROOT)/$(ECO_SATURATION_BAD)/run.test=saturation.log \
	    | grep -q '$(ECO_SATURATION_FAIL)$$' \
	    || { echo "eco-bench-saturation-bad: failed for another reason"; exit 1; }
	@echo "eco-bench-saturation-bad: the saturation run failed on wrapping counters as it must"

# ----------------------------------------------------------------------------
# Release 1.2 checks on the RTL of 1.1
# ----------------------------------------------------------------------------

# The copy takes 1.1's patches with 1.2's assertion and testbench alone, so
# the status mirror is that of 1.1. Each run must first stop on the
# assertion, and then, with the assertion made non-fatal by Verilator's
# error limit, fail on a mirror check of the testbench itself.
ECO12_BAD         := build/eco/1.2/bench_bad
ECO12_BAD_NEEDED  := 1.1/model 1.1/rtl 1.1/run 1.1/tb 1.2/assert 1.2/tb
ECO12_BAD_PATCHES  = $(sort $(wildcard $(ECO_ROOT)/eco/1.1/*.patch)) \
                     $(ECO_ROOT)/eco/1.2/assert.patch $(ECO_ROOT)/eco/1.2/tb.patch
ECO12_BAD_RUNS    := test=reset_sweep,seed=1 test=ring_reset,seed=1 test=ring_reset,seed=2
ECO12_ERROR_LIMIT := +verilator+error+limit+1000000
ECO12_BENCH_FAIL  := irq high with every cause acknowledged|IRQ_STATUS reads|config_valid set after a core reset|counter [0-9]+ copy reads|expected last_result

eco12-bench-bad: export ECO_DESIGN_PY := $(eco_design_py)
eco12-bench-bad:
	@for name in $(ECO12_BAD_NEEDED); do \
	    test -f $(ECO_ROOT)/eco/$$name.patch || { echo "eco12-bench-bad: eco/$$name.patch missing"; exit 1; }; \
	done
	@$(call eco_copy,$(ECO12_BAD)/src,$(ECO12_BAD_PATCHES))
	@cd $(ECO_ROOT) && rm -f $(ECO12_BAD)/run.*.log && runs=""; \
	for run in $(ECO12_BAD_RUNS); do \
	    plain="+$${run/,/ +}"; runs+="$$plain"$$'\n'"$$plain $(ECO12_ERROR_LIMIT)"$$'\n'; \
	done; \
	BENCH_ROOT=$(ECO_ROOT) BENCH_DESIGN=$(ECO12_BAD)/src/design.json BENCH_OUT=$(ECO12_BAD) BENCH_TIMEOUT=900 \
	    BENCH_RUNS="$$runs" bash $(ECO12_BAD)/src/tb/run.sh > $(ECO12_BAD)/bench.log 2>&1; \
	cat $(ECO12_BAD)/bench.log
	@cd $(ECO_ROOT) && status=0; \
	for run in $(ECO12_BAD_RUNS); do \
	    fatal=$(ECO12_BAD)/run.$$run.log; \
	    limited=$(ECO12_BAD)/run.$$run,$$(echo "$(ECO12_ERROR_LIMIT)" | tr -d '+').log; \
	    if [ ! -f $$fatal ] || [ ! -f $$limited ]; then \
	        echo "eco12-bench-bad: $$run did not run"; status=1; continue; \
	    fi; \
	    first=$$(grep -m 1 -E '%Error|BENCH FAIL' $$fatal); \
	    if echo "$$first" | grep -q 'MIRROR HOLD' && ! grep -q '^BENCH PASS' $$fatal; then \
	        echo "eco12-bench-bad: $$run stopped on the assertion: $$first"; \
	    else \
	        echo "eco12-bench-bad: $$run did not stop on the assertion: $${first:-no error}"; status=1; \
	    fi; \
	    first=$$(grep -m 1 'BENCH FAIL' $$limited); \
	    if echo "$$first" | grep -q -E '$(ECO12_BENCH_FAIL)'; then \
	        echo "eco12-bench-bad: $$run failed its mirror checks: $$first"; \
	    else \
	        echo "eco12-bench-bad: $$run did not fail a mirror check: $${first:-no failure}"; status=1; \
	    fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "eco12-bench-bad: the RTL of 1.1 was not caught as it must be"; exit 1; fi; \
	echo "eco12-bench-bad: every run failed on the RTL of 1.1 as it must"

# The case holds the mirror's data until core_ready but leaves the request
# as in release 1.1, so the node can copy values from before the reset once
# it sees core_ready again. irq would show that first, so +irq_unchecked
# leaves it out, and the reset sweep must then fail on a read of STATUS, a
# counter copy or IRQ_STATUS.
ECO12_HOLD_BAD    := build/eco/1.2/hold_bad
ECO12_HOLD_CASE   := tests/cases/eco12_mirror_bad/hold_until_ready.patch
ECO12_HOLD_RUN    := +test=reset_sweep +seed=1 +irq_unchecked $(ECO12_ERROR_LIMIT)
ECO12_HOLD_FAIL   := config_valid set after a core reset|counter [0-9]+ copy reads|IRQ_STATUS reads|expected last_result

eco12-bench-hold-bad: export ECO_DESIGN_PY := $(eco_design_py)
eco12-bench-hold-bad:
	@for name in $(ECO12_BAD_NEEDED); do \
	    test -f $(ECO_ROOT)/eco/$$name.patch || { echo "eco12-bench-hold-bad: eco/$$name.patch missing"; exit 1; }; \
	done
	@$(call eco_copy,$(ECO12_HOLD_BAD)/src,$(sort $(wildcard $(ECO_ROOT)/eco/1.1/*.patch)) \
	    $(ECO_ROOT)/$(ECO12_HOLD_CASE) $(ECO_ROOT)/eco/1.2/assert.patch $(ECO_ROOT)/eco/1.2/tb.patch)
	@cd $(ECO_ROOT) && rm -f $(ECO12_HOLD_BAD)/run.*.log && \
	if BENCH_ROOT=$(ECO_ROOT) BENCH_DESIGN=$(ECO12_HOLD_BAD)/src/design.json BENCH_OUT=$(ECO12_HOLD_BAD) \
	    BENCH_TIMEOUT=900 BENCH_RUNS="$(ECO12_HOLD_RUN)" bash $(ECO12_HOLD_BAD)/src/tb/run.sh \
	    > $(ECO12_HOLD_BAD)/bench.log 2>&1; then \
	    cat $(ECO12_HOLD_BAD)/bench.log; \
	    echo "eco12-bench-hold-bad: the reset sweep passed with the mirror's data held alone"; exit 1; \
	fi
	@cat $(ECO_ROOT)/$(ECO12_HOLD_BAD)/bench.log
	@cd $(ECO_ROOT) && log=$$(ls $(ECO12_HOLD_BAD)/run.*.log 2>/dev/null | head -n 1); \
	test -n "$$log" || { echo "eco12-bench-hold-bad: the reset sweep did not run"; exit 1; }; \
	grep -m 1 'BENCH FAIL' $$log | grep -E '$(ECO12_HOLD_FAIL)' \
	    || { echo "eco12-bench-hold-bad: failed for another reason"; exit 1; }
	@echo "eco12-bench-hold-bad: the reset sweep failed on stale copies as it must"

# The case keeps config_valid through a core reset, and ERR_UNCORRECTABLE
# when it holds 1, the value that the arming leaves. The reads after the
# first reset of the mirror sweeps must then fail on STATUS and on the copy
# of counter 7.
ECO12_RESET_BAD   := build/eco/1.2/reset_bad
ECO12_RESET_CASE  := tests/cases/eco12_mirror_bad/reset_lost.patch

eco12-bench-reset-bad: export ECO_DESIGN_PY := $(eco_design_py)
eco12-bench-reset-bad:
	@for name in $(ECO12_BAD_NEEDED); do \
	    test -f $(ECO_ROOT)/eco/$$name.patch || { echo "eco12-bench-reset-bad: eco/$$name.patch missing"; exit 1; }; \
	done
	@$(call eco_copy,$(ECO12_RESET_BAD)/src,$(sort $(wildcard $(ECO_ROOT)/eco/1.1/*.patch)) \
	    $(ECO_ROOT)/$(ECO12_RESET_CASE) $(ECO_ROOT)/eco/1.2/assert.patch $(ECO_ROOT)/eco/1.2/tb.patch)
	@cd $(ECO_ROOT) && rm -f $(ECO12_RESET_BAD)/run.*.log && \
	if BENCH_ROOT=$(ECO_ROOT) BENCH_DESIGN=$(ECO12_RESET_BAD)/src/design.json BENCH_OUT=$(ECO12_RESET_BAD) \
	    BENCH_TIMEOUT=900 BENCH_RUNS="$(ECO12_HOLD_RUN)" bash $(ECO12_RESET_BAD)/src/tb/run.sh \
	    > $(ECO12_RESET_BAD)/bench.log 2>&1; then \
	    cat $(ECO12_RESET_BAD)/bench.log; \
	    echo "eco12-bench-reset-bad: the reset sweep passed with config_valid kept through a core reset"; exit 1; \
	fi
	@cat $(ECO_ROOT)/$(ECO12_RESET_BAD)/bench.log
	@cd $(ECO_ROOT) && log=$$(ls $(ECO12_RESET_BAD)/run.*.log 2>/dev/null | head -n 1); \
	test -n "$$log" || { echo "eco12-bench-reset-bad: the reset sweep did not run"; exit 1; }; \
	grep -m 1 'BENCH FAIL.*config_valid set after a core reset' $$log \
	    || { echo "eco12-bench-reset-bad: no STATUS failure"; exit 1; }; \
	grep -m 1 'BENCH FAIL.*counter 7 copy reads 1, expected 0' $$log \
	    || { echo "eco12-bench-reset-bad: no counter copy failure"; exit 1; }
	@echo "eco12-bench-reset-bad: the reset sweep failed on STATUS and a counter copy as it must"

# ----------------------------------------------------------------------------
# Patches against the committed files
# ----------------------------------------------------------------------------

eco-check-patches:
	@$(eco_require)
	rm -rf $(ECO_ROOT)/$(ECO_CHECK) && mkdir -p $(ECO_ROOT)/$(ECO_CHECK)
	set -o pipefail; git -C $(ECO_ROOT) archive HEAD $(ECO_COPY) | tar -x -C $(ECO_ROOT)/$(ECO_CHECK)
	@$(call eco_apply,$(ECO_ROOT)/$(ECO_CHECK),$(ECO_PATCHES))
	@echo "eco-check-patches: $(words $(ECO_PATCHES)) patches apply to HEAD"

# The case's bad.sed changes one line of context in rtl.patch. Patch's
# default fuzz would still apply the copy, the flags above must refuse it.
eco-check-patches-bad:
	rm -rf $(ECO_ROOT)/$(ECO_BAD) && mkdir -p $(ECO_ROOT)/$(ECO_BAD)/src
	set -o pipefail; git -C $(ECO_ROOT) archive HEAD $(ECO_COPY) | tar -x -C $(ECO_ROOT)/$(ECO_BAD)/src
	sed -f $(ECO_ROOT)/tests/cases/eco_patch_bad/bad.sed $(ECO_ROOT)/eco/1.1/rtl.patch > $(ECO_ROOT)/$(ECO_BAD)/rtl.patch
	@if cmp -s $(ECO_ROOT)/eco/1.1/rtl.patch $(ECO_ROOT)/$(ECO_BAD)/rtl.patch; then \
	    echo "eco-check-patches-bad: bad.sed left rtl.patch unchanged"; exit 1; \
	fi
	@if ($(call eco_apply,$(ECO_ROOT)/$(ECO_BAD)/src,$(ECO_ROOT)/$(ECO_BAD)/rtl.patch)) \
	    > $(ECO_ROOT)/$(ECO_BAD)/apply.log 2>&1; then \
	    cat $(ECO_ROOT)/$(ECO_BAD)/apply.log; \
	    echo "eco-check-patches-bad: the broken patch was applied"; exit 1; \
	fi
	@cat $(ECO_ROOT)/$(ECO_BAD)/apply.log
	@grep -q '^eco: rtl.patch does not apply cleanly$$' $(ECO_ROOT)/$(ECO_BAD)/apply.log \
	    || { echo "eco-check-patches-bad: failed for another reason"; exit 1; }
	@git -C $(ECO_ROOT) show HEAD:rtl/rlt_ring.sv | cmp -s - $(ECO_ROOT)/$(ECO_BAD)/src/rtl/rlt_ring.sv \
	    || { echo "eco-check-patches-bad: the refused patch changed the ring node"; exit 1; }
	@echo "eco-check-patches-bad: the broken patch was refused as it must"

# ----------------------------------------------------------------------------
# Status mirror of release 1.2
# ----------------------------------------------------------------------------

# The directed check of the mirror on the RTL units, which passes on the
# copy of 1.2 and must fail every run on a copy with 1.1's patches alone.
# The bad copy has a folder of its own, so the two targets and the lanes of
# make test that build 1.1's copy never share one.
MIRROR_CHECK     := eco/1.2/mirror_check.sh
MIRROR_BAD       := build/eco/1.2/mirror_bad
MIRROR_BAD_RUNS  := 7

.PHONY: eco12-mirror-check eco12-mirror-check-bad
eco12-mirror-check:
	$(MAKE) --no-print-directory eco-src ECO_REL=1.2
	cd $(ECO_ROOT) && bash $(MIRROR_CHECK) build/eco/1.2/src/rtl

eco12-mirror-check-bad: export ECO_DESIGN_PY := $(eco_design_py)
eco12-mirror-check-bad:
	@$(call eco_copy,$(MIRROR_BAD)/src,$(sort $(wildcard $(ECO_ROOT)/eco/1.1/*.patch)))
	@cd $(ECO_ROOT) && if bash $(MIRROR_CHECK) $(MIRROR_BAD)/src/rtl > $(MIRROR_BAD)/check.log 2>&1; then \
	    cat $(MIRROR_BAD)/check.log; echo "eco12-mirror-check-bad: the mirror check passed on 1.1's RTL"; exit 1; \
	fi
	@cat $(ECO_ROOT)/$(MIRROR_BAD)/check.log
	@cd $(ECO_ROOT) && ! grep -q '^MIRROR PASS' $(MIRROR_BAD)/check.log \
	    && [ "$$(grep -c '^MIRROR FAIL [a-z0-9]*: [0-9]* errors' $(MIRROR_BAD)/check.log)" -eq $(MIRROR_BAD_RUNS) ] \
	    || { echo "eco12-mirror-check-bad: not every run failed on the mirror"; exit 1; }
	@echo "eco12-mirror-check-bad: every run failed on 1.1's RTL as it must"
