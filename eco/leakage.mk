# ============================================================================
# leakage.mk  Leakage recovery ECO and hand-off views of ame
# ============================================================================

# Databases are given, not built: neither target starts the flow

# ----------------------------------------------------------------------------
# Leakage recovery
# ----------------------------------------------------------------------------

LEAKAGE        = $(BUILD)/leakage
LEAKAGE_SOURCE ?= 6_final
LEAKAGE_SPEF   ?= $(BUILD)/$(FINAL_SOURCE).spef

# Slack kept after a swap, and the larger one on the paths that keep fast cells
LEAKAGE_SETUP_MARGIN_PS = 20
LEAKAGE_HOLD_MARGIN_PS  = 10
LEAKAGE_FAST_MARGIN_PS  = 45
LEAKAGE_SHIFT_MARGIN_PS = 1000
LEAKAGE_BATCH           = 2000
# Slew held under the sign-off limit of 320 ps, with room for sign-off's own
# extraction
LEAKAGE_SLEW_GUARD_PS   = 300
LEAKAGE_FAST_MACROS     = fakeram_256x128
LEAKAGE_FAST_LOOPS      = u_subblock_vectors.sum_* u_subblock_vectors.row_start_*

LEAKAGE_SETTINGS = LEAKAGE_SETUP_MARGIN_PS LEAKAGE_HOLD_MARGIN_PS LEAKAGE_FAST_MARGIN_PS \
                   LEAKAGE_SHIFT_MARGIN_PS LEAKAGE_BATCH LEAKAGE_SLEW_GUARD_PS LEAKAGE_FAST_MACROS LEAKAGE_FAST_LOOPS
export $(LEAKAGE_SETTINGS)

leakage_report = REPORT_DB=$(1) REPORT_MODE=$(2) REPORT_LIBS=$(3) REPORT_NAME=$(4) REPORT_OUT=$(LEAKAGE) \
  REPORT_SPEF=$(LEAKAGE)/6_leakage.spef $(run_openroad) eco/leakage_report.tcl 2>&1 \
  | tee $(LEAKAGE)/logs/$(4).log > /dev/null

.PHONY: leakage leakage-gds leakage-vt-share leakage-slew-guard leakage-slew-guard-bad signoff-leakage views

leakage: $(LEAKAGE)/6_leakage.gds

$(LEAKAGE)/6_leakage.stamp: FORCE
	@$(STAMP) $@ $(BUILD)/$(LEAKAGE_SOURCE).odb $(LEAKAGE_SPEF) $(SDC_FILES) flow/setup.tcl \
	  flow/vt_swap.tcl eco/leakage.tcl eco/leakage_report.tcl eco/leakage_summary.py $(call settings,$(LEAKAGE_SETTINGS) DESIGN VT_LIST MACROS OPENROAD_VERSION)

# Every report and check is remade with the database, and a new violation in
# either mode fails the stage
$(LEAKAGE)/6_leakage.odb $(LEAKAGE)/6_leakage.def $(LEAKAGE)/6_leakage.v &: $(LEAKAGE)/6_leakage.stamp
	@rm -rf $(LEAKAGE)/reports $(LEAKAGE)/logs $(LEAKAGE)/6_leakage.odb
	@mkdir -p $(LEAKAGE)/reports $(LEAKAGE)/logs
	cp $(BUILD)/$(LEAKAGE_SOURCE).odb $(LEAKAGE)/6_start.odb
	cp $(LEAKAGE_SPEF) $(LEAKAGE)/6_leakage.spef
	REPORT_TIGHT=$(LEAKAGE)/reports/shift_tight.txt \
	  $(call leakage_report,$(LEAKAGE)/6_start.odb,shift,slow,shift_before)
	BUILD=$(LEAKAGE) $(run_openroad) eco/leakage.tcl 2>&1 | tee $(LEAKAGE)/logs/6_leakage.log > /dev/null
	$(call leakage_report,$(LEAKAGE)/6_leakage.odb,shift,slow,shift_after)
	$(call leakage_report,$(LEAKAGE)/6_start.odb,func,typical,typical_before)
	$(call leakage_report,$(LEAKAGE)/6_leakage.odb,func,typical,typical_after)
	$(PYTHON) eco/leakage_summary.py $(LEAKAGE)/reports | tee $(LEAKAGE)/reports/6_leakage_before_after.txt

$(LEAKAGE)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(LEAKAGE)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(LEAKAGE) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)

$(LEAKAGE)/6_leakage.gds: $(LEAKAGE)/6_leakage.def $(LEAKAGE)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$< -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(LEAKAGE)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LEAKAGE)/logs/6_leakage_gds.log > /dev/null

leakage-gds: $(LEAKAGE)/6_leakage.gds

# Shares at exit on the ECO's database, by the project's own check
leakage-vt-share:
	$(MAKE) --no-print-directory vt-share-exit CELLS_DB=$(LEAKAGE)/6_leakage.odb

# The slew guard on the ECO's database at SS, by the ECO's own check in a
# session of its own; the bad input is a guard of 250 ps, which the swapped
# cells do not meet, and the check must fail on it
LEAKAGE_SLEW_BAD_PS = 250

