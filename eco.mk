# ---------------------------------------------------------------------------
# ECO: PER-SYMBOL RXMER SUMMARY
# The released sources stay as they are. The change lives as patches in eco/rxmer, applied to a copy
# of the sources in the build folder, and the layout change is a script on the released top's
# routed database.
E        := $(BUILD)/eco
ECO_DIR  := eco/rxmer
ECO_SRC  := $(E)/src
ECO_PATCHES := $(wildcard $(ECO_DIR)/rtl.patch $(ECO_DIR)/model.patch $(ECO_DIR)/tb.patch)
ECO_BASE_FILES := $(sort $(shell git ls-files rtl tb model tests/cases 2>/dev/null))

# PATCHED SOURCES
# The patched model writes the cases again, with the expected RxMER results of every symbol.
$(E)/src.hash: $(ECO_BASE_FILES) $(ECO_PATCHES) FORCE
	$(call stamp,$(ECO_PATCHES))

$(ECO_SRC)/.done: $(E)/src.hash
	@echo "eco sources"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@tar -cf - $(ECO_BASE_FILES) | tar -xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py > $(abspath $(E))/gen_cases.log 2>&1 || { tail -5 $(abspath $(E))/gen_cases.log; exit 1; }
	@touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/.done

# SYNTHESIS OF THE PATCHED TOP
# The release's script and settings, as for the top, on the patched copy of the sources. The list
# is taken when the recipe runs, so that files that a patch adds are read too.
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/top/*.v)) $(sort $(wildcard $(ECO_SRC)/rtl/common/*.v)) $(ECO_SRC)/rtl/lane/pgt_lane.v

$(E)/synth.hash: $(ECO_SRC)/.done $(TOP_SDC) tools/synth.tcl tools/flow.mk FORCE
	$(call stamp,$(TOP_SYNTH_SETTINGS) $(shell cat $(ECO_RTL) 2>/dev/null | sha256sum))

$(E)/synth/pgt_top.v: $(E)/synth.hash
	@mkdir -p $(@D) $(E)/logs
	@echo "eco synthesis of the patched top"
	@SYNTH_TOP=pgt_top SYNTH_OUT_DIR=$(@D) SYNTH_LIBS="$(TOP_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS="$(SC_LEF)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOX=pgt_lane \
	SYNTH_FILES="$(abspath $(ECO_RTL))" SYNTH_SDC=$(TOP_SDC) SYNTH_THREADS=$(THREADS) \
	$(TIMED) -o $(E)/logs/synth.time $(RUN_SYNTHESIS) > $(E)/logs/synth.log 2>&1 || { tail -20 $(E)/logs/synth.log; false; }
	@grep -h "FLOW-040" $(E)/logs/synth.log || true

.PHONY: eco-synth
eco-synth: $(E)/synth/pgt_top.v

# ---------------------------------------------------------------------------
# OWN CHECKS ON THE ECO TOP
# The release's own checks on the ECO top with the unchanged lane, each into a folder of its own:
# reset and stagger on the patched RTL, scan shift, MBIST, timing and power on the ECO's netlist and
# DEF, and the floorplan check on its DEF, with the channels held to the link repeaters. Every part
# runs even when an earlier one fails, so one run shows every miss; make then fails.
ECO_CHECK_INPUTS ?= eco eco-src
ECO_CHECK_TOP    ?= $(E)
ECO_CHECK_SOURCE ?= $(ECO_SRC)
ECO_CHECK_SDC    ?= $(TOP_SDC)
ECO_CHECKS       ?= $(BUILD)/checks_eco
ECO_TIMING       ?= $(BUILD)/timing_eco
ECO_POWER        ?= $(BUILD)/power_checks_eco

# The meter measures 4096-QAM (code 12) under full load, the order of 2,391 of the workload's 4,096
# bins, and its clock gates count like the lanes' root gates: none may open in the idle window.
ECO_RXMER_SELECT := 12
ECO_RXMER_GATES  := u_rxmer.*
ECO_POWER_FLAGS  ?= --gates '$(ECO_RXMER_GATES)' --plusarg rxmer_select=$(ECO_RXMER_SELECT)
ECO_RESET_FLAGS  ?= --read-rxmer
ECO_CHANNEL_LINKS := pgt_lane=fft_*,dm_*

eco_check_top = TOP_NETLIST=$(ECO_CHECK_TOP)/final.v TOP_DEF=$(ECO_CHECK_TOP)/final.def \
  TOP_CHAINS=$(ECO_CHECK_TOP)/scan_chains.txt
eco_check_floorplan = TOP_FLOORPLAN_LAYOUT=$(ECO_CHECK_TOP)/final.def TOP_FLOORPLAN_DEF=$(ECO_CHECK_TOP)/final.def \
  TOP_FLOORPLAN_CHAINS=$(ECO_CHECK_TOP)/scan_chains.txt TOP_FLOORPLAN_FLAGS="--channel-links '$(ECO_CHANNEL_LINKS)'" \
  FLOORPLAN_TESTS=$(ECO_CHECKS)/floorplan

.PHONY: eco-checks eco-check-floorplan test-check-floorplan-channels
eco-checks: $(ECO_CHECK_INPUTS)
	@status=0; \
	rtl="$$(echo $(ECO_CHECK_SOURCE)/rtl/*/*.v)"; \
	$(MAKE) -k check-reset-x test-check-reset-x check-stagger test-check-stagger CHECKS_BUILD=$(ECO_CHECKS) \
	  CHECK_RTL="$$rtl" RESET_X_FLAGS="$(ECO_RESET_FLAGS)" || status=1; \
	$(MAKE) -k check-scan-shift test-check-scan-shift check-mbist-gate test-check-mbist-gate CHECKS_BUILD=$(ECO_CHECKS) \
	  $(eco_check_top) || status=1; \
	$(MAKE) -k timing-checks test-timing-checks TIMING_TOP=$(ECO_CHECK_TOP) TIMING_SDC=$(ECO_CHECK_SDC) \
	  TIMING_BUILD=$(ECO_TIMING) || status=1; \
	$(MAKE) -k check-idle-power test-check-idle-power test-check-watched-gates check-ir-drop test-check-ir-drop \
	  POWER_BUILD=$(ECO_POWER) $(eco_check_top) POWER_SIM_FLAGS="$(ECO_POWER_FLAGS)" || status=1; \
	$(MAKE) -k eco-check-floorplan test-check-floorplan test-check-floorplan-channels $(eco_check_floorplan) || status=1; \
	exit $$status

