# ============================================================================
# handoff.mk : hand-off views of the signed-off block and their checks
# ============================================================================

HANDOFF_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_DIR     ?= build/handoff
HANDOFF_OUT     := $(abspath $(HANDOFF_DIR))
HANDOFF_LOGS    := $(HANDOFF_OUT)/logs
HANDOFF_BAD     := $(HANDOFF_ROOT)/build/handoff_bad
HANDOFF_CASES   := $(HANDOFF_ROOT)/tests/cases
HANDOFF_SCRIPTS := $(HANDOFF_ROOT)/flow/handoff

# Inputs are named relative to the repository, as the manifest gives them.
# The views are those of make signoff's database. The kit has one set of RC
# values, so sign-off's three corner files hold one extraction, which is
# delivered as one SPEF file.
HANDOFF_CORNERS := SS TT FF
HANDOFF_ECO     := build/flow/results/asap7/hameln_rlt/eco
HANDOFF_SIGNOFF := build/signoff/hameln_rlt
HANDOFF_DESIGN  := design.json
HANDOFF_MAKE    := make signoff
HANDOFF_SPEF_VIEWS := hameln_rlt.spef=SS
HANDOFF_ODB     := $(HANDOFF_ECO)/6_final.odb
HANDOFF_GDS     := $(HANDOFF_ECO)/6_final.gds
HANDOFF_SPEF    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/parasitics/$(corner).spef)
HANDOFF_INPUTS  := $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_ECO)/6_final.v $(HANDOFF_SPEF)
HANDOFF_MODES   := func shift
HANDOFF_MODELS  := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v

# The run that made the database, for the manifest. By default it is the
# sign-off run of the checked-out commit. HANDOFF_LIBERTY=no leaves the
# Liberty views out, and the manifest says so.
HANDOFF_RUN     ?= $(HANDOFF_MAKE) at $(shell git -C $(HANDOFF_ROOT) rev-parse --short HEAD)
HANDOFF_LIBERTY ?= yes

# Three threads; HANDOFF_CPUS pins them to a CPU list (taskset syntax).
HANDOFF_CPUS    ?=
HANDOFF_PIN     := $(if $(HANDOFF_CPUS),taskset -c $(HANDOFF_CPUS))
HANDOFF_TCL     := $(HANDOFF_PIN) openroad -no_init -threads 3 -exit
HANDOFF_PYTHON  := $(HANDOFF_PIN) openroad -python -exit

# The Liberty views are written by their own makefile.
LIBERTY_ODB        ?= $(HANDOFF_ROOT)/$(HANDOFF_ODB)
LIBERTY_PARASITICS ?= $(HANDOFF_ROOT)/$(HANDOFF_SIGNOFF)/parasitics
include $(HANDOFF_ROOT)/flow/liberty.mk

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

HANDOFF_VIEWS := gds sdc spef lef netlists scan

.PHONY: handoff handoff-inputs handoff-manifest $(addprefix handoff-,$(HANDOFF_VIEWS))

# One view at a time, so that never more than one OpenROAD session runs,
# and the manifest last
handoff: handoff-inputs $(if $(filter yes,$(HANDOFF_LIBERTY)),handoff-liberty)
	@for view in $(HANDOFF_VIEWS); do \
	    $(MAKE) --no-print-directory handoff-$$view || exit 1; \
	done
	@$(MAKE) --no-print-directory handoff-manifest

# The inputs are tested here rather than named as prerequisites, because the
# ECO stage has a rule for 6_final.gds, which must never run from here.
# Views of earlier releases are built at their tags, so HANDOFF_RELEASE is
# refused rather than ignored.
handoff-inputs:
	@test -z "$(HANDOFF_RELEASE)" \
	    || { echo "handoff: build the views of release $(HANDOFF_RELEASE) at its tag"; exit 1; }
	@cd $(HANDOFF_ROOT) && for file in $(HANDOFF_INPUTS); do \
	    [ -s $$file ] || { echo "handoff: $$file is missing, run make signoff first"; exit 1; }; \
	done