leakage_slew_check = REPORT_DB=$(LEAKAGE)/6_leakage.odb REPORT_MODE=func REPORT_LIBS=slow \
  REPORT_NAME=slew_guard REPORT_OUT=$(LEAKAGE)/slew_check REPORT_SPEF=$(LEAKAGE)/6_leakage.spef \
  REPORT_SWAPS=$(LEAKAGE)/reports/6_leakage_swaps.txt REPORT_SLEW_GUARD=$(1) \
  $(run_openroad) eco/leakage_report.tcl > $(LEAKAGE)/slew_check/$(2).log 2>&1

leakage-slew-guard:
	@mkdir -p $(LEAKAGE)/slew_check
	@$(call leakage_slew_check,$(LEAKAGE_SLEW_GUARD_PS),guard) || \
	  { grep -h '^leakage\|^Error' $(LEAKAGE)/slew_check/guard.log; echo "LEAKAGE SLEW FAIL"; exit 1; }
	@grep -h '^leakage' $(LEAKAGE)/slew_check/guard.log
	@echo "LEAKAGE SLEW PASS"

leakage-slew-guard-bad:
	@mkdir -p $(LEAKAGE)/slew_check
	@if $(call leakage_slew_check,$(LEAKAGE_SLEW_BAD_PS),bad); then \
	  echo "leakage-slew-guard-bad: the check passed a guard of $(LEAKAGE_SLEW_BAD_PS) ps"; exit 1; \
	fi
	@grep -h '^leakage\|^Error' $(LEAKAGE)/slew_check/bad.log
	@grep -q 'swapped cells set the slew at pins over the guard' $(LEAKAGE)/slew_check/bad.log || \
	  { echo "leakage-slew-guard-bad: failed for another reason"; exit 1; }
	@echo "leakage-slew-guard-bad: the check failed, as it must"

# The ECO, its own sign-off configuration, and the Vt share and slew guard
# checks on its database. Every part runs, and any failure fails the target. The block's
# final database is given: run make signoff first.
LEAKAGE_SIGNOFF_OUT ?= $(BUILD)/signoff_leakage

signoff-leakage:
	@test -f $(BUILD)/$(LEAKAGE_SOURCE).odb || { echo "signoff-leakage: no $(BUILD)/$(LEAKAGE_SOURCE).odb"; exit 1; }
	$(MAKE) leakage
	@failed=""; \
	signoff run signoff/ame_leakage.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --record \
	  --out $(LEAKAGE_SIGNOFF_OUT) || failed="$$failed signoff"; \
	$(MAKE) leakage-vt-share || failed="$$failed leakage-vt-share"; \
	$(MAKE) leakage-slew-guard || failed="$$failed leakage-slew-guard"; \
	if [ -n "$$failed" ]; then echo "make signoff-leakage: failed:$$failed"; exit 1; fi; \
	verdict=$$($(PYTHON) -c "import json, sys; print(json.load(open(sys.argv[1]))['verdict'])" $(LEAKAGE_SIGNOFF_OUT)/report.json); \
	echo "make signoff-leakage: SIGNOFF $$verdict from the sign-off command, and the Vt share and slew guard checks passed"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# VIEWS_SOURCE=leakage/6_leakage takes the ECO's database
VIEWS        = $(BUILD)/views
VIEWS_SOURCE ?= 6_final
VIEWS_SPEF   ?= $(if $(filter 6_final,$(VIEWS_SOURCE)),$(BUILD)/$(FINAL_SOURCE).spef,$(BUILD)/$(VIEWS_SOURCE).spef)

views_session = VIEWS_DB=$(BUILD)/$(VIEWS_SOURCE).odb VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_OUT=$(VIEWS) \
  VIEWS_SDC_DIR=$(VIEWS)/constraints VIEWS_CORNER=$(1) VIEWS_MODE=$(2) VIEWS_WRITE="$(3)" \
  $(run_openroad) flow/views.tcl 2>&1 | tee $(VIEWS)/logs/views_$(1)_$(2).log > /dev/null

VIEWS_FILES = $(DESIGN).gds $(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib $(DESIGN).v \
              $(DESIGN).spef $(DESIGN)_func.sdc $(DESIGN)_shift.sdc

views:
	@for file in $(BUILD)/$(VIEWS_SOURCE).odb $(BUILD)/$(VIEWS_SOURCE).gds $(VIEWS_SPEF); do \
	  test -f $$file || { echo "views: no $$file"; exit 1; }; \
	done
	@rm -rf $(VIEWS)
	@mkdir -p $(VIEWS)/constraints $(VIEWS)/logs
	cp $(SDC_FILES) $(VIEWS)/constraints/
	sed -i '/^set_driving_cell /d' $(VIEWS)/constraints/common.sdc
	@if grep -q set_driving_cell $(VIEWS)/constraints/*.sdc || \
	    cmp -s constraints/common.sdc $(VIEWS)/constraints/common.sdc; then \
	  echo "views: set_driving_cell was not taken out of the views constraints"; exit 1; \
	fi
	cp $(BUILD)/$(VIEWS_SOURCE).gds $(VIEWS)/$(DESIGN).gds
	cp $(VIEWS_SPEF) $(VIEWS)/$(DESIGN).spef
	$(call views_session,slow,func,lib sdc lef verilog)
	$(call views_session,fast,func,lib)
	$(call views_session,slow,shift,sdc)
	@for file in $(VIEWS_FILES); do \
	  test -s $(VIEWS)/$$file || { echo "views: $$file was not written"; exit 1; }; \
	done
	@cd $(VIEWS) && ls -l $(VIEWS_FILES)