# The list of cells in the channels goes to the report, the verdict to the screen.
eco-check-floorplan:
	@mkdir -p $(ECO_CHECKS)
	@$(MAKE) -s check-floorplan-top > $(ECO_CHECKS)/floorplan_top.txt 2>&1; status=$$?; \
	grep -v "^in a channel: " $(ECO_CHECKS)/floorplan_top.txt; \
	echo "cells listed in $(ECO_CHECKS)/floorplan_top.txt"; exit $$status

# A small top with a gate, a clock buffer and a diode off the links in its channel must fail on
# exactly those three, and pass its link repeaters and the diode on a link net.
test-check-floorplan-channels:
	@mkdir -p $(ECO_CHECKS)/floorplan
	@python3 $(BAD_FLOORPLAN)/make_bad_channels.py $(ECO_CHECKS)/floorplan/channels_bad.def $(ECO_CHECKS)/floorplan/blocks.lef
	@if $(CHECK_FLOORPLAN) --def $(ECO_CHECKS)/floorplan/channels_bad.def --lef $(SC_LEF) --lef $(ECO_CHECKS)/floorplan/blocks.lef \
	    --limits signoff/pgt_top.limits.toml --max-routing-layer $(TOP_TOP_LAYER) --channel-links '$(ECO_CHANNEL_LINKS)' \
	    > $(ECO_CHECKS)/floorplan/channels_bad.txt; then \
	  echo "the check passed cells other than link repeaters in a channel"; exit 1; fi
	@sed -n 's/^in a channel: \([^ ]*\) .*/\1/p' $(ECO_CHECKS)/floorplan/channels_bad.txt | sort > $(ECO_CHECKS)/floorplan/channels_found.txt
	@sort $(BAD_FLOORPLAN)/channels_expected.txt | cmp -s - $(ECO_CHECKS)/floorplan/channels_found.txt \
	  || { cat $(ECO_CHECKS)/floorplan/channels_bad.txt; echo "the check named other cells than the seeded ones"; exit 1; }
	@echo "the check failed the bad channel on all $$(wc -l < $(BAD_FLOORPLAN)/channels_expected.txt) seeded cells: $$(grep '^FAIL' $(ECO_CHECKS)/floorplan/channels_bad.txt)"

