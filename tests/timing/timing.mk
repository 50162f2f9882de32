# TIMING CHECKS ON THE ROUTED LAYOUTS
# Included by verify.mk, or run alone with make -f tests/timing/timing.mk
PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
OPENROAD     ?= openroad
STA          ?= sta
PYTHON       ?= python3
TIMING_BUILD ?= build/timing_checks
FLAT_THREADS ?= 4

# Routed layouts and netlists of both levels
TIMING_LANE ?= build/lane
TIMING_TOP  ?= build/top
TIMING_SDC  ?= constraints/pgt_top.sdc
LANE_INSTANCES := u_lane0 u_lane1 u_lane2 u_lane3

TIMING_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TIMING_CELLS := $(TIMING_KIT)/sg13g2_stdcell
TIMING_SRAMS := $(TIMING_KIT)/sg13g2_sram
TIMING_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
TIMING_LANE_SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
TIMING_TOP_SRAMS  := RM_IHPSG13_1P_256x64_c2_bm_bist
timing_lefs_lane := $(TIMING_TECH_LEF) $(TIMING_CELLS)/lef/sg13g2_stdcell.lef $(foreach sram,$(TIMING_LANE_SRAMS),$(TIMING_SRAMS)/lef/$(sram).lef)
timing_lefs_top  := $(TIMING_TECH_LEF) $(TIMING_CELLS)/lef/sg13g2_stdcell.lef $(foreach sram,$(TIMING_TOP_SRAMS),$(TIMING_SRAMS)/lef/$(sram).lef) \
  $(TIMING_BUILD)/inputs/top/pgt_lane.lef
timing_def_lane := $(TIMING_BUILD)/inputs/lane/final.def
timing_def_top  := $(TIMING_BUILD)/inputs/top/final.def

# PARASITICS
# One extraction a level with the platform's rules, written with the capacitance of the slow corner
# (max) and of the fast corner (min).
RC_MAX_SCALE ?= 1.12
RC_MIN_SCALE ?= 0.88
RCX_RULES    ?= $(PLATFORM_DIR)/rcx_patterns.rules
PARASITICS   := $(TIMING_BUILD)/parasitics

$(PARASITICS)/%_max.spef: $(TIMING_BUILD)/%.source scripts/extract_parasitics.tcl
	@mkdir -p $(@D)
	@echo "extraction, $*"
	@LEF_FILES="$(timing_lefs_$*)" DEF_FILE=$(timing_def_$*) RCX_RULES=$(RCX_RULES) \
	  RC_MAX_SCALE=$(RC_MAX_SCALE) RC_MIN_SCALE=$(RC_MIN_SCALE) SPEF_MAX=$@ SPEF_MIN=$(PARASITICS)/$*_min.spef \
	  $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/extract_parasitics.tcl > $(PARASITICS)/$*.log 2>&1 \
	  || { tail -5 $(PARASITICS)/$*.log; false; }
$(PARASITICS)/%_min.spef: $(PARASITICS)/%_max.spef ;

# The routed results are checked as they stand, and nothing here starts a layout step. Each level's
# files are copied, so that a layout run that ends meanwhile cannot mix two layouts in one check. A
# missing file fails.
timing_files_lane := $(TIMING_LANE)/final.def $(TIMING_LANE)/final.v $(TIMING_LANE)/scan_chains.txt
timing_files_top  := $(TIMING_TOP)/final.def $(TIMING_TOP)/final.v $(TIMING_TOP)/scan_chains.txt \
  $(TIMING_LANE)/views/pgt_lane.lef
TIMING_INPUTS := $(TIMING_BUILD)/inputs
.PHONY: timing-inputs-changed
timing-inputs-changed:

$(TIMING_BUILD)/%.source: timing-inputs-changed
	@rm -rf $(TIMING_INPUTS)/$*.new
	@mkdir -p $(TIMING_INPUTS)/$*.new
	@cp $(timing_files_$*) $(TIMING_INPUTS)/$*.new/ || { echo "routed results of the $* missing"; false; }
	@cd $(TIMING_INPUTS)/$*.new && sha256sum * > ../$*.sums
	@if cmp -s $(TIMING_INPUTS)/$*.sums $@; then rm -rf $(TIMING_INPUTS)/$*.new; \
	else rm -rf $(TIMING_INPUTS)/$*; mv $(TIMING_INPUTS)/$*.new $(TIMING_INPUTS)/$*; cp $(TIMING_INPUTS)/$*.sums $@; \
	  echo "routed $* taken from $(dir $(firstword $(timing_files_$*)))"; fi

