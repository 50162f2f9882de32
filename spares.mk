# ---------------------------------------------------------------------------
# SPARE CELLS IN THE LANE AND THE TOP
# Each level's spare stage runs on its routed database before fill, and the flow's own ECO, finish,
# GDS and view steps follow with the spare level's build folder as their results folder. Thread counts are pinned, so that the
# repairs come out the same on every run.
SL := $(BUILD)/spare_lane
ST := $(BUILD)/spare_top
SPARE_THREADS := 4

# Grids: six columns of seven clusters over the lane's rows, three columns of sixteen in the spine. A lane
# cluster's leaf buffer takes a register leaf anywhere in the lane, since every other tree net there
# clocks its flops too early for the port registers' skew; in the spine it takes one within 300 um.
SPARE_LANE_SETTINGS := SPARE_COLUMNS=6 SPARE_ROWS=7 SPARE_CLOCK_ROOT=port:clk SPARE_LEAF_REACH=150 SPARE_BUFFER_REACH=1500 SPARE_TIE_LOADS=7 SPARE_REROUTE_ROUNDS=0 SPARE_SPLIT_DISTANCE=150
SPARE_TOP_SETTINGS  := SPARE_COLUMNS=3 SPARE_ROWS=16 SPARE_CLOCK_ROOT=inst:u_clock_ctrl.u_top_gate.u_cell/GCLK \
  SPARE_LEAF_REACH=150 SPARE_TIE_LOADS=7 SPARE_REROUTE_ROUNDS=0 SPARE_SPLIT_DISTANCE=150
SPARE_SCRIPTS := flow/spares/spares.tcl flow/spares/procs.tcl

# The spare top reads the spare lane's views and GDS in place of the released lane's.
spare_lane_views = $(subst $(L)/views/,$(SL)/views/,$(1))

spare_lane_env = $(lane_env) RESULTS_DIR=$(SL) REPORTS_DIR=$(SL)/reports NUM_CORES=$(SPARE_THREADS) \
  SPARE_START=$(L)/eco.odb SPARE_BASE_CHAINS=$(L)/scan_chains.txt LANE_SCAN_CHAINS= $(SPARE_LANE_SETTINGS)
spare_top_env = $(call spare_lane_views,$(top_env)) RESULTS_DIR=$(ST) REPORTS_DIR=$(ST)/reports NUM_CORES=$(SPARE_THREADS) \
  SPARE_START=$(T)/eco.odb SPARE_BASE_CHAINS=$(T)/scan_chains.txt LANE_SCAN_CHAINS=$(SL)/scan_chains.txt $(SPARE_TOP_SETTINGS)

SPARE_LANE_VIEWS := $(SL)/views/pgt_lane.lef $(foreach corner,slow typ fast,$(SL)/views/pgt_lane_$(corner).lib)

$(SL)/route.odb $(SL)/eco.odb $(SL)/final.odb $(ST)/route.odb $(ST)/eco.odb $(ST)/final.odb: THREADS := $(SPARE_THREADS)
$(SL)/views/pgt_lane_%.lib $(ST)/views/pgt_top_%.lib: THREADS := $(SPARE_THREADS)

# The top's ECO stage keeps the top's hold target and input guard, for flat timing with the lanes.
$(ST)/eco.hash $(ST)/eco.odb: private ECO_HOLD_MARGIN := $(TOP_ECO_HOLD_MARGIN)
$(ST)/eco.hash $(ST)/eco.odb: private FLOW_EXTRA_SDC := $(TOP_HOLD_GUARD)

# STAGES
# spare_stage: level tag, folder, environment, settings, inputs of the spare stage
spare_input_lane := $(L)/eco.odb $(L)/scan_chains.txt
spare_input_top  := $(T)/eco.odb $(T)/scan_chains.txt $(SL)/scan_chains.txt $(SPARE_LANE_VIEWS)
spare_settings_lane = $(LANE_LAYOUT_SETTINGS) $(LANE_LIBS) $(LANE_CLOSE_SETTINGS) $(LANE_FAST_LIBS) $(SPARE_LANE_SETTINGS)
spare_settings_top  = $(TOP_LAYOUT_SETTINGS) $(TOP_LIBS) $(TOP_CLOSE_SETTINGS) $(TOP_FAST_LIBS) $(SPARE_TOP_SETTINGS)
spare_dir_lane := $(SL)
spare_dir_top  := $(ST)
spare_sdc_lane := $(LANE_SDC)
spare_sdc_top  := $(TOP_SDC)

