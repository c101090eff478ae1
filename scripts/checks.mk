# ============================================================================
# checks.mk  Four-state, Vt, clock tree and scan shift checks of ame
# ============================================================================

IVERILOG  ?= iverilog
VVP       ?= vvp
VERILATOR ?= verilator

# Databases are given, not built: a check never starts the flow
CELLS_DB ?= $(BUILD)/3_place.odb
SKEW_DB  ?= $(BUILD)/4_cts.odb
SKEW_SPEF ?=
SCAN_DB  ?= $(BUILD)/3_place.odb

CHECKS       = $(BUILD)/checks
CELL_MODELS  = $(CHECKS)/cell_models.v
SIM_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACRO_MODELS = $(filter rtl/macros/%,$(SIM_FILES))

export SKEW_SPEF

.PHONY: checks checks-bad xcheck xcheck-bad vt-share vt-share-exit utilization vt-share-bad \
        clock-skew clock-skew-bad scan-shift scan-shift-bad route-retry route-retry-bad \
        eco-route-watch eco-route-watch-all eco-route-watch-bad mutant-proofs mutant-proofs-bad \
        crossing-sweep crossing-sweep-bad

checks: xcheck vt-share clock-skew scan-shift route-retry eco-route-watch eco-route-watch-all mutant-proofs \
        crossing-sweep
checks-bad: xcheck-bad vt-share-bad clock-skew-bad scan-shift-bad route-retry-bad eco-route-watch-bad \
            mutant-proofs-bad crossing-sweep-bad

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/cell_models.py --out $@

# A failing run must print every line of the case's expected.txt
define expect_failure
	@if $(1) > $(2); then \
	  cat $(2); echo "$(3) passed a bad input"; exit 1; \
	fi
	@while read -r line; do \
	  grep -qxF "$$line" $(2) || { cat $(2); echo "missing: $$line"; exit 1; }; \
	done < $(4)
	@cat $(2)
	@echo "$(3) failed the bad input as expected"
endef

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

# Icarus reads the Yosys elaboration of the RTL, since it cannot parse the RTL.
# A run that ends without its PASS line, a crash included, fails.
define xcheck_run
	@mkdir -p $(1)
	ELAB_TOP=$(DESIGN) ELAB_FILES="$(2)" ELAB_OUT=$(1)/$(DESIGN)_elab.v \
	  $(YOSYS) -q -l $(1)/elaborate.log -c scripts/elaborate_rtl.tcl > /dev/null
	$(IVERILOG) -g2012 -o $(1)/xcheck.vvp -s ame_xcheck_tb tb/ame_xcheck_tb.sv $(1)/$(DESIGN)_elab.v $(CELL_MODELS)
	$(VVP) -n $(1)/xcheck.vvp +case=tests/cases/workload/ > $(1)/xcheck.log 2>&1 || true
endef

xcheck: $(CELL_MODELS)
	$(call xcheck_run,$(CHECKS)/xcheck,$(SIM_FILES))
	@cat $(CHECKS)/xcheck/xcheck.log
	@grep -qx "XCHECK PASS" $(CHECKS)/xcheck/xcheck.log

# The bad RTL is a copy whose result queue valid bits lose their reset
xcheck-bad: $(CELL_MODELS)
	@rm -rf $(CHECKS)/xcheck_bad
	@mkdir -p $(CHECKS)/xcheck_bad
	cp -r rtl $(CHECKS)/xcheck_bad/rtl
	sed -i "s/queue_valid <= '0;/queue_valid <= queue_keep | queue_load;/" $(CHECKS)/xcheck_bad/rtl/result_stream.sv
	@if cmp -s rtl/result_stream.sv $(CHECKS)/xcheck_bad/rtl/result_stream.sv; then \
	  echo "xcheck-bad: the queue_valid reset was not found"; exit 1; \
	fi
	$(call xcheck_run,$(CHECKS)/xcheck_bad,$(addprefix $(CHECKS)/xcheck_bad/,$(SIM_FILES)))
	@if grep -qx "XCHECK PASS" $(CHECKS)/xcheck_bad/xcheck.log; then \
	  cat $(CHECKS)/xcheck_bad/xcheck.log; echo "xcheck passed the RTL without the queue_valid reset"; exit 1; \
	fi
	@grep -q "^UNKNOWN result_valid " $(CHECKS)/xcheck_bad/xcheck.log || { \
	  cat $(CHECKS)/xcheck_bad/xcheck.log; echo "missing: UNKNOWN result_valid"; exit 1; }
	@grep "^UNKNOWN\|^XCHECK" $(CHECKS)/xcheck_bad/xcheck.log
	@echo "xcheck failed the RTL without the queue_valid reset as expected"