# FLAT TIMING
# One session for each mode and corner. bist has the constraints of func, so func stands for it.
FLAT_MODES   ?= func shift capture
FLAT_CORNERS ?= slow fast
FLAT_OUT     := $(TIMING_BUILD)/flat
flat_corner_slow := slow_1p08V_125C
flat_corner_fast := fast_1p32V_m40C
flat_sram_corner_slow := slow_1p08V_125C
flat_sram_corner_fast := fast_1p32V_m55C
flat_rc_slow := max
flat_rc_fast := min
flat_libs = $(TIMING_CELLS)/lib/sg13g2_stdcell_$(flat_corner_$(1)).lib \
  $(foreach sram,$(TIMING_LANE_SRAMS) $(TIMING_TOP_SRAMS),$(TIMING_SRAMS)/lib/$(sram)_$(flat_sram_corner_$(1)).lib)

# flat_env: settings of a session, given mode, corner and output folder
flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(flat_corner_$(2)) FLAT_OUT=$(3) FLAT_THREADS=$(FLAT_THREADS) \
  LIB_FILES="$(call flat_libs,$(2))" TOP_NETLIST=$(TIMING_INPUTS)/top/final.v LANE_NETLIST=$(TIMING_INPUTS)/lane/final.v \
  TOP_SPEF=$(PARASITICS)/top_$(flat_rc_$(2)).spef LANE_SPEF=$(PARASITICS)/lane_$(flat_rc_$(2)).spef \
  LANE_INSTANCES="$(LANE_INSTANCES)" SDC_FILE=$(TIMING_SDC)

FLAT_INPUTS := $(PARASITICS)/top_max.spef $(PARASITICS)/lane_max.spef $(TIMING_BUILD)/top.source $(TIMING_BUILD)/lane.source \
  $(TIMING_SDC) scripts/flat_timing.tcl

# A session's log is kept once it holds a verdict, whichever it is.
$(FLAT_OUT)/%/session.log: $(FLAT_INPUTS)
	@mkdir -p $(@D)
	@echo "flat timing, $(subst _, ,$*)"
	@$(call flat_env,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(@D)) \
	  $(STA) -threads $(FLAT_THREADS) -no_splash -exit scripts/flat_timing.tcl > $@.part 2>&1; \
	  grep -q "^FLAT TIMING \(PASS\|FAIL\)" $@.part || { tail -5 $@.part; echo "FLAT TIMING FAIL $*: no verdict"; false; }
	@mv $@.part $@

FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_LOGS := $(foreach run,$(FLAT_RUNS),$(FLAT_OUT)/$(run)/session.log)

.PHONY: flat-parasitics check-flat-timing test-check-flat-timing
flat-parasitics: $(PARASITICS)/top_max.spef $(PARASITICS)/lane_max.spef

