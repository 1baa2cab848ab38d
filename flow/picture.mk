# ============================================================================
# picture.mk : layout pictures of the final database
# ============================================================================

PICTURE_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PICTURE_SCRIPTS  := $(PICTURE_ROOT)/flow/scripts
PICTURE_BUILD    := $(PICTURE_ROOT)/build/pictures
PICTURE_RESULTS  ?= $(PICTURE_ROOT)/build/flow/results/asap7/hameln_rlt/eco
PICTURE_PLATFORM ?= $(PICTURE_ROOT)/build/platform/asap7
PYTHON_EXE       ?= python3

.PHONY: layout-pictures

# Placed cells by unit (layout.png) and signal routing (layout_routed.png)
# of the final database in PICTURE_RESULTS, written to build/pictures/.
# runs/layout.png and runs/layout_routed.png are copies of these, made by
# hand after a release run.
layout-pictures:
	mkdir -p $(PICTURE_BUILD)
	openroad -python -exit -threads 2 $(PICTURE_SCRIPTS)/layout_units.py -- \
	    --odb $(PICTURE_RESULTS)/6_final.odb --out $(PICTURE_BUILD)/units.json
	$(PYTHON_EXE) $(PICTURE_SCRIPTS)/layout_pictures.py --units $(PICTURE_BUILD)/units.json \
	    --def $(PICTURE_RESULTS)/6_final.def --platform $(PICTURE_PLATFORM) --out $(PICTURE_BUILD)
