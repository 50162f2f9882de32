# Verification targets: reference model, bench under sign-off, own checks, landing checks.

SIGNOFF ?= signoff
PYTHON  ?= python3

.PHONY: model model-long bench bench-lane mutants checks netlist-checks power-checks signoff release ci-signoff ci drc-extra-top drc-flat-top

# REFERENCE MODEL
model:
	$(PYTHON) model/test_model.py

model-long:
	$(PYTHON) model/convergence.py

# BENCH UNDER SIGN-OFF
bench:
	$(SIGNOFF) run signoff/pgt_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top

bench-lane:
	$(SIGNOFF) run signoff/pgt_lane.toml --only lock,design,bench --out $(BUILD)/signoff/bench_lane

mutants:
	$(SIGNOFF) run signoff/pgt_top.toml --only mutants --out $(BUILD)/signoff/mutants_top

# OWN CHECKS
include tests/reset_x/reset_x.mk tests/stagger/stagger.mk tests/scan_shift/scan_shift.mk tests/mbist_gate/mbist_gate.mk
include tests/timing/timing.mk tests/power/power.mk tests/antenna/antenna.mk
include tests/spares/spares.mk tests/worst_paths/worst_paths.mk
include tests/lane_bench/lane_bench.mk

checks: check-reset-x test-check-reset-x check-stagger test-check-stagger test-check-floorplan bench-lane-alone

# The flow checks' own failure cases (test-ci) take several minutes of proof search, so they run
# outside the landing checks, with make test-ci.

# NETLIST CHECKS, on the routed netlists of both levels
netlist-checks: check-scan-shift test-check-scan-shift check-mbist-gate test-check-mbist-gate timing-checks test-timing-checks

power-checks: check-idle-power test-check-idle-power check-ir-drop test-check-ir-drop

# WHOLE SIGN-OFF
# The lane and the top, then the spare lane and the spare top to GDS, the hand-off, the two whole
# sign-off runs, one at a time, then the project's own checks on both levels. Every part runs even
# when an earlier one fails, so one run shows every miss; make then fails. The levels before the
# spare stage are signed off by name, with their own checks:
# SIGNOFF_CONFIGS="pgt_lane pgt_top" SIGNOFF_CHECKS=top-checks.
# SIGNOFF_FLAGS=--release applies the release bars in the same runs. SIGNOFF_RUN names the run in
# the hand-off's manifest.
# Eight jobs leave the mutants check's proofs more of the machine: three of them finish inside
# their fixed CPU limits only when the load is low (runs/mutants_repeat.rst).
SIGNOFF_JOBS    ?= 8
SIGNOFF_FLAGS   ?=
SIGNOFF_RUN     ?=
SIGNOFF_CONFIGS ?= pgt_lane_spares pgt_top_spares
SIGNOFF_CHECKS  ?= spare-lane-checks spare-top-checks

signoff: all spares
	@status=0; \
	$(MAKE) handoff HANDOFF_RUN=$(SIGNOFF_RUN) || status=1; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml --record $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	$(MAKE) -k $(SIGNOFF_CHECKS) || status=1; \
	exit $$status

# RELEASE
# The release bars compare every figure with runs/signoff.csv, so the record comes from make signoff
# first. The hand-off is built beside the runs.
release: all spares
	@status=0; \
	$(MAKE) handoff HANDOFF_RUN=$(SIGNOFF_RUN) > $(BUILD)/handoff.log 2>&1 & handoff=$$!; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml --release -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	wait $$handoff || { tail -20 $(BUILD)/handoff.log; status=1; }; \
	exit $$status

# LANDING CHECKS
# The top's run holds the whole RTL, so its coverage and mutants cover the lanes too.
ci-signoff:
	$(SIGNOFF) run signoff/pgt_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top
	$(SIGNOFF) run signoff/pgt_lane.toml --only lock,design,bench --out $(BUILD)/signoff/ci_lane

ci: model checks ci-signoff ci-flow early