check-flat-timing: $(FLAT_LOGS)
	@printf '%-8s %-16s %9s %9s %9s %9s %13s\n' mode corner setup_ns tns_ns hold_ns hold_tns unconstrained
	@for run in $(FLAT_RUNS); do \
	  file=$(FLAT_OUT)/$$run/timing.txt; \
	  value() { awk -v key=$$1 '$$1 == key { print $$2 }' $$file; }; \
	  printf '%-8s %-16s %9s %9s %9s %9s %13s\n' $${run%_*} $${run#*_} $$(value setup_worst_ns) $$(value setup_tns_ns) \
	    $$(value hold_worst_ns) $$(value hold_tns_ns) $$(value unconstrained_endpoints); \
	done
	@grep -h "^FLAT TIMING" $(FLAT_LOGS)
	@! grep -q "^FLAT TIMING FAIL" $(FLAT_LOGS)

# A session without the top's parasitics, and one that asks for 2 ns of hold slack, must both fail.
FLAT_TESTS := $(TIMING_BUILD)/tests
test-check-flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_TESTS)
	@if $(call flat_env,func,fast,$(FLAT_TESTS)/no_parasitics) TOP_SPEF=$(FLAT_TESTS)/missing.spef \
	    $(STA) -no_splash -exit scripts/flat_timing.tcl > $(FLAT_TESTS)/no_parasitics.log 2>&1; then \
	  echo "flat timing passed without the top's parasitics"; exit 1; fi
	@grep -q "^FLAT TIMING FAIL.*cannot read" $(FLAT_TESTS)/no_parasitics.log \
	  || { echo "flat timing failed, but not on the missing file"; tail -3 $(FLAT_TESTS)/no_parasitics.log; exit 1; }
	@echo "failed as expected: $$(grep '^FLAT TIMING FAIL' $(FLAT_TESTS)/no_parasitics.log)"
	@if $(call flat_env,func,fast,$(FLAT_TESTS)/tight_hold) FLAT_HOLD_LIMIT=2.0 \
	    $(STA) -threads $(FLAT_THREADS) -no_splash -exit scripts/flat_timing.tcl > $(FLAT_TESTS)/tight_hold.log 2>&1; then \
	  echo "flat timing passed a hold limit of 2 ns"; exit 1; fi
	@grep -q "^FLAT TIMING FAIL.*hold slack under 2.0 ns" $(FLAT_TESTS)/tight_hold.log \
	  || { echo "flat timing failed, but not on hold"; tail -3 $(FLAT_TESTS)/tight_hold.log; exit 1; }
	@echo "failed as expected: $$(grep '^FLAT TIMING FAIL' $(FLAT_TESTS)/tight_hold.log)"