# LAYOUT
# The patched top is laid out on the released top's routed database before fill: the new and changed
# registers' cones go in, the cells that they replace come out, and the flow's own ECO, finish, GDS and
# view steps follow with the ECO's build folder as their results folder. Thread counts are pinned,
# so that the repairs come out the same on every run.
ECO_THREADS := 4
# The new cells fill the free sites north of the channel line to 80% at most, from 15 um above it.
ECO_PLACEMENT := ECO_CHANNEL_PORTS="fft_* dm_*" ECO_PLACE_DENSITY=0.8 ECO_LINE_GAP=15
eco_env = $(top_env) RESULTS_DIR=$(E) REPORTS_DIR=$(E)/reports NETLIST=$(E)/synth/pgt_top.v NUM_CORES=$(ECO_THREADS) \
  ECO_START=$(T)/eco.odb ECO_BASE_NETLIST=$(T)/synth/pgt_top.v ECO_BASE_CHAINS=$(T)/scan_chains.txt $(ECO_PLACEMENT)
ECO_SETTINGS = $(TOP_LAYOUT_SETTINGS) $(TOP_LIBS) $(TOP_CLOSE_SETTINGS) $(TOP_FAST_LIBS) ECO_THREADS=$(ECO_THREADS) $(ECO_PLACEMENT)

$(E)/synth/pgt_top.v $(E)/route.odb $(E)/eco.odb $(E)/final.odb $(E)/views/pgt_top_%.lib: THREADS := $(ECO_THREADS)

# The ECO stage on extracted wires takes the released top's hold target, for flat timing. The patch
# repairs on global routes, which read hold too low on many released paths, so it keeps the flow's.
$(E)/eco.hash $(E)/eco.odb: private ECO_HOLD_MARGIN := $(TOP_ECO_HOLD_MARGIN)

eco_input_route := $(T)/eco.odb $(T)/synth/pgt_top.v $(T)/scan_chains.txt $(L)/scan_chains.txt $(E)/synth/pgt_top.v \
  flow/eco/patch.tcl flow/eco/cones.py
eco_input_eco   := $(E)/route.odb flow/common/eco.tcl
eco_input_final := $(E)/eco.odb flow/common/finish.tcl
eco_script_route := flow/eco/patch.tcl
eco_script_eco   := flow/common/eco.tcl
eco_script_final := flow/common/finish.tcl

define eco_stage
$(E)/$(1).hash: $$(eco_input_$(1)) flow/common/scenes.tcl $(FLOW_COMMON) $(TOP_SDC) tools/flow.mk FORCE
	$$(call stamp,$(ECO_SETTINGS) $(if $(filter eco,$(1)),$(ECO_MARGINS)))

$(E)/$(1).odb: $(E)/$(1).hash
	@mkdir -p $(E)/logs $(E)/reports
	@echo "eco $(1)"
	@$$(eco_env) $(TIMED) -o $(E)/logs/$(1).time $$(RUN_LAYOUT) $$(eco_script_$(1)) > $(E)/logs/$(1).log 2>&1 \
	  || { tail -30 $(E)/logs/$(1).log; false; }
	$$(eco_after_$(1))
endef

# The global route of the ECO is its own incremental one, so its overflow comes from the patch report.
define eco_after_final
@grep -E "^global_route_overflow(_final)?_tracks " $(E)/reports/eco_patch.txt >> $(E)/reports/final_timing.txt
endef
$(foreach stage,route eco final,$(eval $(call eco_stage,$(stage))))

$(E)/scan_chains.txt: $(E)/route.odb ;
$(E)/final.def $(E)/final.v: $(E)/final.odb ;

# GDS AND VIEWS
$(E)/gds.hash: $(E)/final.def $(L)/final.gds flow/common/gds.py FORCE
	$(call stamp,$(TOP_GDS_INPUTS))

$(E)/final.gds: $(E)/gds.hash
	@echo "eco GDS"
	@$(TIMED) -o $(E)/logs/gds.time $(GDS_PYTHON) flow/common/gds.py --def $(E)/final.def $(TOP_GDS_INPUTS) --out $@ \
	  > $(E)/logs/gds.log 2>&1 || { tail -20 $(E)/logs/gds.log; false; }

define eco_view
$(E)/views/$(1).hash: $(E)/final.odb $(E)/final.def $(L)/views/pgt_lane_$(1).lib $(L)/views/pgt_lane.lef flow/common/views.tcl \
  scripts/extract_parasitics.tcl $(FLOW_COMMON) $(TOP_SDC) FORCE
	$$(call stamp,$(call top_view_libs,$(1)) $(view_lefs_top) $(RCX_RULES) $(view_rc_$(1)) ECO_THREADS=$(ECO_THREADS))

