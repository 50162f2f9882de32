# IDLE POWER AND IR DROP CHECKS
# Included by the top-level Makefile, or run alone with make -f tests/power/power.mk
ifndef SIM_COMMAND
include tools/sim.mk
endif
SHELL := /bin/bash
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
OPENROAD ?= openroad
POWER_BUILD ?= build/power_checks

# Routed layouts and netlists of both levels, and the lane's abstract for the top
TOP_NETLIST  ?= build/top/final.v
LANE_NETLIST ?= build/lane/final.v
TOP_DEF      ?= build/top/final.def
LANE_DEF     ?= build/lane/final.def
LANE_ABSTRACT ?= build/lane/views/pgt_lane.lef
LANE_TYP_LIB ?= build/lane/views/pgt_lane_typ.lib

# Limits of idle against full load, of the IR drop of one level at nominal power and of the total
# at the scaled power
IDLE_POWER_LIMIT_PCT ?= 15
IR_SCALE             ?= 1.25
IR_LEVEL_LIMIT_PCT   ?= 0.8
IR_TOTAL_LIMIT_PCT   ?= 2.0

# Kit views at the typical corner. The layouts' vias come from the platform's technology LEF, which
# the flow and sign-off read. Its resistances are the kit's.
FLOW_HOME ?= /opt/orfs/flow
POWER_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
POWER_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_CELLS := $(POWER_KIT)/sg13g2_stdcell
POWER_SRAMS := $(POWER_KIT)/sg13g2_sram
POWER_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
power_sram_lef = $(POWER_SRAMS)/lef/$(1).lef
power_sram_lib = $(POWER_SRAMS)/lib/$(1)_typ_1p20V_25C.lib
POWER_CELL_VIEWS := $(POWER_TECH_LEF) $(POWER_CELLS)/lef/sg13g2_stdcell.lef
POWER_LANE_SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
POWER_TOP_SRAMS  := RM_IHPSG13_1P_256x64_c2_bm_bist
POWER_LANE_LEFS := $(POWER_CELL_VIEWS) $(foreach sram,$(POWER_LANE_SRAMS),$(call power_sram_lef,$(sram)))
POWER_TOP_LEFS  := $(POWER_CELL_VIEWS) $(foreach sram,$(POWER_TOP_SRAMS),$(call power_sram_lef,$(sram))) $(LANE_ABSTRACT)
POWER_LANE_LIBS := $(POWER_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(POWER_LANE_SRAMS),$(call power_sram_lib,$(sram)))
POWER_TOP_LIBS  := $(POWER_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(POWER_TOP_SRAMS),$(call power_sram_lib,$(sram))) $(LANE_TYP_LIB)
POWER_LANES := u_lane0 u_lane1 u_lane2 u_lane3

# ACTIVITY
# Full load, idle and shift run side by side, one simulator thread each, on the routed netlists.
# POWER_SIM_FLAGS adds clock gates to watch (--gates) and bench settings (--plusarg).
POWER_SIM_FLAGS ?=
POWER_SIM = python3 scripts/power_idle.py simulate --sim '$(SIM_COMMAND)' --out $(POWER_BUILD)/sim \
  --top-netlist $(TOP_NETLIST) --lane-netlist $(LANE_NETLIST) $(POWER_SIM_FLAGS)

$(POWER_BUILD)/sim/runs.done: $(TOP_NETLIST) $(LANE_NETLIST) tests/power/power_tb.sv tests/power/files.f \
  scripts/power_idle.py
	@mkdir -p $(@D)
	@rm -f $@
	@pids=""; for run in workload idle shift; do \
	  $(POWER_SIM) --run $$run > $(@D)/$$run.out 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(@D)/workload.out $(@D)/idle.out $(@D)/shift.out; \
	exit $$status
	@touch $@

# POWER
# One OpenROAD session for each level, side by side with two threads each
power_session = POWER_LEVEL=$(1) POWER_DEF=$(2) POWER_LEFS="$(3)" POWER_LIBS="$(4)" POWER_RULES=$(POWER_RULES) \
  POWER_VCD_DIR=$(POWER_BUILD)/sim POWER_OUT=$(POWER_BUILD)/$(1) POWER_SCOPES="$(5)" \
  $(OPENROAD) -no_init -threads 2 -exit scripts/power_idle.tcl > $(POWER_BUILD)/$(1)_power.log 2>&1

