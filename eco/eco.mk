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
        eco-bench-saturation eco-bench-saturation-bad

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