# ----------------------------------------------------------------------------
# Vt shares and utilization
# ----------------------------------------------------------------------------

define dump_cells
	@test -f $(CELLS_DB) || { echo "vt-share: no database $(CELLS_DB)"; exit 1; }
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/cells.json
	DUMP_DB=$(CELLS_DB) DUMP_JSON=$(CHECKS)/cells.json $(run_openroad) scripts/dump_cells.tcl 2>&1 \
	  | tee $(CHECKS)/cells.log > /dev/null
endef

vt-share:
	$(dump_cells)
	$(PYTHON) scripts/check_cells.py $(CHECKS)/cells.json

vt-share-exit:
	$(dump_cells)
	$(PYTHON) scripts/check_cells.py --exit $(CHECKS)/cells.json

# Utilization is judged by the floorplan check, on FLOORPLAN_STAGE
utilization: check-floorplan

VT_SHARE_BAD = tests/cases/vt_share_bad

vt-share-bad:
	@mkdir -p $(CHECKS)
	$(call expect_failure,$(PYTHON) scripts/check_cells.py --exit $(VT_SHARE_BAD)/cells.json,$(CHECKS)/vt_share_bad.txt,check_cells.py,$(VT_SHARE_BAD)/expected.txt)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

clock-skew:
	@test -f $(SKEW_DB) || { echo "clock-skew: no database $(SKEW_DB)"; exit 1; }
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/clock_skew.json
	SKEW_DB=$(SKEW_DB) SKEW_JSON=$(CHECKS)/clock_skew.json $(run_openroad) scripts/clock_skew.tcl 2>&1 \
	  | tee $(CHECKS)/clock_skew.log > /dev/null
	$(PYTHON) scripts/check_clock_skew.py $(CHECKS)/clock_skew.json

SKEW_BAD = tests/cases/clock_skew_bad

clock-skew-bad:
	@mkdir -p $(CHECKS)
	$(call expect_failure,$(PYTHON) scripts/check_clock_skew.py $(SKEW_BAD)/skew.json,$(CHECKS)/clock_skew_bad.txt,check_clock_skew.py,$(SKEW_BAD)/expected.txt)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

define scan_netlist
	@test -f $(SCAN_DB) || { echo "scan-shift: no database $(SCAN_DB)"; exit 1; }
	@rm -rf $(1)
	@mkdir -p $(1)
	SCAN_DB=$(SCAN_DB) SCAN_OUT=$(1) $(run_openroad) scripts/scan_netlist.tcl 2>&1 | tee $(1)/netlist.log
endef

# As above, the PASS line decides
define scan_run
	$(VERILATOR) --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
	  -Mdir $(1)/obj tb/scan_shift_tb.sv $(1)/ame_scan.v $(CELL_MODELS) $(MACRO_MODELS) > $(1)/verilator.log 2>&1 \
	  || { grep -m 20 "%Error" $(1)/verilator.log; exit 1; }
	$(1)/obj/Vscan_shift_tb +chains=$(1)/chains.hex > $(1)/scan_shift.log 2>&1 || true
endef

scan-shift: $(CELL_MODELS)
	$(call scan_netlist,$(CHECKS)/scan_shift)
	$(call scan_run,$(CHECKS)/scan_shift)
	@cat $(CHECKS)/scan_shift/scan_shift.log
	@grep -qx "SCAN PASS" $(CHECKS)/scan_shift/scan_shift.log