handoff-gds: handoff-inputs
	@cd $(HANDOFF_ROOT) && [ ! $(HANDOFF_GDS) -ot $(HANDOFF_ODB) ] \
	    || { echo "handoff: $(HANDOFF_GDS) is older than $(HANDOFF_ODB)"; exit 1; }
	rm -rf $(HANDOFF_OUT)/gds
	mkdir -p $(HANDOFF_OUT)/gds
	cp $(HANDOFF_ROOT)/$(HANDOFF_GDS) $(HANDOFF_OUT)/gds/hameln_rlt.gds

# func.sdc must be the file that the final database was built with.
handoff-sdc: handoff-inputs
	@cd $(HANDOFF_ROOT) && cmp -s constraints/func.sdc $(HANDOFF_ECO)/6_final.sdc \
	    || { echo "handoff: constraints/func.sdc differs from $(HANDOFF_ECO)/6_final.sdc"; exit 1; }
	rm -rf $(HANDOFF_OUT)/sdc
	mkdir -p $(HANDOFF_OUT)/sdc
	cd $(HANDOFF_ROOT) && cp $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc) $(HANDOFF_OUT)/sdc/

handoff-spef: handoff-inputs
	@cd $(HANDOFF_ROOT) && for spef in $(HANDOFF_SPEF); do \
	    [ ! $$spef -ot $(HANDOFF_ODB) ] || { echo "handoff: $$spef is older than $(HANDOFF_ODB), run make signoff"; exit 1; }; \
	done
	@cd $(HANDOFF_ROOT) && $(call HANDOFF_SPEF_SAME,$(HANDOFF_SIGNOFF)/parasitics)
	rm -rf $(HANDOFF_OUT)/spef
	mkdir -p $(HANDOFF_OUT)/spef
	cd $(HANDOFF_ROOT) && for view in $(HANDOFF_SPEF_VIEWS); do \
	    cp $(HANDOFF_SIGNOFF)/parasitics/$${view#*=}.spef $(HANDOFF_OUT)/spef/$${view%=*} || exit 1; \
	done

# One SPEF view stands for every corner only while sign-off's corner files
# are equal byte for byte. $(1) folder of the corner files
HANDOFF_SPEF_SAME = for corner in $(filter-out SS,$(HANDOFF_CORNERS)); do \
    cmp -s $(1)/SS.spef $(1)/$$corner.spef \
        || { echo "FAIL spef: $(1)/$$corner.spef differs from SS.spef, one extraction cannot stand for every corner"; exit 1; }; \
done; echo "spef: $(1) holds one extraction for $(HANDOFF_CORNERS)"

# $(1) log and summary name, $(2) command, run from the repository
define handoff_session
	@mkdir -p $(HANDOFF_LOGS)
	@cd $(HANDOFF_ROOT) && $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/$(1).log; exit 1; }
	@grep '^$(1):' $(HANDOFF_LOGS)/$(1).log
endef

handoff-lef: handoff-inputs
	rm -rf $(HANDOFF_OUT)/lef
	mkdir -p $(HANDOFF_OUT)/lef
	$(call handoff_session,abstract,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$(HANDOFF_OUT)/lef/hameln_rlt.lef \
	    $(HANDOFF_TCL) $(HANDOFF_SCRIPTS)/abstract.tcl)

handoff-netlists: handoff-inputs
	rm -rf $(HANDOFF_OUT)/verilog
	mkdir -p $(HANDOFF_OUT)/verilog
	$(call handoff_session,netlists,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_NETLIST=$(HANDOFF_OUT)/verilog/hameln_rlt.v \
	    HANDOFF_LVS_NETLIST=$(HANDOFF_OUT)/verilog/hameln_rlt.lvs.v $(HANDOFF_TCL) $(HANDOFF_SCRIPTS)/netlists.tcl)

handoff-scan: handoff-inputs
	rm -rf $(HANDOFF_OUT)/scan
	mkdir -p $(HANDOFF_OUT)/scan
	$(call handoff_session,scan_chains,$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/scan_chains.py -- \
	    --odb $(HANDOFF_ODB) --out $(HANDOFF_OUT)/scan/hameln_rlt.scan.json)

