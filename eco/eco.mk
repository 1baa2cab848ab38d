# ============================================================================
# eco.mk : release 1.1 sources patched onto a copy of 1.0
# ============================================================================

ECO_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_SRC      := build/eco/src
ECO_BENCH    := build/eco/bench
ECO_CHECK    := build/eco/check
ECO_BAD      := build/eco/check_bad
ECO_COPY     := rtl model tb design.json
ECO_PATCHES   = $(sort $(wildcard $(ECO_ROOT)/eco/*.patch))
ECO_REQUIRED := rtl model run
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

eco_require = for name in $(ECO_REQUIRED); do \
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

.PHONY: eco-src eco-model eco-bench eco-check-patches eco-check-patches-bad

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

eco-src: export ECO_DESIGN_PY := $(eco_design_py)
eco-src:
	@$(eco_require)
	cd $(ECO_ROOT) && rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r $(ECO_COPY) $(ECO_SRC)/
	@$(call eco_apply,$(ECO_ROOT)/$(ECO_SRC),$(ECO_PATCHES))
	cd $(ECO_ROOT) && $(PYTHON) -c "$$ECO_DESIGN_PY" $(ECO_SRC)/design.json $(ECO_SRC)

eco-model: eco-src
	cd $(ECO_ROOT) && RLT_CASES=tests/cases $(PYTHON) -m unittest $(ECO_SRC)/model/test_model.py

eco-bench: eco-src
	cd $(ECO_ROOT) && BENCH_ROOT=$(ECO_ROOT) BENCH_DESIGN=$(ECO_SRC)/design.json BENCH_OUT=$(ECO_BENCH) \
	    bash $(ECO_SRC)/tb/run.sh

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
	sed -f $(ECO_ROOT)/tests/cases/eco_patch_bad/bad.sed $(ECO_ROOT)/eco/rtl.patch > $(ECO_ROOT)/$(ECO_BAD)/rtl.patch
	@if cmp -s $(ECO_ROOT)/eco/rtl.patch $(ECO_ROOT)/$(ECO_BAD)/rtl.patch; then \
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
