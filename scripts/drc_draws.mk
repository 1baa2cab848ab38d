# ============================================================================
# drc_draws.mk : further DRC draws and the windows they cover
# ============================================================================

DRC_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DRC_RUNS     := build/signoff
DRC_SEEDS    ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14
DRC_JOBS     ?= 10
DRC_TABLE    := $(DRC_RUNS)/drc_windows.tsv
DRC_DEF      ?= build/flow/results/asap7/hameln_rlt/eco/6_final.def
DRC_MACROS   := $(foreach name,fakeram_256x128 fakeram_256x64,build/platform/asap7/lef/$(name).lef)
DRC_COUNT     = $(PYTHON_EXE) scripts/drc_windows.py --def $(DRC_DEF) --lef $(DRC_MACROS) --table $(DRC_TABLE)
PYTHON_EXE   ?= python3

.PHONY: drc-draws drc-windows drc-windows-bad

# The sign-off run's own draw counts first. Each further seed is a run of
# the sign-off DRC alone, and the draws stop once four fifths of the die's
# windows have been checked.
drc-draws:
	@cd $(DRC_ROOT) && runs="$(DRC_RUNS)/hameln_rlt"; \
	for seed in $(DRC_SEEDS); do \
	    if [ ! -s $(DRC_RUNS)/drc_$$seed/report.json ]; then \
	        signoff run signoff/hameln_rlt.toml --only drc --seed $$seed -j $(DRC_JOBS) \
	            --out $(DRC_RUNS)/drc_$$seed | tail -n 4 || exit 1; \
	    fi; \
	    runs="$$runs $(DRC_RUNS)/drc_$$seed"; \
	    $(DRC_COUNT) $$runs; status=$$?; \
	    [ $$status -eq 0 ] && exit 0; \
	    [ $$status -eq 3 ] || exit 1; \
	done; \
	echo "drc-draws: fewer than four fifths of the windows after the last seed"

drc-windows:
	cd $(DRC_ROOT) && $(DRC_COUNT) $(DRC_RUNS)/hameln_rlt \
	    $(foreach seed,$(DRC_SEEDS),$(wildcard $(DRC_RUNS)/drc_$(seed)))

# A window file whose shapes lie evenly on two windows must stop the count.
drc-windows-bad:
	@rm -rf build/drc_windows_bad
	cd $(DRC_ROOT) && $(PYTHON_EXE) tests/cases/drc_windows_bad/make_bad.py build/drc_windows_bad
	@if $(PYTHON_EXE) $(DRC_ROOT)/scripts/drc_windows.py build/drc_windows_bad > build/drc_windows_bad/check.log 2>&1; then \
	    echo "drc-windows-bad: the count passed a window file that straddles two windows"; exit 1; \
	fi
	@grep -q "no clear x window" build/drc_windows_bad/check.log \
	    || { cat build/drc_windows_bad/check.log; echo "drc-windows-bad: failed for another reason"; exit 1; }
	@echo "drc-windows-bad: the count failed as it must"