handoff-manifest:
	cd $(HANDOFF_ROOT) && python3 $(HANDOFF_SCRIPTS)/manifest.py --dir $(HANDOFF_OUT) \
	    --database $(HANDOFF_ODB) --run "$(HANDOFF_RUN)" \
	    $(if $(filter yes,$(HANDOFF_LIBERTY)),--liberty,--no-liberty) \
	    --view gds/hameln_rlt.gds $(HANDOFF_GDS) \
	    --view lef/hameln_rlt.lef $(HANDOFF_ODB) \
	    --view verilog/hameln_rlt.v $(HANDOFF_ODB) \
	    --view verilog/hameln_rlt.lvs.v $(HANDOFF_ODB) \
	    $(foreach view,$(HANDOFF_SPEF_VIEWS),--view spef/$(firstword $(subst =, ,$(view))) \
	        $(HANDOFF_SIGNOFF)/parasitics/$(lastword $(subst =, ,$(view))).spef) \
	    $(foreach mode,$(HANDOFF_MODES),--view sdc/$(mode).sdc constraints/$(mode).sdc) \
	    --view scan/hameln_rlt.scan.json $(HANDOFF_ODB)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

HANDOFF_CHECK_LEF     = cd $(HANDOFF_ROOT) && $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/check_lef.py -- \
                        --odb $(HANDOFF_ODB) --lef $(1)/lef/hameln_rlt.lef
HANDOFF_CHECK_NETLIST = cd $(HANDOFF_ROOT) && python3 $(HANDOFF_SCRIPTS)/check_netlist.py --design $(HANDOFF_DESIGN) \
                        --netlist $(1)/verilog/hameln_rlt.v --lvs-netlist $(1)/verilog/hameln_rlt.lvs.v \
                        --models $(HANDOFF_MODELS)

