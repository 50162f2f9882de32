# ---------------------------------------------------------------------------
# RELEASE 1.2: STATUS.MER_READY BY A METAL-ONLY CHANGE ON THE SPARE TOP
# The sources are the released ones with the patches of release 1.1 and then those of eco/mer_ready
# applied, in a copy in the build folder.
M        := $(BUILD)/metal
METAL_DIR := eco/mer_ready
METAL_SRC := $(M)/src
METAL_PATCHES := $(ECO_PATCHES) $(wildcard $(METAL_DIR)/rtl.patch $(METAL_DIR)/model.patch $(METAL_DIR)/tb.patch)

# PATCHED SOURCES
$(M)/src.hash: $(ECO_BASE_FILES) $(METAL_PATCHES) FORCE
	$(call stamp,$(METAL_PATCHES))

$(METAL_SRC)/.done: $(M)/src.hash
	@echo "metal sources"
	@rm -rf $(METAL_SRC)
	@mkdir -p $(METAL_SRC)
	@tar -cf - $(ECO_BASE_FILES) | tar -xf - -C $(METAL_SRC)
	@for patch in $(METAL_PATCHES); do \
	  patch -p1 -s -d $(METAL_SRC) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cd $(METAL_SRC) && $(PYTHON) model/gen_cases.py > $(abspath $(M))/gen_cases.log 2>&1 || { tail -5 $(abspath $(M))/gen_cases.log; exit 1; }
	@touch $@

.PHONY: metal-src
metal-src: $(METAL_SRC)/.done