# EXTRA DRC RULES ON THE TOP
# The kit's extra rules take hours on the top's die, so the whole runs leave them out and they run
# once a release, on a routed top, from a copy of its configuration with them switched on:
# DRC_EXTRA_CONFIG=pgt_top_spares checks the spare top, pgt_top the top before the spare stage.
# The merged GDS checked flat runs each part of the rules for up to 3 hours alone (the sign-off
# command's limit for a large die); DRC_EXTRA_PATIENCE multiplies that limit in the copy, since one
# part of an earlier flat run took 159 minutes beside other work.
DRC_EXTRA_CONFIG ?= pgt_top_spares
DRC_EXTRA_PATIENCE ?= 2
drc-extra-top:
	@mkdir -p $(BUILD)/signoff
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e '1a patience = $(DRC_EXTRA_PATIENCE)' signoff/$(DRC_EXTRA_CONFIG).toml > $(BUILD)/signoff/$(DRC_EXTRA_CONFIG)_extra_rules.toml
	grep -q '^extra_rules = true$$' $(BUILD)/signoff/$(DRC_EXTRA_CONFIG)_extra_rules.toml
	grep -q '^patience = $(DRC_EXTRA_PATIENCE)$$' $(BUILD)/signoff/$(DRC_EXTRA_CONFIG)_extra_rules.toml
	$(SIGNOFF) run $(BUILD)/signoff/$(DRC_EXTRA_CONFIG)_extra_rules.toml --only drc -j $(THREADS) --out $(BUILD)/signoff/drc_extra_$(DRC_EXTRA_CONFIG)

# The top's DRC with the main rules, read flat: run in a build folder that holds the routed top and
# lane (spare_top/ and spare_lane/ for the default) and no sign-off run, since with a passing lane run
# under build/signoff the lanes are read as black boxes. Its exit status is the sign-off command's.
DRC_FLAT_OUT ?= $(BUILD)/signoff/drc_flat_$(DRC_EXTRA_CONFIG)
drc-flat-top:
	@mkdir -p $(BUILD)/signoff
	@lane_runs=$$(ls $(BUILD)/signoff/*/report.json 2>/dev/null | grep -v '/drc_flat_' || true); \
	if [ -n "$$lane_runs" ]; then \
	  echo "sign-off runs are under $(BUILD)/signoff ($$lane_runs), so the lanes may be read as black boxes, not flat: use a build folder without them"; exit 1; fi
	$(SIGNOFF) run signoff/$(DRC_EXTRA_CONFIG).toml --only drc -j $(THREADS) --out $(DRC_FLAT_OUT)

# A flat run (no passing lane run under build/signoff) also checks the kit's SRAMs inside the lanes,
# which the sign-off command takes as black boxes where they stand in the top. check-drc-extra-markers
# passes only if every marker of the run is an off-grid vertex of the kit's own SRAM layout at one of
# its places, and every such vertex outside a black box has its marker; its test moves one marker.
DRC_EXTRA_OUT      ?= $(BUILD)/signoff/drc_extra_$(DRC_EXTRA_CONFIG)
DRC_EXTRA_TOP_DEF  ?= $(BUILD)/spare_top/final.def
DRC_EXTRA_LANE_DEF ?= $(BUILD)/spare_lane/final.def
DRC_MARKERS_PYTHON ?= $(or $(PYTHON_EXE),python3)
DRC_KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
drc_markers = $(DRC_MARKERS_PYTHON) scripts/check_flat_drc_markers.py --top-def $(DRC_EXTRA_TOP_DEF) \
  --partition pgt_lane=$(DRC_EXTRA_LANE_DEF) --kit-gds $(DRC_KIT_SRAM)/gds --kit-lef $(DRC_KIT_SRAM)/lef --rule metal1_pin_Offgrid
.PHONY: check-drc-extra-markers test-check-drc-extra-markers
check-drc-extra-markers:
	@$(drc_markers) --run $(DRC_EXTRA_OUT)
test-check-drc-extra-markers:
	@$(DRC_MARKERS_PYTHON) scripts/check_flat_drc_markers.py --run $(DRC_EXTRA_OUT) --move-one $(BUILD)/tests/drc_markers_moved
	@if $(drc_markers) --run $(BUILD)/tests/drc_markers_moved > $(BUILD)/tests/drc_markers_moved.log 2>&1; then \
	  echo "the marker check passed a marker away from the kit's SRAM layout"; exit 1; fi
	@grep -q "^FLAT DRC MARKERS FAIL: 1 of .* not at an off-grid vertex" $(BUILD)/tests/drc_markers_moved.log \
	  || { echo "the marker check failed, but not on the moved marker"; tail -3 $(BUILD)/tests/drc_markers_moved.log; exit 1; }
	@echo "failed as expected: $$(grep '^FLAT DRC MARKERS FAIL' $(BUILD)/tests/drc_markers_moved.log | cut -c1-160)"