define spare_stage
$(spare_dir_$(1))/$(2).hash: $(3) flow/common/scenes.tcl $(FLOW_COMMON) $(spare_sdc_$(1)) tools/flow.mk FORCE
	$$(call stamp,$(spare_settings_$(1)) SPARE_THREADS=$(SPARE_THREADS) $(if $(filter eco,$(2)),$(ECO_MARGINS)))

$(spare_dir_$(1))/$(2).odb: $(spare_dir_$(1))/$(2).hash
	@mkdir -p $(spare_dir_$(1))/logs $(spare_dir_$(1))/reports
	@echo "spare $(1) $(2)"
	@$$(spare_$(1)_env) $(TIMED) -o $(spare_dir_$(1))/logs/$(2).time $$(RUN_LAYOUT) $(4) > $(spare_dir_$(1))/logs/$(2).log 2>&1 \
	  || { tail -30 $(spare_dir_$(1))/logs/$(2).log; false; }
endef
$(eval $(call spare_stage,lane,route,$(spare_input_lane) $(SPARE_SCRIPTS),flow/spares/spares.tcl))
$(eval $(call spare_stage,lane,eco,$(SL)/route.odb flow/common/eco.tcl,flow/common/eco.tcl))
$(eval $(call spare_stage,lane,final,$(SL)/eco.odb flow/common/finish.tcl scripts/extract_parasitics.tcl,flow/common/finish.tcl))
$(eval $(call spare_stage,top,route,$(spare_input_top) $(SPARE_SCRIPTS),flow/spares/spares.tcl))
$(eval $(call spare_stage,top,eco,$(ST)/route.odb flow/common/eco.tcl $(TOP_HOLD_GUARD),flow/common/eco.tcl))
$(eval $(call spare_stage,top,final,$(ST)/eco.odb flow/common/finish.tcl scripts/extract_parasitics.tcl,flow/common/finish.tcl))

$(SL)/scan_chains.txt $(SL)/start.def $(SL)/reports/spares.txt: $(SL)/route.odb ;
$(ST)/scan_chains.txt $(ST)/start.def $(ST)/reports/spares.txt: $(ST)/route.odb ;
$(SL)/final.def $(SL)/final.v: $(SL)/final.odb ;
$(ST)/final.def $(ST)/final.v: $(ST)/final.odb ;

# GDS
SPARE_TOP_GDS_INPUTS := $(call spare_lane_views,$(subst $(L)/final.gds,$(SL)/final.gds,$(TOP_GDS_INPUTS)))

$(SL)/gds.hash: $(SL)/final.def flow/common/gds.py FORCE
	$(call stamp,$(LANE_GDS_INPUTS))

$(SL)/final.gds: $(SL)/gds.hash
	@echo "spare lane GDS"
	@$(TIMED) -o $(SL)/logs/gds.time $(GDS_PYTHON) flow/common/gds.py --def $(SL)/final.def $(LANE_GDS_INPUTS) --out $@ \
	  > $(SL)/logs/gds.log 2>&1 || { tail -20 $(SL)/logs/gds.log; false; }

$(ST)/gds.hash: $(ST)/final.def $(SL)/final.gds flow/common/gds.py FORCE
	$(call stamp,$(SPARE_TOP_GDS_INPUTS))

$(ST)/final.gds: $(ST)/gds.hash
	@echo "spare top GDS"
	@$(TIMED) -o $(ST)/logs/gds.time $(GDS_PYTHON) flow/common/gds.py --def $(ST)/final.def $(SPARE_TOP_GDS_INPUTS) --out $@ \
	  > $(ST)/logs/gds.log 2>&1 || { tail -20 $(ST)/logs/gds.log; false; }

# VIEWS
# One session a corner, as for the released levels: the lane in capture, the top in func.
spare_view_lefs_top := $(call spare_lane_views,$(view_lefs_top))