# The GDS is checked against the DEF beside the manifest's database.
# HANDOFF_DATABASE_DIR names that folder where it has moved since.
HANDOFF_DATABASE_DIR ?= $(HANDOFF_ECO)
HANDOFF_PLATFORM      := $(HANDOFF_ROOT)/build/platform/asap7
HANDOFF_CHECK_GDS      = cd $(HANDOFF_ROOT) && $(HANDOFF_PIN) $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/check_gds.py \
                         --gds $(1)/gds/hameln_rlt.gds --lef $(HANDOFF_OUT)/lef/hameln_rlt.lef \
                         --def $(HANDOFF_DATABASE_DIR)/6_final.def --database-folder $(HANDOFF_DATABASE_DIR) \
                         --manifest $(HANDOFF_OUT)/MANIFEST.json --layers $(HANDOFF_PLATFORM)/KLayout/asap7.lyt \
                         --cells $(wildcard $(HANDOFF_PLATFORM)/lef/*.lef)

.PHONY: handoff-check handoff-check-lef handoff-check-netlist handoff-check-gds
handoff-check: $(if $(filter yes,$(HANDOFF_LIBERTY)),handoff-liberty-check)
	@status=0; \
	$(MAKE) --no-print-directory handoff-check-lef || status=1; \
	$(MAKE) --no-print-directory handoff-check-netlist || status=1; \
	$(MAKE) --no-print-directory handoff-check-gds || status=1; \
	exit $$status

handoff-check-lef:
	$(call HANDOFF_CHECK_LEF,$(HANDOFF_OUT))

handoff-check-netlist:
	$(call HANDOFF_CHECK_NETLIST,$(HANDOFF_OUT))

handoff-check-gds:
	$(call HANDOFF_CHECK_GDS,$(HANDOFF_OUT))

# ----------------------------------------------------------------------------
# Bad inputs, each of which must fail
# ----------------------------------------------------------------------------

# $(1) case folder, $(2) view files, $(3) check command. The case's bad.sed
# is applied to a copy of each view, which must change, and the check must
# then fail with a FAIL line for every pattern in the case's expected.txt.
define handoff_expect_fail
	@rm -rf $(HANDOFF_BAD)/$(1)
	@for view in $(2); do \
	    mkdir -p $(HANDOFF_BAD)/$(1)/$$(dirname $$view); \
	    sed -f $(HANDOFF_CASES)/$(1)/bad.sed $(HANDOFF_OUT)/$$view > $(HANDOFF_BAD)/$(1)/$$view || exit 1; \
	    if cmp -s $(HANDOFF_OUT)/$$view $(HANDOFF_BAD)/$(1)/$$view; then \
	        echo "$(1): bad.sed left $$view unchanged"; exit 1; \
	    fi; \
	done
	@if $(3) > $(HANDOFF_BAD)/$(1)/check.log 2>&1; then \
	    echo "$(1): the check passed a bad input"; exit 1; \
	fi
	@grep -E '^FAIL|checks failed' $(HANDOFF_BAD)/$(1)/check.log
	@grep -vE '^(#|$$)' $(HANDOFF_CASES)/$(1)/expected.txt | while read -r pattern; do \
	    grep -qE "^FAIL .*$$pattern" $(HANDOFF_BAD)/$(1)/check.log \
	        || { echo "$(1): no FAIL line matches '$$pattern'"; exit 1; }; \
	done
	@echo "$(1): the check failed as it must"
endef

.PHONY: handoff-check-bad handoff-bad-lef handoff-bad-netlist handoff-bad-gds handoff-bad-spef
handoff-check-bad: $(if $(filter yes,$(HANDOFF_LIBERTY)),handoff-liberty-check-bad)
	@$(MAKE) --no-print-directory handoff-bad-lef
	@$(MAKE) --no-print-directory handoff-bad-netlist
	@$(MAKE) --no-print-directory handoff-bad-gds
	@$(MAKE) --no-print-directory handoff-bad-spef

# The case's FF file differs from SS in one capacitance.
handoff-bad-spef:
	@mkdir -p $(HANDOFF_BAD)
	@if ($(call HANDOFF_SPEF_SAME,$(HANDOFF_CASES)/handoff_spef_bad)) > $(HANDOFF_BAD)/spef.log 2>&1; then \
	    cat $(HANDOFF_BAD)/spef.log; echo "handoff_spef_bad: the check passed a bad input"; exit 1; \
	fi
	@grep -q '^FAIL spef: .*/FF.spef differs' $(HANDOFF_BAD)/spef.log \
	    || { cat $(HANDOFF_BAD)/spef.log; echo "handoff_spef_bad: failed for another reason"; exit 1; }
	@cat $(HANDOFF_BAD)/spef.log
	@echo "handoff_spef_bad: the check failed as it must"

handoff-bad-lef:
	$(call handoff_expect_fail,handoff_lef_bad,lef/hameln_rlt.lef,$(call HANDOFF_CHECK_LEF,$(HANDOFF_BAD)/handoff_lef_bad))

handoff-bad-netlist:
	$(call handoff_expect_fail,handoff_netlist_bad,verilog/hameln_rlt.v verilog/hameln_rlt.lvs.v,$(call HANDOFF_CHECK_NETLIST,$(HANDOFF_BAD)/handoff_netlist_bad))

# GDS is binary, so the case's bad.py writes the broken copy in place of
# bad.sed. The check reads the real manifest, whose checksums the copy fails.
HANDOFF_GDS_BAD := $(HANDOFF_BAD)/handoff_gds_bad

handoff-bad-gds:
	@rm -rf $(HANDOFF_GDS_BAD)
	@mkdir -p $(HANDOFF_GDS_BAD)/gds
	$(HANDOFF_PIN) $(PYTHON_EXE) $(HANDOFF_CASES)/handoff_gds_bad/bad.py $(HANDOFF_OUT)/gds/hameln_rlt.gds \
	    $(HANDOFF_GDS_BAD)/gds/hameln_rlt.gds
	@if ($(call HANDOFF_CHECK_GDS,$(HANDOFF_GDS_BAD))) > $(HANDOFF_GDS_BAD)/check.log 2>&1; then \
	    echo "handoff_gds_bad: the check passed a bad input"; exit 1; \
	fi
	@grep -E '^FAIL|checks failed' $(HANDOFF_GDS_BAD)/check.log
	@grep -vE '^(#|$$)' $(HANDOFF_CASES)/handoff_gds_bad/expected.txt | while read -r pattern; do \
	    grep -qE "^FAIL .*$$pattern" $(HANDOFF_GDS_BAD)/check.log \
	        || { echo "handoff_gds_bad: no FAIL line matches '$$pattern'"; exit 1; }; \
	done
	@echo "handoff_gds_bad: the check failed as it must"

# ----------------------------------------------------------------------------
# Pin table of the integration notes
# ----------------------------------------------------------------------------

# The signal pins of the abstract by port group, in the form of the
# integration notes' table (section 2)
.PHONY: handoff-pin-table
handoff-pin-table:
	python3 $(HANDOFF_SCRIPTS)/pin_table.py $(HANDOFF_OUT)/lef/hameln_rlt.lef