$(POWER_BUILD)/power.done: $(POWER_BUILD)/sim/runs.done $(LANE_DEF) $(TOP_DEF) $(LANE_ABSTRACT) $(LANE_TYP_LIB) \
  scripts/power_idle.tcl
	@rm -f $@
	@echo "power of the lane and the top, typ_1p20V_25C"
	@$(call power_session,lane,$(LANE_DEF),$(POWER_LANE_LEFS),$(POWER_LANE_LIBS),$(POWER_LANES)) & lane=$$!; \
	$(call power_session,top,$(TOP_DEF),$(POWER_TOP_LEFS),$(POWER_TOP_LIBS),top); top=$$?; \
	wait $$lane; lane=$$?; \
	for level in lane top; do \
	  grep -E "^(POWER FAIL|Error|\[ERROR)" $(POWER_BUILD)/$${level}_power.log; \
	  grep -E "^(lane|top) (workload|idle|shift) " $(POWER_BUILD)/$${level}_power.log; \
	done; \
	test $$lane -eq 0 -a $$top -eq 0 -a -s $(POWER_BUILD)/lane/power.txt -a -s $(POWER_BUILD)/top/power.txt
	@touch $@

IDLE_POWER = python3 scripts/power_idle.py judge --lane-power $(POWER_BUILD)/lane/power.txt \
  --top-power $(POWER_BUILD)/top/power.txt

.PHONY: check-idle-power test-check-idle-power test-check-watched-gates check-ir-drop test-check-ir-drop
check-idle-power: $(POWER_BUILD)/power.done
	@$(IDLE_POWER) --limit-pct $(IDLE_POWER_LIMIT_PCT) | tee $(POWER_BUILD)/idle_power.txt; exit $${PIPESTATUS[0]}

# The same figures against a limit of 1% must fail
test-check-idle-power: $(POWER_BUILD)/power.done
	@if $(IDLE_POWER) --limit-pct 1 > $(POWER_BUILD)/idle_power_low_limit.txt; then \
	  cat $(POWER_BUILD)/idle_power_low_limit.txt; echo "the idle power check passed a limit of 1%"; exit 1; fi
	@grep -q "^IDLE POWER FAIL: .* limit 1%" $(POWER_BUILD)/idle_power_low_limit.txt \
	  || { cat $(POWER_BUILD)/idle_power_low_limit.txt; echo "the idle power check failed, but not on the limit"; exit 1; }
	@echo "the idle power check failed as expected: $$(grep '^IDLE POWER FAIL' $(POWER_BUILD)/idle_power_low_limit.txt)"

# The idle run watching the top's root gate, which stays open in idle, must fail on that gate
test-check-watched-gates: $(TOP_NETLIST) $(LANE_NETLIST)
	@mkdir -p $(POWER_BUILD)/tests
	@if python3 scripts/power_idle.py simulate --run idle --sim '$(SIM_COMMAND)' --out $(POWER_BUILD)/tests \
	    --top-netlist $(TOP_NETLIST) --lane-netlist $(LANE_NETLIST) --gates 'u_clock_ctrl.u_top_gate.*' \
	    > $(POWER_BUILD)/tests/idle_top_gate.txt 2>&1; then \
	  echo "the idle run passed with an open gate watched"; exit 1; fi
	@grep -q "watched gate u_clock_ctrl.u_top_gate.u_cell opened in the idle window" $(POWER_BUILD)/tests/idle_top_gate.txt \
	  || { cat $(POWER_BUILD)/tests/idle_top_gate.txt; echo "the idle run failed, but not on the watched gate"; exit 1; }
	@echo "the idle run failed as expected: $$(grep -m1 'watched gate' $(POWER_BUILD)/tests/idle_top_gate.txt | sed 's/^ *//')"

# IR DROP
# The taps are the top's supply pins. The top session then writes each lane's feed points and the
# top grid's drops, which the lane session adds to its own.
ir_session = IR_LEVEL=$(1) IR_DEF=$(2) IR_LEFS="$(3)" IR_POWER_DIR=$(POWER_BUILD)/$(1) \
  IR_LANE_POWER_DIR=$(POWER_BUILD)/lane IR_OUT=$(4) IR_SCALE=$(IR_SCALE) IR_LEVEL_LIMIT_PCT=$(IR_LEVEL_LIMIT_PCT) \
  IR_TOTAL_LIMIT_PCT=$(IR_TOTAL_LIMIT_PCT) $(5) $(OPENROAD) -no_init -threads 4 -exit scripts/ir_drop.tcl