# SYNTHESIS OF THE PATCHED TOP
# The release's script and settings on the patched sources, for the size check and as the reference
# of equivalence; the layout change itself rewires spares only.
METAL_RTL = $(sort $(wildcard $(METAL_SRC)/rtl/top/*.v)) $(sort $(wildcard $(METAL_SRC)/rtl/common/*.v)) $(METAL_SRC)/rtl/lane/pgt_lane.v

$(M)/synth.hash: $(METAL_SRC)/.done $(TOP_SDC) tools/synth.tcl tools/flow.mk FORCE
	$(call stamp,$(TOP_SYNTH_SETTINGS) $(shell cat $(METAL_RTL) 2>/dev/null | sha256sum))

$(M)/synth/pgt_top.v: $(M)/synth.hash
	@mkdir -p $(@D) $(M)/logs
	@echo "metal synthesis of the patched top"
	@SYNTH_TOP=pgt_top SYNTH_OUT_DIR=$(@D) SYNTH_LIBS="$(TOP_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS="$(SC_LEF)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOX=pgt_lane \
	SYNTH_FILES="$(abspath $(METAL_RTL))" SYNTH_SDC=$(TOP_SDC) SYNTH_THREADS=$(ECO_THREADS) \
	$(TIMED) -o $(M)/logs/synth.time $(RUN_SYNTHESIS) > $(M)/logs/synth.log 2>&1 || { tail -20 $(M)/logs/synth.log; false; }
	@grep -h "FLOW-040" $(M)/logs/synth.log || true

.PHONY: metal-synth
metal-synth: $(M)/synth/pgt_top.v

# PLAN
# flow/metal/plan.py finds the released nets that the patch taps, proves each one's function and the
# patched cones against the RTL, chooses the spares and writes the edits, before any routing.
METAL_VIEW := $(M)/spare_view.txt
METAL_PLAN_LEFS := $(SC_LEF) $(call sram_lef,$(MAP_SRAM)) $(SL)/views/pgt_lane.lef

$(METAL_VIEW): $(ST)/final.def scripts/spare_view.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/spare_view.py --def $(ST)/final.def --lef $(spare_lefs_top) --out $@ > $(M)/spare_view.log \
	  || { cat $(M)/spare_view.log; false; }


# LAYOUT
# Spare inputs are cut from their ties and joined, and only the changed nets are routed, in Metal2
# to Metal4. Fill and every cell stay.
METAL_THREADS := 4
metal_env = $(spare_top_env) RESULTS_DIR=$(M) REPORTS_DIR=$(M)/reports NUM_CORES=$(METAL_THREADS) \
  METAL_START=$(ST)/final.odb METAL_PLAN=$(M)/plan.txt METAL_LAYERS=Metal2-Metal4

$(M)/held.def $(M)/final.odb $(M)/views/pgt_top_%.lib: THREADS := $(METAL_THREADS)

# Three sessions and a splice: the edits on the spare top's database, a scratch routing session
# that holds every other net's wires as special wiring, the splice of the new wires into the
# patched DEF with a check that nothing else moved, and the finish on the spliced DEF.
metal_held_env = TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS="$(call sram_lef,$(MAP_SRAM)) $(SL)/views/pgt_lane.lef" \
  FLOW_DIR=$(FLOW_DIR) REPORTS_DIR=$(M)/reports METAL_PATCHED_DEF=$(M)/trimmed.def METAL_CHANGED_NETS=$(M)/changed_nets.txt METAL_GAINED_PINS=$(M)/gained_pins.txt \
  METAL_TRIMMED_NETS=$(M)/trimmed_nets.txt \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=$(TOP_TOP_LAYER) METAL_ROUTED_DEF=$(M)/held.def METAL_LAYERS=Metal2-Metal4
METAL_SPLICE_LAYERS := Metal1 Metal2 Metal3 Metal4



# The plan, the edits and the held routing run as one step. Where the held routing finds no way
# into a spare's pin (DRT-0073), because held wires of neighbours shut it in, the plan is made again
# without that spare, up to six times; the spares passed over are listed in reports/avoided.txt.
METAL_ATTEMPTS := 6
metal_plan = $(PYTHON) flow/metal/plan.py --netlist $(ST)/final.v --def $(ST)/final.def --liberty $(call cell_lib,$(CORNER)) \
  --lef $(METAL_PLAN_LEFS) --view $(METAL_VIEW) --synth $(M)/synth/pgt_top.v --synth-base $(E)/synth/pgt_top.v

$(M)/route.hash: $(ST)/final.odb $(ST)/final.v $(ST)/final.def $(METAL_VIEW) $(M)/synth/pgt_top.v $(E)/synth/pgt_top.v \
  flow/metal/plan.py scripts/spare_view.py scripts/check_spare_spread.py flow/metal/metal.tcl flow/metal/trim.py flow/metal/route_held.tcl \
  flow/spares/procs.tcl flow/common/scenes.tcl $(FLOW_COMMON) $(TOP_SDC) $(SPARE_LANE_VIEWS) tools/flow.mk FORCE
	$(call stamp,$(call cell_lib,$(CORNER)) $(METAL_PLAN_LEFS) $(TOP_LAYOUT_SETTINGS) $(TOP_LIBS) $(TOP_CLOSE_SETTINGS) \
	  $(TOP_FAST_LIBS) METAL_THREADS=$(METAL_THREADS) METAL_ATTEMPTS=$(METAL_ATTEMPTS) $(metal_held_env))

$(M)/held.def: $(M)/route.hash
	@mkdir -p $(M)/logs $(M)/reports
	@avoid=""; \
	for attempt in $$(seq $(METAL_ATTEMPTS)); do \
	  echo "metal plan, patch and held routing, attempt $$attempt$${avoid:+, without$$avoid}"; \
	  $(metal_plan) $${avoid:+--avoid$$avoid} --out $(M)/plan.txt --report $(M)/reports/plan.txt > $(M)/logs/plan.log 2>&1 \
	    || { tail -20 $(M)/logs/plan.log; exit 1; }; \
	  $(metal_env) $(TIMED) -o $(M)/logs/patch.time $(RUN_LAYOUT) flow/metal/metal.tcl > $(M)/logs/patch.log 2>&1 \
	    || { tail -30 $(M)/logs/patch.log; exit 1; }; \
	  $(PYTHON) flow/metal/trim.py --patched $(M)/patched.def --trimmed $(M)/trimmed_nets.txt --cut-pins $(M)/cut_pins.txt \
	    --layers $(METAL_SPLICE_LAYERS) --out $(M)/trimmed.def > $(M)/logs/trim.log 2>&1 || { cat $(M)/logs/trim.log; exit 1; }; \
	  if $(metal_held_env) $(TIMED) -o $(M)/logs/held.time $(RUN_LAYOUT) flow/metal/route_held.tcl > $(M)/logs/held.log 2>&1; then \
	    printf '%s\n' $$avoid > $(M)/reports/avoided.txt; exit 0; \
	  fi; \
	  shut=$$(sed -n 's/.*No access point for \(spare_[^/]*\)\/.*/\1/p' $(M)/logs/held.log | sort -u | tr '\n' ' '); \
	  [ -n "$$shut" ] || { tail -30 $(M)/logs/held.log; exit 1; }; \
	  echo "  no way into a pin of $$shut"; \
	  avoid="$$avoid $$shut"; \
	done; \
	echo "no plan of the metal change routed in $(METAL_ATTEMPTS) attempts"; exit 1
$(M)/plan.txt $(M)/patched.def $(M)/trimmed.def $(M)/changed_nets.txt $(M)/gained_pins.txt $(M)/trimmed_nets.txt $(M)/cut_pins.txt $(M)/reports/metal_patch.txt $(M)/reports/avoided.txt: $(M)/held.def ;

.PHONY: metal-plan
metal-plan: $(M)/held.def

$(M)/splice.hash: $(M)/held.def $(M)/trimmed.def $(M)/changed_nets.txt $(M)/trimmed_nets.txt $(ST)/final.def flow/metal/splice.py FORCE
	$(call stamp,$(METAL_SPLICE_LAYERS))

$(M)/spliced.def: $(M)/splice.hash
	@$(PYTHON) flow/metal/splice.py --start $(ST)/final.def --patched $(M)/trimmed.def --routed $(M)/held.def \
	  --changed $(M)/changed_nets.txt --kept $(M)/held.def.kept --trimmed $(M)/trimmed_nets.txt --layers $(METAL_SPLICE_LAYERS) --out $@.new > $(M)/logs/splice.log 2>&1 \
	  || { cat $(M)/logs/splice.log; rm -f $@.new; false; }
	@mv $@.new $@
	@cat $(M)/logs/splice.log

$(M)/finish.hash: $(M)/spliced.def flow/metal/finish.tcl flow/common/scenes.tcl $(FLOW_COMMON) $(TOP_SDC) $(SPARE_LANE_VIEWS) FORCE
	$(call stamp,$(TOP_LIBS) $(TOP_FAST_LIBS) METAL_THREADS=$(METAL_THREADS))

$(M)/final.odb: $(M)/finish.hash
	@echo "metal finish"
	@$(metal_env) METAL_SPLICED_DEF=$(M)/spliced.def $(TIMED) -o $(M)/logs/final.time $(RUN_LAYOUT) flow/metal/finish.tcl \
	  > $(M)/logs/final.log 2>&1 || { tail -30 $(M)/logs/final.log; false; }
	@cp $(ST)/scan_chains.txt $(M)/scan_chains.txt

$(M)/final.def $(M)/final.v $(M)/scan_chains.txt: $(M)/final.odb ;

# GDS, VIEWS AND MASKS
$(M)/gds.hash: $(M)/final.def $(SL)/final.gds flow/common/gds.py FORCE
	$(call stamp,$(SPARE_TOP_GDS_INPUTS))

$(M)/final.gds: $(M)/gds.hash
	@echo "metal GDS"
	@$(TIMED) -o $(M)/logs/gds.time $(GDS_PYTHON) flow/common/gds.py --def $(M)/final.def $(SPARE_TOP_GDS_INPUTS) --out $@ \
	  > $(M)/logs/gds.log 2>&1 || { tail -20 $(M)/logs/gds.log; false; }

define metal_view
$(M)/views/$(1).hash: $(M)/final.odb $(M)/final.def $(SL)/views/pgt_lane_$(1).lib $(SL)/views/pgt_lane.lef flow/common/views.tcl \
  scripts/extract_parasitics.tcl $(FLOW_COMMON) $(TOP_SDC) FORCE
	$$(call stamp,$(call spare_lane_views,$(call top_view_libs,$(1))) $(spare_view_lefs_top) $(RCX_RULES) $(view_rc_$(1)) METAL_THREADS=$(METAL_THREADS))

$(M)/views/pgt_top_$(1).lib: $(M)/views/$(1).hash
	@echo "metal views $(1)"
	@mkdir -p $(M)/views
	@$(call spare_extract,$(spare_view_lefs_top),$(M),top,$(1))
	@$$(metal_env) VIEW_CORNER=$(1) VIEW_DIR=$(M)/views VIEW_SPEF=$(M)/views/pgt_top_$(1).spef \
	LIB_FILES="$(call spare_lane_views,$(call top_view_libs,$(1)))" \
	TIMING_MODE=func $(TIMED) -o $(M)/logs/views_$(1).time $$(RUN_LAYOUT) flow/common/views.tcl > $(M)/logs/views_$(1).log 2>&1 \
	  || { tail -20 $(M)/logs/views_$(1).log; false; }
endef
$(foreach corner,slow typ fast,$(eval $(call metal_view,$(corner))))
$(M)/views/pgt_top.lef: $(M)/views/pgt_top_slow.lib ;
METAL_VIEWS := $(M)/views/pgt_top.lef $(foreach corner,slow typ fast,$(M)/views/pgt_top_$(corner).lib)

# The layers that differ between the spare top and the metal top. Only Metal1 to Metal4 and their
# vias may; the bad input compares the ECO top of release 1.1 with the spare top, whose base layers
# differ, and must fail.
MASK_NAMES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
METAL_MASKS_ALLOWED := Metal1.drawing Via1.drawing Metal2.drawing Via2.drawing Metal3.drawing Via3.drawing Metal4.drawing
compare_masks = $(GDS_PYTHON) scripts/compare_masks.py --top pgt_top --names $(MASK_NAMES) \
  $(foreach layer,$(METAL_MASKS_ALLOWED),--allow $(layer))

$(M)/masks.hash: $(ST)/final.gds $(M)/final.gds scripts/compare_masks.py FORCE
	$(call stamp,$(METAL_MASKS_ALLOWED))

$(M)/masks.txt: $(M)/masks.hash
	@echo "metal masks against the spare top"
	@$(compare_masks) --old $(ST)/final.gds --new $(M)/final.gds --out $@.new > $(M)/logs/masks.log 2>&1 \
	  || { tail -5 $(M)/logs/masks.log; rm -f $@.new; false; }
	@mv $@.new $@
	@tail -1 $(M)/logs/masks.log

.PHONY: metal metal-final metal-gds metal-views metal-masks test-metal-masks
metal-final: $(M)/final.odb
metal-gds: $(M)/final.gds
metal-views: $(METAL_VIEWS)
metal-masks: $(M)/masks.txt
metal: metal-final metal-gds metal-views metal-masks

test-metal-masks: $(E)/final.gds $(ST)/final.gds
	@mkdir -p $(M)/tests
	@if $(compare_masks) --old $(E)/final.gds --new $(ST)/final.gds --out $(M)/tests/masks_bad.txt > $(M)/tests/masks_bad.log 2>&1; then \
	  echo "the mask comparison passed the spare top against the ECO top"; exit 1; fi
	@grep -q "^MASKS FAIL: layers outside" $(M)/tests/masks_bad.log || { tail -3 $(M)/tests/masks_bad.log; \
	  echo "the mask comparison failed, but not on the base layers"; exit 1; }
	@echo "the mask comparison failed the spare top against the ECO top: $$(tail -1 $(M)/tests/masks_bad.log | cut -c1-120)"

# OWN CHECKS ON THE METAL TOP
# Every check of the ECO top on the metal top with the spare lane and the patched sources, the
# spread of the spine's spares after the change, and the spare view.
METAL_CHECKS ?= $(BUILD)/checks_metal

.PHONY: metal-checks
metal-checks: metal metal-src
	@status=0; \
	$(MAKE) -k eco-checks ECO_CHECK_INPUTS=metal-src ECO_CHECK_TOP=$(M) ECO_CHECK_SOURCE=$(METAL_SRC) ECO_CHECKS=$(METAL_CHECKS) \
	  ECO_TIMING=$(BUILD)/timing_metal ECO_POWER=$(BUILD)/power_checks_metal $(spare_lane_overrides) || status=1; \
	$(MAKE) -s check-spare-spread spare-view SPARE_LEVEL=top SPARE_DEF=$(M)/final.def \
	  CHECKS_BUILD=$(METAL_CHECKS) SPARE_VIEW_OUT=$(METAL_CHECKS)/spare_view.txt || status=1; \
	exit $$status

# PICTURE
# The metal top with the spares that the change uses marked
$(M)/reports/used_spares.txt: $(M)/plan.txt
	@sed -n 's/^# spare \([^ ]*\) .*/added \1/p' $< > $@

runs/metal_top.png: $(M)/final.def $(M)/reports/used_spares.txt flow/eco/picture.py
	@$(GDS_PYTHON) flow/eco/picture.py --def $(M)/final.def $(SPARE_PICTURE_LEFS_TOP) --report $(M)/reports/used_spares.txt --out $@

.PHONY: metal-picture
metal-picture: runs/metal_top.png