# STAGGER
# Group clock arrivals come from the shift sessions at both corners, chains from the routed netlists.
STAGGER_MIN_NS ?= 6.0
STAGGER_CHAINS ?= 8
STAGGER_SPREAD_PCT ?= 5
STAGGER = $(PYTHON) scripts/check_stagger_timing.py --top-netlist $(TIMING_INPUTS)/top/final.v \
  --lane-netlist $(TIMING_INPUTS)/lane/final.v \
  --top-chains $(TIMING_INPUTS)/top/scan_chains.txt --lane-chains $(TIMING_INPUTS)/lane/scan_chains.txt \
  --liberty $(TIMING_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --lanes $(LANE_INSTANCES) \
  --chains $(STAGGER_CHAINS) --spread-pct $(STAGGER_SPREAD_PCT) \
  $(foreach corner,$(FLAT_CORNERS),--registers $(flat_corner_$(corner))=$(FLAT_OUT)/shift_$(corner)/registers.txt)
STAGGER_SHIFT_LOGS := $(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/shift_$(corner)/session.log)

.PHONY: check-stagger-timing test-check-stagger-timing
check-stagger-timing: $(STAGGER_SHIFT_LOGS) scripts/check_stagger_timing.py
	@$(STAGGER) --min-ns $(STAGGER_MIN_NS)

# A lane netlist whose lockup latch 3 is bridged, a top netlist whose first spare scan multiplexer feeds
# nothing (on a top that has one), and a separation limit above the clk period, must each fail.
test-check-stagger-timing: $(STAGGER_SHIFT_LOGS) scripts/check_stagger_timing.py
	@mkdir -p $(TIMING_BUILD)/tests
	@$(PYTHON) scripts/check_stagger_timing.py --bridge-lockup scan_lockup_3 --lane-netlist $(TIMING_INPUTS)/lane/final.v \
	  --write $(TIMING_BUILD)/tests/lane_bridged.v
	@if $(subst $(TIMING_INPUTS)/lane/final.v,$(TIMING_BUILD)/tests/lane_bridged.v,$(STAGGER)) --min-ns $(STAGGER_MIN_NS) \
	    > $(TIMING_BUILD)/tests/stagger_bridged.log 2>&1; then \
	  echo "the stagger check passed a chain without a lockup latch"; exit 1; fi
	@grep -q "^STAGGER TIMING FAIL.*lockup" $(TIMING_BUILD)/tests/stagger_bridged.log \
	  || { echo "the stagger check failed, but not on the lockup latch"; tail -3 $(TIMING_BUILD)/tests/stagger_bridged.log; exit 1; }
	@echo "failed as expected: $$(grep -m1 '^STAGGER TIMING FAIL' $(TIMING_BUILD)/tests/stagger_bridged.log)"
	@rm -f $(TIMING_BUILD)/tests/top_unhooked.v
	@$(PYTHON) scripts/check_stagger_timing.py --unhook-scan-mux --top-netlist $(TIMING_INPUTS)/top/final.v \
	  --lane-netlist $(TIMING_INPUTS)/lane/final.v --write $(TIMING_BUILD)/tests/top_unhooked.v
	@if [ -f $(TIMING_BUILD)/tests/top_unhooked.v ]; then \
	  if $(subst $(TIMING_INPUTS)/top/final.v,$(TIMING_BUILD)/tests/top_unhooked.v,$(STAGGER)) --min-ns $(STAGGER_MIN_NS) \
	      > $(TIMING_BUILD)/tests/stagger_unhooked.log 2>&1; then \
	    echo "the stagger check passed a spare scan multiplexer that feeds nothing"; exit 1; fi; \
	  grep -q "^STAGGER TIMING FAIL.*scan multiplexer" $(TIMING_BUILD)/tests/stagger_unhooked.log \
	    || { echo "the stagger check failed, but not on the scan multiplexer"; tail -3 $(TIMING_BUILD)/tests/stagger_unhooked.log; exit 1; }; \
	  echo "failed as expected: $$(grep -m1 '^STAGGER TIMING FAIL' $(TIMING_BUILD)/tests/stagger_unhooked.log)"; \
	else echo "the scan multiplexer case does not apply: the top has no spare flop built with one"; fi
	@if $(STAGGER) --min-ns 9.0 > $(TIMING_BUILD)/tests/stagger_tight.log 2>&1; then \
	  echo "the stagger check passed a separation limit of 9 ns"; exit 1; fi
	@grep -q "^STAGGER TIMING FAIL.*separation" $(TIMING_BUILD)/tests/stagger_tight.log \
	  || { echo "the stagger check failed, but not on the separation"; tail -3 $(TIMING_BUILD)/tests/stagger_tight.log; exit 1; }
	@echo "failed as expected: $$(grep -m1 '^STAGGER TIMING FAIL' $(TIMING_BUILD)/tests/stagger_tight.log)"

# HOLD BUFFERS
HOLD_LIMIT_PCT ?= 10
hold_check = HOLD_LEVEL=$(1) HOLD_LIMIT_PCT=$(2) LEF_FILES="$(timing_lefs_$(1))" DEF_FILE=$(timing_def_$(1)) \
  $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/check_hold_buffers.tcl > $(TIMING_BUILD)/hold_$(1).log 2>&1; \
  status=$$?; grep "^HOLD BUFFERS" $(TIMING_BUILD)/hold_$(1).log || { tail -3 $(TIMING_BUILD)/hold_$(1).log; status=1; }; \
  test $$status -eq 0

.PHONY: check-hold-buffers test-check-hold-buffers
check-hold-buffers: $(TIMING_BUILD)/lane.source $(TIMING_BUILD)/top.source
	@mkdir -p $(TIMING_BUILD)
	@failed=0; \
	$(call hold_check,lane,$(HOLD_LIMIT_PCT)) || failed=1; \
	$(call hold_check,top,$(HOLD_LIMIT_PCT)) || failed=1; \
	exit $$failed

# A limit of 0.1% must fail the lane.
test-check-hold-buffers: $(TIMING_BUILD)/lane.source
	@mkdir -p $(TIMING_BUILD)
	@if $(call hold_check,lane,0.1); then echo "the hold buffer check passed a limit of 0.1%"; exit 1; fi
	@echo "failed as expected at a limit of 0.1%"

.PHONY: timing-checks test-timing-checks
timing-checks: check-flat-timing check-stagger-timing check-hold-buffers
test-timing-checks: test-check-flat-timing test-check-stagger-timing test-check-hold-buffers
