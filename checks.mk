# ---------------------------------------------------------------------------
# OWN CHECKS ON A ROUTED TOP
# Reset and stagger on the RTL, scan shift, MBIST, timing and power on the top's routed netlist and
# DEF with its lane, and the floorplan check on its DEF with the channels held to the link
# repeaters, each into a folder of its own. Every part runs even when an earlier one fails, so one
# run shows every miss; make then fails. spare-top-checks (spares.mk) runs them on the spare top.
TOP_CHECK_LAYOUT ?= $(T)
TOP_CHECKS       ?= $(BUILD)/checks_top
TOP_TIMING       ?= $(BUILD)/timing_top
TOP_POWER        ?= $(BUILD)/power_checks_top

# The meter measures 4096-QAM (code 12) under full load, the order of 2,391 of the workload's 4,096
# bins, and the RxMER summary's clock gates count like the lanes' root gates: none may open in the
# idle window.
TOP_RXMER_SELECT := 12
TOP_RXMER_GATES  := u_rxmer.*
TOP_POWER_FLAGS  := --gates '$(TOP_RXMER_GATES)' --plusarg rxmer_select=$(TOP_RXMER_SELECT)
TOP_CHANNEL_LINKS := pgt_lane=fft_*,dm_*

top_check_layout = TOP_NETLIST=$(TOP_CHECK_LAYOUT)/final.v TOP_DEF=$(TOP_CHECK_LAYOUT)/final.def \
  TOP_CHAINS=$(TOP_CHECK_LAYOUT)/scan_chains.txt
top_check_floorplan = TOP_FLOORPLAN_LAYOUT=$(TOP_CHECK_LAYOUT)/final.def TOP_FLOORPLAN_DEF=$(TOP_CHECK_LAYOUT)/final.def \
  TOP_FLOORPLAN_CHAINS=$(TOP_CHECK_LAYOUT)/scan_chains.txt TOP_FLOORPLAN_FLAGS="--channel-links '$(TOP_CHANNEL_LINKS)'" \
  FLOORPLAN_TESTS=$(TOP_CHECKS)/floorplan

.PHONY: top-checks top-check-floorplan test-check-floorplan-channels
top-checks:
	@status=0; \
	$(MAKE) -k check-reset-x test-check-reset-x check-stagger test-check-stagger CHECKS_BUILD=$(TOP_CHECKS) || status=1; \
	$(MAKE) -k check-scan-shift test-check-scan-shift check-mbist-gate test-check-mbist-gate CHECKS_BUILD=$(TOP_CHECKS) \
	  $(top_check_layout) || status=1; \
	$(MAKE) -k timing-checks test-timing-checks TIMING_TOP=$(TOP_CHECK_LAYOUT) TIMING_SDC=$(TOP_SDC) \
	  TIMING_BUILD=$(TOP_TIMING) || status=1; \
	$(MAKE) -k check-idle-power test-check-idle-power test-check-watched-gates check-ir-drop test-check-ir-drop \
	  POWER_BUILD=$(TOP_POWER) $(top_check_layout) POWER_SIM_FLAGS="$(TOP_POWER_FLAGS)" || status=1; \
	$(MAKE) -k top-check-floorplan test-check-floorplan test-check-floorplan-channels $(top_check_floorplan) || status=1; \
	exit $$status

# The list of cells in the channels goes to the report, the verdict to the screen.
top-check-floorplan:
	@mkdir -p $(TOP_CHECKS)
	@$(MAKE) -s check-floorplan-top > $(TOP_CHECKS)/floorplan_top.txt 2>&1; status=$$?; \
	grep -v "^in a channel: " $(TOP_CHECKS)/floorplan_top.txt; \
	echo "cells listed in $(TOP_CHECKS)/floorplan_top.txt"; exit $$status

# A small top with a gate, a clock buffer and a diode off the links in its channel must fail on
# exactly those three, and pass its link repeaters and the diode on a link net.
test-check-floorplan-channels:
	@mkdir -p $(TOP_CHECKS)/floorplan
	@python3 $(BAD_FLOORPLAN)/make_bad_channels.py $(TOP_CHECKS)/floorplan/channels_bad.def $(TOP_CHECKS)/floorplan/blocks.lef
	@if $(CHECK_FLOORPLAN) --def $(TOP_CHECKS)/floorplan/channels_bad.def --lef $(SC_LEF) --lef $(TOP_CHECKS)/floorplan/blocks.lef \
	    --limits signoff/pgt_top.limits.toml --max-routing-layer $(TOP_TOP_LAYER) --channel-links '$(TOP_CHANNEL_LINKS)' \
	    > $(TOP_CHECKS)/floorplan/channels_bad.txt; then \
	  echo "the check passed cells other than link repeaters in a channel"; exit 1; fi
	@sed -n 's/^in a channel: \([^ ]*\) .*/\1/p' $(TOP_CHECKS)/floorplan/channels_bad.txt | sort > $(TOP_CHECKS)/floorplan/channels_found.txt
	@sort $(BAD_FLOORPLAN)/channels_expected.txt | cmp -s - $(TOP_CHECKS)/floorplan/channels_found.txt \
	  || { cat $(TOP_CHECKS)/floorplan/channels_bad.txt; echo "the check named other cells than the seeded ones"; exit 1; }
	@echo "the check failed the bad channel on all $$(wc -l < $(BAD_FLOORPLAN)/channels_expected.txt) seeded cells: $$(grep '^FAIL' $(TOP_CHECKS)/floorplan/channels_bad.txt)"