# The bad netlist has chain 3 cut from its scan input, with the traced
# lengths of the intact database
scan-shift-bad: $(CELL_MODELS)
	$(call scan_netlist,$(CHECKS)/scan_shift_bad)
	cp $(CHECKS)/scan_shift_bad/ame_scan.v $(CHECKS)/scan_shift_bad/ame_scan_intact.v
	sed -i 's/\.SI(scan_in\[3\])/.SI(1'"'"'b0)/' $(CHECKS)/scan_shift_bad/ame_scan.v
	@if cmp -s $(CHECKS)/scan_shift_bad/ame_scan.v $(CHECKS)/scan_shift_bad/ame_scan_intact.v; then \
	  echo "scan-shift-bad: scan_in[3] does not drive an SI pin directly"; exit 1; \
	fi
	$(call scan_run,$(CHECKS)/scan_shift_bad)
	@if grep -qx "SCAN PASS" $(CHECKS)/scan_shift_bad/scan_shift.log; then \
	  cat $(CHECKS)/scan_shift_bad/scan_shift.log; echo "scan shift passed a broken chain"; exit 1; \
	fi
	@grep -q "^FAIL chain  3: the leading one never came out" $(CHECKS)/scan_shift_bad/scan_shift.log || { \
	  cat $(CHECKS)/scan_shift_bad/scan_shift.log; echo "missing: FAIL chain  3"; exit 1; }
	@grep "^FAIL\|^SCAN" $(CHECKS)/scan_shift_bad/scan_shift.log
	@echo "scan shift failed the broken chain as expected"

# ----------------------------------------------------------------------------
# DRT-1231 pins read by the ECO stage
# ----------------------------------------------------------------------------

# The reader must give exactly the case's pins, and fail on a DRT-1231 line
# in neither of the router's forms
route-retry:
	@mkdir -p $(CHECKS)
	tclsh scripts/route_retry_check.tcl tests/cases/drt_access/route.log > $(CHECKS)/route_retry.txt
	diff tests/cases/drt_access/expected.txt $(CHECKS)/route_retry.txt
	@echo "route_retry_check.tcl read every DRT-1231 pin of the case"

route-retry-bad:
	@mkdir -p $(CHECKS)
	$(call expect_failure,tclsh scripts/route_retry_check.tcl tests/cases/drt_access_bad/route.log,$(CHECKS)/route_retry_bad.txt,route_retry_check.tcl,tests/cases/drt_access_bad/expected.txt)

# ----------------------------------------------------------------------------
# ECO route driver on a router that hangs after DRT-1231
# ----------------------------------------------------------------------------

# The stand-in router hangs until its pin is freed. The driver must stop the
# first try, free the pin and end with the second; when freeing changes
# nothing, it must fail.
ECO_HANG = tests/cases/eco_route_hang
eco_route_watch = $(PYTHON) scripts/eco_route.py --log-dir $(CHECKS)/eco_route \
  --pins $(CHECKS)/eco_route/pins.txt --tries 3 --stall-min 0.02 --silent-min 1 --poll-s 0.5 \
  -- $(ECO_HANG)/router.sh
eco_route_watch_all = $(PYTHON) scripts/eco_route.py --log-dir $(CHECKS)/eco_route \
  --pins $(CHECKS)/eco_route/pins.txt --tries 2 --last-all --stall-min 0.02 --silent-min 1 --poll-s 0.5 \
  -- $(ECO_HANG)/router.sh

eco-route-watch:
	@rm -rf $(CHECKS)/eco_route && mkdir -p $(CHECKS)/eco_route
	$(eco_route_watch) | sed 's#$(CHECKS)/eco_route/##' > $(CHECKS)/eco_route.txt
	diff $(ECO_HANG)/expected.txt $(CHECKS)/eco_route.txt
	@echo "eco_route.py freed the hanging pin and ended"

# With --last-all, the last try routes every net and ends even where the pin
# hangs every try
eco-route-watch-all:
	@rm -rf $(CHECKS)/eco_route && mkdir -p $(CHECKS)/eco_route
	HANG_ALWAYS=1 $(eco_route_watch_all) | sed 's#$(CHECKS)/eco_route/##' > $(CHECKS)/eco_route_all.txt
	diff $(ECO_HANG)/expected_all.txt $(CHECKS)/eco_route_all.txt
	@echo "eco_route.py routed every net in its last try and ended"

eco-route-watch-bad:
	@rm -rf $(CHECKS)/eco_route && mkdir -p $(CHECKS)/eco_route
	$(call expect_failure,HANG_ALWAYS=1 $(eco_route_watch),$(CHECKS)/eco_route_bad.txt,eco_route.py,$(ECO_HANG)/expected_bad.txt)

# ----------------------------------------------------------------------------
# Mutant proofs
# ----------------------------------------------------------------------------