# spare_extract: LEF files, folder, level, corner
spare_extract = LEF_FILES="$(1)" DEF_FILE=$(2)/final.def RCX_RULES=$(RCX_RULES) \
  RC_MAX_SCALE=$(view_rc_$(4)) RC_MIN_SCALE=1.0 SPEF_MAX=$(2)/views/pgt_$(3)_$(4).spef SPEF_MIN=/dev/null \
  $(TIMED) -o $(2)/logs/views_extract_$(4).time $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/extract_parasitics.tcl \
  > $(2)/logs/views_extract_$(4).log 2>&1 || { tail -5 $(2)/logs/views_extract_$(4).log; false; }

define spare_lane_view
$(SL)/views/$(1).hash: $(SL)/final.odb $(SL)/final.def flow/common/views.tcl scripts/extract_parasitics.tcl $(FLOW_COMMON) $(LANE_SDC) FORCE
	$$(call stamp,$(call lane_view_libs,$(1)) $(view_lefs_lane) $(RCX_RULES) $(view_rc_$(1)) SPARE_THREADS=$(SPARE_THREADS))

$(SL)/views/pgt_lane_$(1).lib: $(SL)/views/$(1).hash
	@echo "spare lane views $(1)"
	@mkdir -p $(SL)/views
	@$(call spare_extract,$(view_lefs_lane),$(SL),lane,$(1))
	@$$(spare_lane_env) VIEW_CORNER=$(1) VIEW_DIR=$(SL)/views VIEW_SPEF=$(SL)/views/pgt_lane_$(1).spef LIB_FILES="$(call lane_view_libs,$(1))" \
	TIMING_MODE=capture $(TIMED) -o $(SL)/logs/views_$(1).time $$(RUN_LAYOUT) flow/common/views.tcl > $(SL)/logs/views_$(1).log 2>&1 \
	  || { tail -20 $(SL)/logs/views_$(1).log; false; }
endef
$(foreach corner,slow typ fast,$(eval $(call spare_lane_view,$(corner))))
$(SL)/views/pgt_lane.lef: $(SL)/views/pgt_lane_slow.lib ;

define spare_top_view
$(ST)/views/$(1).hash: $(ST)/final.odb $(ST)/final.def $(SL)/views/pgt_lane_$(1).lib $(SL)/views/pgt_lane.lef flow/common/views.tcl \
  scripts/extract_parasitics.tcl $(FLOW_COMMON) $(TOP_SDC) FORCE
	$$(call stamp,$(call spare_lane_views,$(call top_view_libs,$(1))) $(spare_view_lefs_top) $(RCX_RULES) $(view_rc_$(1)) SPARE_THREADS=$(SPARE_THREADS))

$(ST)/views/pgt_top_$(1).lib: $(ST)/views/$(1).hash
	@echo "spare top views $(1)"
	@mkdir -p $(ST)/views
	@$(call spare_extract,$(spare_view_lefs_top),$(ST),top,$(1))
	@$$(spare_top_env) VIEW_CORNER=$(1) VIEW_DIR=$(ST)/views VIEW_SPEF=$(ST)/views/pgt_top_$(1).spef \
	LIB_FILES="$(call spare_lane_views,$(call top_view_libs,$(1)))" \
	TIMING_MODE=func $(TIMED) -o $(ST)/logs/views_$(1).time $$(RUN_LAYOUT) flow/common/views.tcl > $(ST)/logs/views_$(1).log 2>&1 \
	  || { tail -20 $(ST)/logs/views_$(1).log; false; }
endef
$(foreach corner,slow typ fast,$(eval $(call spare_top_view,$(corner))))
$(ST)/views/pgt_top.lef: $(ST)/views/pgt_top_slow.lib ;
SPARE_TOP_VIEWS := $(ST)/views/pgt_top.lef $(foreach corner,slow typ fast,$(ST)/views/pgt_top_$(corner).lib)

