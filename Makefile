# ============================================================================
# Makefile  Synthesis, floorplan and placement of ame
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk

THREADS  ?= 8
BUILD    ?= build/ame
PYTHON   ?= python3
YOSYS    ?= yosys
OPENROAD ?= openroad

export THREADS BUILD
export MAX_ROUTING_LAYER = M7

# RTL and macros from design.json, without the behavioural macro models
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(f for f in d["files"] if not f.startswith("rtl/macros/")))')
MACROS    ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
export RTL_FILES MACROS

SDC_FILES   = $(wildcard constraints/*.sdc)
STAMP       = $(PYTHON) scripts/stamp.py
settings    = $(foreach name,$(1),--setting "$(name)=$($(name))")
run_openroad = $(OPENROAD) -exit -no_init -threads $(THREADS)

# Tool versions count as settings, so a new tool redoes the stages
YOSYS_VERSION    := $(shell $(YOSYS) -V 2>/dev/null)
OPENROAD_VERSION := $(shell $(OPENROAD) -version 2>/dev/null)

SYNTH_SETTINGS     = DESIGN RTL_FILES VT_LIST CLOCK_PERIOD_PS DONT_USE_CELLS MACROS YOSYS_VERSION
FLOORPLAN_SETTINGS = DESIGN VT_LIST DONT_USE_CELLS MACROS THREADS OPENROAD_VERSION DIE_AREA \
                     DIE_ASPECT CORE_MARGIN KEEPOUT_SHARE CHANNEL_WIDTH MACRO_HALO TAP_DISTANCE \
                     CLOCK_PIN_X
PLACE_SETTINGS     = DESIGN VT_LIST DONT_USE_CELLS MACROS THREADS OPENROAD_VERSION \
                     PLACE_DENSITY BAND_DENSITY SCAN_CHAINS_CLK SCAN_CHAINS_HCLK MAX_ROUTING_LAYER

.PHONY: all synth floorplan place ci-place check-floorplan check-floorplan-bad clean FORCE

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage is redone when its stamp changes, which happens only when the
# content of an input or a setting changes.

$(BUILD)/1_synth.stamp: FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl $(call settings,$(SYNTH_SETTINGS))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	@mkdir -p $(BUILD)/logs
	$(YOSYS) -c flow/synth.tcl 2>&1 | tee $(BUILD)/logs/1_synth.log > /dev/null
	@$(PYTHON) scripts/synth_summary.py $(BUILD)/1_synth.v | tee $(BUILD)/reports/1_synth_summary.txt

$(BUILD)/2_floorplan.stamp: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $(BUILD)/1_synth.v $(SDC_FILES) flow/setup.tcl flow/floorplan.tcl \
	  flow/pdn.tcl flow/scan.tcl $(call settings,$(FLOORPLAN_SETTINGS))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.stamp
	@mkdir -p $(BUILD)/logs
	$(run_openroad) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log > /dev/null

$(BUILD)/3_place.stamp: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD)/2_floorplan.odb $(BUILD)/1_synth.sync $(SDC_FILES) flow/setup.tcl \
	  flow/place.tcl flow/scan.tcl $(call settings,$(PLACE_SETTINGS))

$(BUILD)/3_place.odb: $(BUILD)/3_place.stamp
	@mkdir -p $(BUILD)/logs
	$(run_openroad) flow/place.tcl 2>&1 | tee $(BUILD)/logs/3_place.log > /dev/null

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The check reads any stage: FLOORPLAN_STAGE=6_final for the routed database.
# The database is given, not built: as a prerequisite it had make remake the
# stages before it whenever their stamps were renewed.
FLOORPLAN_STAGE ?= 3_place
FLOORPLAN_DB    = $(BUILD)/$(FLOORPLAN_STAGE).odb
FLOORPLAN_JSON  = $(BUILD)/$(FLOORPLAN_STAGE).floorplan.json
FLOORPLAN_BAD   = tests/cases/floorplan_bad
check_floorplan = $(PYTHON) scripts/check_floorplan.py

check-floorplan:
	@test -f $(FLOORPLAN_DB) || { echo "check-floorplan: no database $(FLOORPLAN_DB)"; exit 1; }
	@mkdir -p $(BUILD)/logs
	@rm -f $(FLOORPLAN_JSON)
	DUMP_DB=$(FLOORPLAN_DB) DUMP_JSON=$(FLOORPLAN_JSON) $(run_openroad) flow/dump_floorplan.tcl 2>&1 \
	  | tee $(BUILD)/logs/$(FLOORPLAN_STAGE).dump.log > /dev/null
	$(check_floorplan) --stage $(FLOORPLAN_STAGE) $(FLOORPLAN_JSON)

# The bad dump holds a cell in the keep-out, a pin on the wrong edge and more,
# and 52.5% utilization, over the placed band and under the routed one. It is
# judged as a placement, as a routed database and without its utilization.
check-floorplan-bad:
	@mkdir -p $(BUILD)
	$(call expect_failure,$(check_floorplan) --stage 3_place $(FLOORPLAN_BAD)/dump.json,$(BUILD)/check_floorplan_bad.txt,check_floorplan.py,$(FLOORPLAN_BAD)/expected.txt)
	$(call expect_failure,$(check_floorplan) --stage 6_final $(FLOORPLAN_BAD)/dump.json,$(BUILD)/check_floorplan_bad_routed.txt,check_floorplan.py,$(FLOORPLAN_BAD)/expected_routed.txt)
	$(PYTHON) -c 'import json, sys; dump = json.load(open(sys.argv[1])); del dump["utilization_pct"]; json.dump(dump, open(sys.argv[2], "w"))' \
	  $(FLOORPLAN_BAD)/dump.json $(BUILD)/floorplan_bad_no_utilization.json
	$(call expect_failure,$(check_floorplan) --stage 3_place $(BUILD)/floorplan_bad_no_utilization.json,$(BUILD)/check_floorplan_bad_missing.txt,check_floorplan.py,$(FLOORPLAN_BAD)/expected_missing.txt)

ci-place: place check-floorplan check-floorplan-bad

clean:
	rm -rf $(BUILD)

FORCE:

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

.PHONY: test cases

# model unit tests, then lock, design, bench and coverage by the sign-off command
test:
	$(PYTHON) -m unittest discover -s model
	signoff run signoff/ame.toml --only lock,design,bench,coverage --out build/signoff/function

cases:
	$(PYTHON) model/gen_cases.py

# ----------------------------------------------------------------------------
# Clock tree, routing and final stages; project checks
# ----------------------------------------------------------------------------

include flow/backend.mk
include scripts/checks.mk
include scripts/pictures.mk
include eco/leakage.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every stage to GDS, the sign-off command on the final database and the
# project's checks on it. The checks run one after another beside the
# sign-off command, into a log of their own that is shown when both end.
# Every part runs, and any failure fails the target: a check that did not
# reach the end of the list counts as failed.
SIGNOFF_JOBS ?= 6
SIGNOFF_OUT  ?= $(BUILD)/signoff
SIGNOFF_CHECKS_LOG = $(BUILD)/signoff_checks.log
FINAL_DB      = $(BUILD)/6_final.odb
FINAL_CHECKS  = "check-floorplan FLOORPLAN_STAGE=6_final" "scan-shift SCAN_DB=$(FINAL_DB)" \
                "xcheck" "vt-share-exit CELLS_DB=$(FINAL_DB)" \
                "clock-skew SKEW_DB=$(FINAL_DB) SKEW_SPEF=$(BUILD)/$(FINAL_SOURCE).spef"

.PHONY: signoff

signoff:
	$(MAKE) final
	@rm -f $(SIGNOFF_CHECKS_LOG) $(SIGNOFF_CHECKS_LOG).failed $(SIGNOFF_CHECKS_LOG).done; \
	( for check in $(FINAL_CHECKS); do \
	    $(MAKE) $$check >> $(SIGNOFF_CHECKS_LOG) 2>&1 || echo "$${check%% *}" >> $(SIGNOFF_CHECKS_LOG).failed; \
	  done; touch $(SIGNOFF_CHECKS_LOG).done ) & checks=$$!; \
	failed=""; \
	signoff run signoff/ame.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT) \
	  || failed="$$failed signoff"; \
	wait $$checks; \
	cat $(SIGNOFF_CHECKS_LOG); \
	test -f $(SIGNOFF_CHECKS_LOG).done || failed="$$failed project-checks-unfinished"; \
	if [ -f $(SIGNOFF_CHECKS_LOG).failed ]; then failed="$$failed $$(tr '\n' ' ' < $(SIGNOFF_CHECKS_LOG).failed)"; fi; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	verdict=$$($(PYTHON) -c "import json, sys; print(json.load(open(sys.argv[1]))['verdict'])" $(SIGNOFF_OUT)/report.json); \
	echo "make signoff: SIGNOFF $$verdict from the sign-off command, and every project check passed"