IR_TAPS := $(POWER_BUILD)/ir/taps/taps_VDD.vsrc $(POWER_BUILD)/ir/taps/taps_VSS.vsrc

$(POWER_BUILD)/ir/taps/taps_VDD.vsrc: $(TOP_DEF) $(LANE_ABSTRACT) scripts/ir_drop.tcl
	@mkdir -p $(@D)
	@$(call ir_session,taps,$(TOP_DEF),$(POWER_TOP_LEFS),$(@D)) > $(@D)/taps.log 2>&1 \
	  || { tail -5 $(@D)/taps.log; rm -f $@; false; }
$(POWER_BUILD)/ir/taps/taps_VSS.vsrc: $(POWER_BUILD)/ir/taps/taps_VDD.vsrc ;

check-ir-drop: $(POWER_BUILD)/power.done $(IR_TAPS)
	@mkdir -p $(POWER_BUILD)/ir/top $(POWER_BUILD)/ir/lane
	@rm -f $(POWER_BUILD)/ir/top/top_drops.txt
	@echo "IR drop of the top grid, at $(IR_SCALE) times the power"
	@$(call ir_session,top,$(TOP_DEF),$(POWER_TOP_LEFS),$(POWER_BUILD)/ir/top,\
	    IR_TAPS_VDD=$(word 1,$(IR_TAPS)) IR_TAPS_VSS=$(word 2,$(IR_TAPS))) > $(POWER_BUILD)/ir/top.log 2>&1; \
	top=$$?; grep -E "^(IR DROP|  at the pins|  worst at|workload:|shift:|V[DS][DS]: )|ERROR" $(POWER_BUILD)/ir/top.log; \
	test -s $(POWER_BUILD)/ir/top/top_drops.txt || exit 1; \
	echo "IR drop of the lane grids, at $(IR_SCALE) times the power"; \
	$(call ir_session,lane,$(LANE_DEF),$(POWER_LANE_LEFS),$(POWER_BUILD)/ir/lane,\
	    IR_TOP_DROPS=$(POWER_BUILD)/ir/top/top_drops.txt) > $(POWER_BUILD)/ir/lane.log 2>&1; \
	lane=$$?; grep -E "^(IR DROP|  worst at|workload |shift )|ERROR" $(POWER_BUILD)/ir/lane.log; \
	test $$top -eq 0 -a $$lane -eq 0

# The top fed at the first of its taps on each rail alone must fail on the tap count and the drop
test-check-ir-drop: $(POWER_BUILD)/power.done $(IR_TAPS)
	@mkdir -p $(POWER_BUILD)/ir/one_tap
	@for net in VDD VSS; do head -1 $(POWER_BUILD)/ir/taps/taps_$$net.vsrc > $(POWER_BUILD)/ir/one_tap/taps_$$net.vsrc; done
	@if $(call ir_session,top,$(TOP_DEF),$(POWER_TOP_LEFS),$(POWER_BUILD)/ir/one_tap,\
	    IR_TAPS_VDD=$(POWER_BUILD)/ir/one_tap/taps_VDD.vsrc IR_TAPS_VSS=$(POWER_BUILD)/ir/one_tap/taps_VSS.vsrc) \
	    > $(POWER_BUILD)/ir/one_tap.log 2>&1; then \
	  echo "the IR drop check passed a top fed at one tap a rail"; exit 1; fi
	@grep -q "^IR DROP FAIL: 1 TopMetal2 taps on VDD" $(POWER_BUILD)/ir/one_tap.log \
	  && grep -q "^IR DROP FAIL: top VDD workload" $(POWER_BUILD)/ir/one_tap.log \
	  || { tail -5 $(POWER_BUILD)/ir/one_tap.log; echo "the IR drop check failed, but not on the tap count and the drop"; exit 1; }
	@echo "the IR drop check failed as expected with one tap a rail:"
	@grep "^IR DROP FAIL" $(POWER_BUILD)/ir/one_tap.log | head -4 | sed 's/^/  /'