.PHONY: spare-lane spare-lane-route spare-lane-final spare-top spare-top-route spare-top-final spares
spare-lane-route: $(SL)/route.odb
spare-lane-final: $(SL)/final.odb
spare-lane: spare-lane-final $(SL)/final.gds $(SPARE_LANE_VIEWS)
spare-top-route: $(ST)/route.odb
spare-top-final: $(ST)/final.odb
spare-top: spare-top-final $(ST)/final.gds $(SPARE_TOP_VIEWS)
spares: spare-lane spare-top

# OWN CHECKS
# The spare lane: its floorplan on the routed DEF with the new chain records, the spread of its
# spares and their view. The spare top: every check of a routed top (checks.mk) on the spare top
# with the spare lane, the spread of the spine's spares with the check's bad input, and their view.
SPARE_LANE_CHECKS ?= $(BUILD)/checks_spare_lane
SPARE_TOP_CHECKS  ?= $(BUILD)/checks_spare_top
spare_lane_overrides = LANE_NETLIST=$(SL)/final.v LANE_DEF=$(SL)/final.def LANE_ABSTRACT=$(SL)/views/pgt_lane.lef \
  LANE_TYP_LIB=$(SL)/views/pgt_lane_typ.lib LANE_CHAINS=$(SL)/scan_chains.txt TIMING_LANE=$(SL) FLOORPLAN_LANE=$(SL)

.PHONY: spare-lane-checks spare-top-checks spare-checks
spare-lane-checks: spare-lane
	@status=0; mkdir -p $(SPARE_LANE_CHECKS); \
	echo "spare lane floorplan check"; \
	$(CHECK_FLOORPLAN) --def $(SL)/final.def $(LANE_CHECK) --chains $(SL)/scan_chains.txt > $(SPARE_LANE_CHECKS)/floorplan.txt \
	  || { cat $(SPARE_LANE_CHECKS)/floorplan.txt; status=1; }; tail -1 $(SPARE_LANE_CHECKS)/floorplan.txt; \
	$(MAKE) -s check-spare-spread spare-view SPARE_LEVEL=lane SPARE_DEF=$(SL)/final.def CHECKS_BUILD=$(SPARE_LANE_CHECKS) \
	  SPARE_VIEW_OUT=$(SPARE_LANE_CHECKS)/spare_view.txt || status=1; \
	exit $$status

spare-top-checks: spare-top
	@status=0; \
	$(MAKE) -k top-checks TOP_CHECK_LAYOUT=$(ST) TOP_CHECKS=$(SPARE_TOP_CHECKS) \
	  TOP_TIMING=$(BUILD)/timing_spare_top TOP_POWER=$(BUILD)/power_checks_spare_top $(spare_lane_overrides) || status=1; \
	$(MAKE) -s check-spare-spread test-check-spare-spread spare-view SPARE_LEVEL=top SPARE_DEF=$(ST)/final.def \
	  CHECKS_BUILD=$(SPARE_TOP_CHECKS) SPARE_VIEW_OUT=$(SPARE_TOP_CHECKS)/spare_view.txt || status=1; \
	exit $$status

spare-checks: spare-lane-checks spare-top-checks

# PICTURES
# The routed spare levels with the spare stage's new cells (spares, ties, leaf and hold buffers) marked
SPARE_PICTURE_LEFS_LANE := --lef $(SC_LEF) $(foreach lef,$(LANE_LEFS),--lef $(lef))
SPARE_PICTURE_LEFS_TOP  := --lef $(SC_LEF) --lef $(call sram_lef,$(MAP_SRAM)) --lef $(SL)/views/pgt_lane.lef

runs/spare_lane.png: $(SL)/final.def $(SL)/reports/spares.txt flow/eco/picture.py
	@$(GDS_PYTHON) flow/eco/picture.py --def $(SL)/final.def $(SPARE_PICTURE_LEFS_LANE) --report $(SL)/reports/spares.txt --out $@

runs/spare_top.png: $(ST)/final.def $(ST)/reports/spares.txt flow/eco/picture.py
	@$(GDS_PYTHON) flow/eco/picture.py --def $(ST)/final.def $(SPARE_PICTURE_LEFS_TOP) --report $(ST)/reports/spares.txt --out $@

.PHONY: spare-pictures
spare-pictures: runs/spare_lane.png runs/spare_top.png