$(E)/views/pgt_top_$(1).lib: $(E)/views/$(1).hash
	@echo "eco views $(1)"
	@mkdir -p $(E)/views
	@$(call view_extract,top,$(E),$(1))
	@$$(eco_env) VIEW_CORNER=$(1) VIEW_DIR=$(E)/views VIEW_SPEF=$(E)/views/pgt_top_$(1).spef LIB_FILES="$(call top_view_libs,$(1))" \
	TIMING_MODE=func $(TIMED) -o $(E)/logs/views_$(1).time $$(RUN_LAYOUT) flow/common/views.tcl > $(E)/logs/views_$(1).log 2>&1 \
	  || { tail -20 $(E)/logs/views_$(1).log; false; }
endef
$(foreach corner,slow typ fast,$(eval $(call eco_view,$(corner))))
$(E)/views/pgt_top.lef: $(E)/views/pgt_top_slow.lib ;
ECO_VIEWS := $(E)/views/pgt_top.lef $(foreach corner,slow typ fast,$(E)/views/pgt_top_$(corner).lib)

# CHECKS
# The top's floorplan check on the routed ECO layout, with only the link repeaters in the channels,
# and the chain definitions read back from the new chain records.
$(E)/reports/floorplan.txt: $(E)/final.def $(E)/scan_chains.txt $(L)/scan_chains.txt scripts/check_floorplan.py
	@echo "eco floorplan check"
	@$(CHECK_FLOORPLAN) --def $(E)/final.def $(TOP_CHECK) --chains $(E)/scan_chains.txt \
	  --lane-chains $(L)/scan_chains.txt --lanes 4 --channel-links '$(ECO_CHANNEL_LINKS)' > $@.new || { cat $@.new; rm $@.new; false; }
	@mv $@.new $@
	@tail -1 $@

$(E)/scan/chains.txt: $(E)/scan_chains.txt $(L)/scan_chains.txt $(E)/final.v $(L)/final.v scripts/chain_definitions.py
	@mkdir -p $(@D)
	@python3 scripts/chain_definitions.py --top-chains $(E)/scan_chains.txt --lane-chains $(L)/scan_chains.txt \
	  --top-netlist $(E)/final.v --lane-netlist $(L)/final.v --out $@ --cells $(@D)/cells.txt

# [FROZEN] EXCEPTIONS
# The removed and moved cells of the patch report, as the ECO's sign-off configuration lists them.
# The copy in signoff/ is compared with one made from the latest run, so that a stale list fails.
# The start is the DEF that the ECO's first step writes as soon as it has read the released
# database, because sign-off's OpenROAD cannot read the layout tool's .odb (a newer schema).
ECO_FROZEN := signoff/pgt_top_rxmer.frozen.toml
ECO_FROZEN_START := $(E)/start.def

$(E)/pgt_top_rxmer.frozen.toml: $(E)/route.odb flow/eco/frozen_except.py
	@python3 flow/eco/frozen_except.py --report $(E)/reports/eco_patch.txt --start $(ECO_FROZEN_START) --out $@

.PHONY: eco-frozen
eco-frozen: $(E)/pgt_top_rxmer.frozen.toml
	@cmp -s $< $(ECO_FROZEN) || { diff $(ECO_FROZEN) $< | head -20; \
	  echo "$(ECO_FROZEN) differs from $<, which the latest ECO run gives"; exit 1; }
	@echo "$(ECO_FROZEN) matches the latest ECO run"

.PHONY: eco eco-route eco-final eco-gds eco-views eco-check
eco-route: $(E)/route.odb
eco-final: $(E)/final.odb
eco-gds: $(E)/final.gds
eco-views: $(ECO_VIEWS)
eco-check: $(E)/reports/floorplan.txt $(E)/scan/chains.txt eco-frozen
eco: eco-final eco-gds eco-views eco-check

# Picture of the routed ECO layout, with the new cells and the cells moved out of the channels marked
runs/eco_routed.png: $(E)/final.def $(E)/reports/eco_patch.txt flow/eco/picture.py
	@$(GDS_PYTHON) flow/eco/picture.py --def $(E)/final.def --lef $(SC_LEF) --lef $(call sram_lef,$(MAP_SRAM)) \
	  --lef $(L)/views/pgt_lane.lef --report $(E)/reports/eco_patch.txt --out $@

$(E)/reports/eco_patch.txt: $(E)/route.odb ;

.PHONY: eco-picture
eco-picture: runs/eco_routed.png