# Each mutant is proved against its own module, with the slot count of the
# ame instance. A time-out or an undecided proof fails.
MUTANTS          = tests/cases/mutants
MUTANT_SLOTS    := $(shell sed -n 's/^ *parameter int CAND_SLOTS *= *\([0-9][0-9]*\).*/\1/p' rtl/ame.sv)
mutant_proof     = $(PYTHON) scripts/mutant_proof.py --yosys $(YOSYS)
sequencer_proof  = $(mutant_proof) --top ctu_sequencer --param CAND_SLOTS=$(MUTANT_SLOTS) \
  --reset core_reset:clk --files rtl/ame_pkg.sv rtl/clock_gate.sv rtl/ctu_sequencer.sv
crossing_proof   = $(mutant_proof) --top config_crossing --reset core_reset:clk --reset fabric_reset:hclk \
  --files rtl/ame_pkg.sv rtl/clock_gate.sv rtl/bit_synchronizer.sv rtl/config_crossing.sv

mutant-proofs:
	$(sequencer_proof) --patch $(MUTANTS)/m00_ctu_sequencer.patch --work $(CHECKS)/mutants/m00
	$(crossing_proof) --patch $(MUTANTS)/m14_config_crossing.patch --work $(CHECKS)/mutants/m14

# The bad mutant clears cu in the drain state rather than in the list-1 window
# state. cu still holds the last CU of pass 0 there, so issue_token differs.
mutant-proofs-bad:
	@mkdir -p $(CHECKS)
	$(call expect_failure,$(sequencer_proof) --patch $(MUTANTS)/bad_ctu_sequencer.patch --work $(CHECKS)/mutants/bad,$(CHECKS)/mutant_proofs_bad.txt,mutant_proof.py,$(MUTANTS)/expected_bad.txt)

# ----------------------------------------------------------------------------
# Status crossing sweep
# ----------------------------------------------------------------------------

# config_crossing alone, with hclk moved against clk in 1 ps steps around a
# core reset after each CTU completion. As above, the PASS line decides, and
# a run that hangs is stopped and fails. The bad input is the crossing before
# its reset flush, which must leave a stale status.
CROSSING_SWEEP = $(CHECKS)/crossing_sweep
CROSSING_BAD   = tests/cases/crossing_bad

define crossing_run
	@rm -rf $(1)
	@mkdir -p $(1)
	$(VERILATOR) --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module config_crossing_tb \
	  -Mdir $(1)/obj rtl/ame_pkg.sv rtl/clock_gate.sv rtl/bit_synchronizer.sv $(2) tb/config_crossing_tb.sv \
	  $(CELL_MODELS) > $(1)/verilator.log 2>&1 || { grep -m 20 "%Error" $(1)/verilator.log; exit 1; }
	timeout 600 $(1)/obj/Vconfig_crossing_tb > $(1)/sweep.log 2>&1 || true
	@grep -v "^- " $(1)/sweep.log
endef

crossing-sweep: $(CELL_MODELS)
	$(call crossing_run,$(CROSSING_SWEEP),rtl/config_crossing.sv)
	@grep -qx "CROSSING PASS" $(CROSSING_SWEEP)/sweep.log

crossing-sweep-bad: $(CELL_MODELS)
	$(call crossing_run,$(CROSSING_SWEEP)_bad,$(CROSSING_BAD)/config_crossing.sv)
	@grep -q "^CROSSING FAIL" $(CROSSING_SWEEP)_bad/sweep.log \
	  || { echo "crossing sweep passed the crossing without its flush"; exit 1; }
	@echo "crossing sweep failed the crossing without its flush as expected"

# ----------------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------------

# Cell area under the keep-out and hold endpoints by slack on the guides
BAND_DB ?= $(BUILD)/3_place.odb
HOLD_DB ?= $(BUILD)/5_1_global_route.odb
export BAND_DB HOLD_DB

.PHONY: band-cells hold-slack-counts

band-cells:
	@test -f $(BAND_DB) || { echo "band-cells: no database $(BAND_DB)"; exit 1; }
	$(run_openroad) scripts/band_cells.tcl 2>&1 | grep '^band_cells:'

hold-slack-counts:
	@test -f $(HOLD_DB) || { echo "hold-slack-counts: no database $(HOLD_DB)"; exit 1; }
	$(run_openroad) scripts/hold_slack_counts.tcl 2>&1 | grep -E '^hold_slack_counts:|^worst slack'
