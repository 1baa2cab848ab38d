# ============================================================================
# mirror.mk : status mirror check, included by the top Makefile
# ============================================================================

MIRROR_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MIRROR_CHECK  := $(MIRROR_ROOT)/tests/mirror/mirror_check.sh
MIRROR_BUILD  := $(MIRROR_ROOT)/build/mirror_check
MIRROR_BAD    := $(MIRROR_BUILD)/bad
MIRROR_RUNS   := 7

.PHONY: mirror-check mirror-check-bad

mirror-check:
	MIRROR_OUT=$(MIRROR_BUILD)/good bash $(MIRROR_CHECK) $(MIRROR_ROOT)/rtl

# The copy holds the units of release 1.1. Release 1.2's RTL patch is taken
# back (--forward refuses a copy that is already reversed), and so is the
# ring node's assertion MIRROR HOLD, which would otherwise stop each run at
# its first error before the check's verdict. Every run must then end in
# MIRROR FAIL with an error count.
mirror-check-bad:
	rm -rf $(MIRROR_BAD)
	mkdir -p $(MIRROR_BAD)
	cp -r $(MIRROR_ROOT)/rtl $(MIRROR_BAD)/rtl
	patch -d $(MIRROR_BAD) -R -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- \
	    -i $(MIRROR_ROOT)/eco/1.2/rtl.patch
	sed -i '/^`ifndef SYNTHESIS$$/,/^`endif$$/d' $(MIRROR_BAD)/rtl/rlt_ring.sv
	@! grep -q 'MIRROR HOLD' $(MIRROR_BAD)/rtl/rlt_ring.sv \
	    || { echo "mirror-check-bad: the assertion is still in the copy"; exit 1; }
	@if MIRROR_OUT=$(MIRROR_BAD)/check bash $(MIRROR_CHECK) $(MIRROR_BAD)/rtl > $(MIRROR_BAD)/check.log 2>&1; then \
	    cat $(MIRROR_BAD)/check.log; echo "mirror-check-bad: the mirror check passed on 1.1's RTL"; exit 1; \
	fi
	@cat $(MIRROR_BAD)/check.log
	@! grep -q '^MIRROR PASS' $(MIRROR_BAD)/check.log \
	    && [ "$$(grep -c '^MIRROR FAIL [a-z0-9]*: [0-9]* errors' $(MIRROR_BAD)/check.log)" -eq $(MIRROR_RUNS) ] \
	    || { echo "mirror-check-bad: not every run failed on the mirror"; exit 1; }
	@echo "mirror-check-bad: every run failed on 1.1's RTL as it must"
