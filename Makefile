SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# Every tool session takes four threads, so sessions run one at a time.
.NOTPARALLEL:

include tools/flow.mk
include verify.mk

# SETTINGS
MULTS     ?= 6
BUILD     ?= build
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELLS     := $(KIT)/sg13g2_stdcell
SRAMS     := $(KIT)/sg13g2_sram
CORNER    ?= slow_1p08V_125C

export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export FLOW_DIR     := $(CURDIR)/flow
# The platform's technology LEF is the one that sign-off reads
export TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF       := $(CELLS)/lef/sg13g2_stdcell.lef
export PLACE_SITE   := CoreSite
export IO_PLACER_H  := Metal3
export IO_PLACER_V  := Metal2
export NUM_CORES    := $(THREADS)
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

STORE_SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
GAIN_SRAM  := RM_IHPSG13_1P_512x32_c2_bm_bist
MAP_SRAM   := RM_IHPSG13_1P_256x64_c2_bm_bist
cell_lib    = $(CELLS)/lib/sg13g2_stdcell_$(1).lib
sram_lib    = $(SRAMS)/lib/$(1)_$(2).lib
sram_lef    = $(SRAMS)/lef/$(1).lef
corner_fast := fast_1p32V_m55C
corner_typ  := typ_1p20V_25C
corner_slow := slow_1p08V_125C
cell_corner_fast := fast_1p32V_m40C
cell_corner_typ  := typ_1p20V_25C
cell_corner_slow := slow_1p08V_125C

COMMON_RTL := $(sort $(wildcard rtl/common/*.v))
LANE_RTL   ?= $(sort $(wildcard rtl/lane/*.v)) $(COMMON_RTL)
TOP_RTL    ?= $(sort $(wildcard rtl/top/*.v)) $(COMMON_RTL) rtl/lane/pgt_lane.v
LANE_SDC   ?= constraints/pgt_lane.sdc
TOP_SDC    ?= constraints/pgt_top.sdc

# Wall time and peak memory of a step, into a .time file beside its log
TIMED := /usr/bin/time -f '%e s %M kB'

# Stages rerun when the content of their inputs changes, not their dates. Each stage has a .hash
# file, rewritten only when the sums of its inputs and settings differ from the last run.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# LANE
L := $(BUILD)/lane
LANE_LIBS  := $(call cell_lib,$(CORNER)) $(call sram_lib,$(STORE_SRAM),$(CORNER)) $(call sram_lib,$(GAIN_SRAM),$(CORNER))
LANE_LEFS  := $(call sram_lef,$(STORE_SRAM)) $(call sram_lef,$(GAIN_SRAM))
LANE_SYNTH_SETTINGS := MULTS=$(MULTS) $(LANE_LIBS) $(SYNTH_DONT_USE)

lane_env = DESIGN_NAME=pgt_lane RESULTS_DIR=$(L) REPORTS_DIR=$(L)/reports WIRE_ORDER_LEFS="$(TECH_LEF) $(SC_LEF) $(LANE_LEFS)" WIRE_ORDER_TOOL=$(OPENROAD) \
  NETLIST=$(L)/synth/pgt_lane.v SDC_FILE=$(LANE_SDC) LIB_FILES="$(LANE_LIBS)" ADDITIONAL_LEFS="$(LANE_LEFS)" \
  SLOW_LIB_FILES="$(LANE_LIBS)" FAST_LIB_FILES="$(LANE_FAST_LIBS)" $(LANE_LAYOUT_SETTINGS) $(LANE_CLOSE_SETTINGS)

# Floorplan and placement settings of the lane
# The outline is frozen: 53% of the core less the macros for the routed cell area (660,480 um2,
# run signoff-11), rounded down to the site rows under the die-area limit; an empty value sizes the
# height from the utilization of the placed cells.
LANE_DIE_AREA   ?= 0 0 1150 1496.88
LANE_UTILIZATION := 53
LANE_HALO       := 20 20
LANE_PORT_EDGE  := east
LANE_TOP_LAYER  := Metal5
LANE_LAYOUT_SETTINGS := DIE_AREA="$(LANE_DIE_AREA)" DIE_WIDTH=1150 CORE_UTILIZATION=$(LANE_UTILIZATION) CORE_MARGIN=2.0 \
  MACRO_PLACE_HALO="$(LANE_HALO)" PORT_EDGE=$(LANE_PORT_EDGE) CLOCK_PORT=clk \
  LANE_STORE_MACRO=$(STORE_SRAM) LANE_GAIN_MACRO=$(GAIN_SRAM) \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=$(LANE_TOP_LAYER) PLACE_DENSITY=0.56 PLACE_ROUTABILITY_DRIVEN=1 OUTPUT_BUFFER=sg13g2_buf_4 \
  SCAN_SEGMENTS=8 TEST_MODE_PORT=test_mode SCAN_ENABLE_PORT=test_se SCAN_IN_PORT=scan_in SCAN_OUT_PORT=scan_out \
  SCAN_EXCLUDE_CLOCK_PORTS= SCAN_SYNC_FIRST_STAGE=*first_stage*

$(L)/synth.hash: $(LANE_RTL) $(LANE_SDC) tools/synth.tcl tools/flow.mk FORCE
	$(call stamp,$(LANE_SYNTH_SETTINGS))

$(L)/synth/pgt_lane.v: $(L)/synth.hash
	@mkdir -p $(@D) $(L)/logs
	@echo "lane synthesis, MULTS=$(MULTS)"
	@SYNTH_TOP=pgt_lane SYNTH_OUT_DIR=$(@D) SYNTH_LIBS="$(LANE_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS="$(SC_LEF)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_PARAMS="MULTS=$(MULTS)" \
	SYNTH_FILES="$(abspath $(LANE_RTL))" SYNTH_SDC=$(LANE_SDC) SYNTH_THREADS=$(THREADS) \
	$(TIMED) -o $(L)/logs/synth.time $(RUN_SYNTHESIS) > $(L)/logs/synth.log 2>&1 || { tail -20 $(L)/logs/synth.log; false; }
	@grep -h "FLOW-040" $(L)/logs/synth.log || true

LANE_STAGES := floorplan scan power global stitched placed cts route eco final
lane_script_floorplan := flow/lane/floorplan.tcl
lane_script_scan      := flow/common/scan_swap.tcl
lane_script_power     := flow/lane/power.tcl
lane_script_global    := flow/common/global_place.tcl
lane_script_stitched  := flow/common/stitch.tcl
lane_script_placed    := flow/common/detail_place.tcl
lane_input_floorplan  := $(L)/synth/pgt_lane.v
lane_input_scan       := $(L)/floorplan.odb
lane_input_power      := $(L)/scan.odb
lane_input_global     := $(L)/power.odb
lane_input_stitched   := $(L)/global.odb
lane_input_placed     := $(L)/stitched.odb
lane_script_cts       := flow/common/cts.tcl
lane_script_route     := flow/common/route.tcl
lane_script_eco       := flow/common/eco.tcl
lane_script_final     := flow/common/finish.tcl
lane_input_cts        := $(L)/placed.odb flow/common/scenes.tcl
lane_input_route      := $(L)/cts.odb flow/common/scenes.tcl
lane_input_eco        := $(L)/route.odb flow/common/scenes.tcl
lane_input_final      := $(L)/eco.odb flow/common/scenes.tcl scripts/extract_parasitics.tcl
lane_settings_cts = $(LANE_CLOSE_SETTINGS) $(LANE_FAST_LIBS)
lane_settings_route = $(LANE_CLOSE_SETTINGS) $(LANE_FAST_LIBS)
lane_settings_eco = $(LANE_CLOSE_SETTINGS) $(LANE_FAST_LIBS) $(ECO_MARGINS)
lane_settings_final = $(LANE_CLOSE_SETTINGS) $(LANE_FAST_LIBS)
FLOW_COMMON := flow/common/open.tcl flow/common/channels.tcl flow/common/tracks.tcl flow/common/scan_cells.tcl

# Clock tree, routing and finish of the lane
# Every stage from the tree on is timed in three modes at the slow and the fast corner. bist has the
# constraints of func.
LANE_FAST_LIBS := $(call cell_lib,$(cell_corner_fast)) $(call sram_lib,$(STORE_SRAM),$(corner_fast)) \
  $(call sram_lib,$(GAIN_SRAM),$(corner_fast))
LANE_CLOSE_SETTINGS := FLOW_MODES="func shift capture" CLOCK_PORTS=clk PORT_BUFFER=sg13g2_buf_4 BUFFER_OUTPUTS=0 \
  CTS_CLUSTER_SIZE=8 CTS_BUF_LIST="sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" CTS_MAX_SKEW=0.15 \
  HOLD_SLACK_MARGIN=0.1 HOLD_BUFFER_PERCENT=10 ANTENNA_MARGIN=10 FILL_CELLS="sg13g2_fill_2 sg13g2_fill_1"

# The ECO after routing repairs to the targets of the routing stage, raised by these margins in ns.
# Above 0 they force a repair of a layout that meets timing.
export ECO_SETUP_MARGIN ?= 0
export ECO_HOLD_MARGIN  ?= 0
export FLOW_EXTRA_SDC   ?=
ECO_MARGINS = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) FLOW_EXTRA_SDC=$(FLOW_EXTRA_SDC)

define lane_stage
$(L)/$(1).hash: $$(lane_input_$(1)) $$(lane_script_$(1)) $(FLOW_COMMON) $(LANE_SDC) tools/flow.mk FORCE
	$$(call stamp,$(LANE_LAYOUT_SETTINGS) $(LANE_LIBS) $$(lane_settings_$(1)))

$(L)/$(1).odb: $(L)/$(1).hash
	@mkdir -p $(L)/logs $(L)/reports
	@echo "lane $(1)"
	@$(lane_env) $(TIMED) -o $(L)/logs/$(1).time $$(RUN_LAYOUT) $$(lane_script_$(1)) > $(L)/logs/$(1).log 2>&1 \
	  || { tail -30 $(L)/logs/$(1).log; false; }
endef
$(foreach stage,$(LANE_STAGES),$(eval $(call lane_stage,$(stage))))
$(L)/scan_chains.txt: $(L)/stitched.odb ;
$(L)/final.def $(L)/final.v: $(L)/final.odb ;

# GDS
# KLayout streams the routed DEF and takes every cell's layout from the kit.
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_TECH   := $(PLATFORM_DIR)/sg13g2.lyt
GDS_MAP    := $(PLATFORM_DIR)/sg13g2.map
CELL_GDS   := $(CELLS)/gds/sg13g2_stdcell.gds
sram_gds    = $(SRAMS)/gds/$(1).gds
LANE_GDS_INPUTS := --tech $(GDS_TECH) --map $(GDS_MAP) --lef $(TECH_LEF) --lef $(SC_LEF) $(foreach lef,$(LANE_LEFS),--lef $(lef)) \
  --gds $(CELL_GDS) --gds $(call sram_gds,$(STORE_SRAM)) --gds $(call sram_gds,$(GAIN_SRAM)) --top pgt_lane

$(L)/gds.hash: $(L)/final.def flow/common/gds.py FORCE
	$(call stamp,$(LANE_GDS_INPUTS))

$(L)/final.gds: $(L)/gds.hash
	@echo "lane GDS"
	@$(TIMED) -o $(L)/logs/gds.time $(GDS_PYTHON) flow/common/gds.py --def $(L)/final.def $(LANE_GDS_INPUTS) --out $@ \
	  > $(L)/logs/gds.log 2>&1 || { tail -20 $(L)/logs/gds.log; false; }

# Abstract and timing views of the routed lane, one session a corner, so that no corner's delays leak
# into another's view. They are written in capture, where the scan enable pin keeps its check.
lane_view_libs = $(call cell_lib,$(cell_corner_$(1))) $(call sram_lib,$(STORE_SRAM),$(corner_$(1))) $(call sram_lib,$(GAIN_SRAM),$(corner_$(1)))

# Parasitics of the views
# Each corner's view reads an extraction of the routed DEF scaled as the hand-off's SPEF of that
# corner: capacitance raised by RC_MAX_SCALE at slow, lowered by RC_MIN_SCALE at fast, nominal at typ.
view_rc_slow = $(RC_MAX_SCALE)
view_rc_typ  = 1.0
view_rc_fast = $(RC_MIN_SCALE)
view_lefs_lane = $(TECH_LEF) $(SC_LEF) $(LANE_LEFS)
view_lefs_top  = $(TECH_LEF) $(SC_LEF) $(call sram_lef,$(MAP_SRAM)) $(L)/views/pgt_lane.lef

# view_extract: level, folder and corner. The script's second, lowered file is not kept.
view_extract = LEF_FILES="$(view_lefs_$(1))" DEF_FILE=$(2)/final.def RCX_RULES=$(RCX_RULES) \
  RC_MAX_SCALE=$(view_rc_$(3)) RC_MIN_SCALE=1.0 SPEF_MAX=$(2)/views/pgt_$(1)_$(3).spef SPEF_MIN=/dev/null \
  $(TIMED) -o $(2)/logs/views_extract_$(3).time $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/extract_parasitics.tcl \
  > $(2)/logs/views_extract_$(3).log 2>&1 || { tail -5 $(2)/logs/views_extract_$(3).log; false; }

define lane_view
$(L)/views/$(1).hash: $(L)/final.odb $(L)/final.def flow/common/views.tcl scripts/extract_parasitics.tcl $(FLOW_COMMON) $(LANE_SDC) FORCE
	$$(call stamp,$(call lane_view_libs,$(1)) $(view_lefs_lane) $(RCX_RULES) $(view_rc_$(1)))

$(L)/views/pgt_lane_$(1).lib: $(L)/views/$(1).hash
	@echo "lane views $(1)"
	@$(call view_extract,lane,$(L),$(1))
	@$(lane_env) VIEW_CORNER=$(1) VIEW_DIR=$(L)/views VIEW_SPEF=$(L)/views/pgt_lane_$(1).spef LIB_FILES="$(call lane_view_libs,$(1))" \
	TIMING_MODE=capture $(TIMED) -o $(L)/logs/views_$(1).time $$(RUN_LAYOUT) flow/common/views.tcl > $(L)/logs/views_$(1).log 2>&1 \
	  || { tail -20 $(L)/logs/views_$(1).log; false; }
endef
$(foreach corner,slow typ fast,$(eval $(call lane_view,$(corner))))
$(L)/views/pgt_lane.lef: $(L)/views/pgt_lane_slow.lib

LANE_VIEWS := $(L)/views/pgt_lane.lef $(foreach corner,slow typ fast,$(L)/views/pgt_lane_$(corner).lib)

.PHONY: lane lane-synth lane-floorplan lane-place lane-cts lane-route lane-eco lane-final lane-gds lane-views
lane-synth: $(L)/synth/pgt_lane.v
lane-floorplan: $(L)/floorplan.odb
lane-place: $(L)/placed.odb
lane-cts: $(L)/cts.odb
lane-route: $(L)/route.odb
lane-eco: $(L)/eco.odb
lane-final: $(L)/final.odb
lane-gds: $(L)/final.gds
lane-views: $(LANE_VIEWS)
lane: lane-synth lane-final lane-gds lane-views

# ---------------------------------------------------------------------------
# TOP
# The top is synthesized with the lane as a black box, and laid out with the lane's views.
T := $(BUILD)/top
TOP_LIBS  := $(call cell_lib,$(CORNER)) $(call sram_lib,$(MAP_SRAM),$(CORNER))
TOP_SYNTH_SETTINGS := $(TOP_LIBS) $(SYNTH_DONT_USE) pgt_lane

top_env = DESIGN_NAME=pgt_top RESULTS_DIR=$(T) REPORTS_DIR=$(T)/reports WIRE_ORDER_LEFS="$(TECH_LEF) $(SC_LEF) $(call sram_lef,$(MAP_SRAM)) $(L)/views/pgt_lane.lef" WIRE_ORDER_TOOL=$(OPENROAD) \
  NETLIST=$(T)/synth/pgt_top.v SDC_FILE=$(TOP_SDC) LIB_FILES="$(TOP_LIBS) $(L)/views/pgt_lane_slow.lib" \
  ADDITIONAL_LEFS="$(call sram_lef,$(MAP_SRAM)) $(L)/views/pgt_lane.lef" $(TOP_LAYOUT_SETTINGS) \
  SLOW_LIB_FILES="$(TOP_LIBS) $(L)/views/pgt_lane_slow.lib" FAST_LIB_FILES="$(TOP_FAST_LIBS)" $(TOP_CLOSE_SETTINGS)

# Floorplan and placement settings of the top
# The spine takes the top's logic at 53 to 60% utilization after placement.
TOP_SPINE_WIDTH ?= 400
TOP_UTILIZATION := 56.5
TOP_CHANNEL     := 50
TOP_HALO        := 10 10
TOP_TOP_LAYER   := TopMetal1
# The spine carries every lane's buses north and south past its own logic, so the top keeps smaller
# global-routing reserves than the lane, whose detailed route they speed up (runs/congestion.rst).
TOP_LAYOUT_SETTINGS := CORE_MARGIN=4.0 SPINE_WIDTH=$(TOP_SPINE_WIDTH) CHANNEL_HEIGHT=$(TOP_CHANNEL) MACRO_PLACE_HALO="$(TOP_HALO)" \
  PIN_LAYERS_H="Metal3 Metal5" PIN_LAYERS_V="Metal2 Metal4" \
  LANE_MASTER=pgt_lane MAP_MACRO=$(MAP_SRAM) CLOCK_PORT=clk CHANNEL_PORTS="fft_* dm_*" MAX_WIRE_LENGTH=1000 \
  SOUTH_PORTS="apb_* tap_* scan_* pclk tck rst_n presetn trst_n test_mode test_se" \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=$(TOP_TOP_LAYER) PLACE_DENSITY=0.60 \
  ROUTE_RESERVE_METAL2=0.25 ROUTE_RESERVE_METAL3=0.25 ROUTE_RESERVE_UPPER=0.1 \
  SCAN_SEGMENTS=8 TEST_MODE_PORT=test_mode SCAN_ENABLE_PORT=test_se SCAN_ENABLE_LANE_PIN=test_se \
  SCAN_IN_PORT=scan_in SCAN_OUT_PORT=scan_out SCAN_EXCLUDE_CLOCK_PORTS="clk tck" \
  SCAN_SYNC_FIRST_STAGE=*first_stage* SCAN_TAIL_CLOCK_MUX=*clock_mux.u_cell LANE_SCAN_CHAINS=$(L)/scan_chains.txt

$(T)/synth.hash: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/flow.mk FORCE
	$(call stamp,$(TOP_SYNTH_SETTINGS))

$(T)/synth/pgt_top.v: $(T)/synth.hash
	@mkdir -p $(@D) $(T)/logs
	@echo "top synthesis"
	@SYNTH_TOP=pgt_top SYNTH_OUT_DIR=$(@D) SYNTH_LIBS="$(TOP_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS="$(SC_LEF)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOX=pgt_lane \
	SYNTH_FILES="$(abspath $(TOP_RTL))" SYNTH_SDC=$(TOP_SDC) SYNTH_THREADS=$(THREADS) \
	$(TIMED) -o $(T)/logs/synth.time $(RUN_SYNTHESIS) > $(T)/logs/synth.log 2>&1 || { tail -20 $(T)/logs/synth.log; false; }
	@grep -h "FLOW-040" $(T)/logs/synth.log || true

top_script_floorplan := flow/top/floorplan.tcl
top_script_scan      := flow/common/scan_swap.tcl
top_script_power     := flow/top/power.tcl
top_script_global    := flow/common/global_place.tcl
top_script_stitched  := flow/common/stitch.tcl
top_script_placed    := flow/common/detail_place.tcl
top_input_floorplan  := $(T)/synth/pgt_top.v $(LANE_VIEWS)
top_input_scan       := $(T)/floorplan.odb
top_input_power      := $(T)/scan.odb
top_input_global     := $(T)/power.odb
top_input_stitched   := $(T)/global.odb $(L)/scan_chains.txt
top_input_placed     := $(T)/stitched.odb
top_script_cts       := flow/common/cts.tcl
top_script_route     := flow/common/route.tcl
top_script_eco       := flow/common/eco.tcl
top_script_final     := flow/common/finish.tcl
top_input_cts        := $(T)/placed.odb flow/common/scenes.tcl $(L)/views/pgt_lane_fast.lib
top_input_route      := $(T)/cts.odb flow/common/scenes.tcl
TOP_HOLD_GUARD       := constraints/pgt_top_hold_guard.sdc
top_input_eco        := $(T)/route.odb flow/common/scenes.tcl $(TOP_HOLD_GUARD)
top_input_final      := $(T)/eco.odb flow/common/scenes.tcl scripts/extract_parasitics.tcl
top_settings_cts      = $(TOP_CLOSE_SETTINGS) $(TOP_FAST_LIBS)
top_settings_route    = $(TOP_CLOSE_SETTINGS) $(TOP_FAST_LIBS)
top_settings_eco      = $(TOP_CLOSE_SETTINGS) $(TOP_FAST_LIBS) $(ECO_MARGINS)

# The ECO after routing raises the top's hold target to 0.15 ns on the lanes' views, and keeps 0.15 ns
# more on the link inputs (constraints/pgt_top_hold_guard.sdc), since flat timing puts their budgets
# at the mean clock arrival over the lanes' registers too.
TOP_ECO_HOLD_MARGIN := 0.1
$(T)/eco.hash $(T)/eco.odb: private ECO_HOLD_MARGIN := $(TOP_ECO_HOLD_MARGIN)
$(T)/eco.hash $(T)/eco.odb: private FLOW_EXTRA_SDC := $(TOP_HOLD_GUARD)
top_settings_final    = $(TOP_CLOSE_SETTINGS) $(TOP_FAST_LIBS)

# Clock tree, routing and finish of the top
# The tree starts at the root gates in the middle of the spine and reaches each lane's clk pin as
# late as the lane's view puts its registers behind it.
TOP_FAST_LIBS := $(call cell_lib,$(cell_corner_fast)) $(call sram_lib,$(MAP_SRAM),$(corner_fast)) $(L)/views/pgt_lane_fast.lib
TOP_CLOSE_SETTINGS := FLOW_MODES="func shift capture" CLOCK_PORTS="clk pclk tck" PORT_BUFFER=sg13g2_buf_4 BUFFER_OUTPUTS=1 \
  CTS_CLUSTER_SIZE=8 CTS_BUF_LIST="sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" CTS_MAX_SKEW=0.15 \
  HOLD_SLACK_MARGIN=0.1 HOLD_BUFFER_PERCENT=10 ANTENNA_MARGIN=10 FILL_CELLS="sg13g2_fill_2 sg13g2_fill_1"

# Every stage reads the lane's views, so each reruns when they change.
define top_stage
$(T)/$(1).hash: $$(top_input_$(1)) $$(top_script_$(1)) $(FLOW_COMMON) $(TOP_SDC) $(LANE_VIEWS) tools/flow.mk FORCE
	$$(call stamp,$(TOP_LAYOUT_SETTINGS) $(TOP_LIBS) $$(top_settings_$(1)))

$(T)/$(1).odb: $(T)/$(1).hash
	@mkdir -p $(T)/logs $(T)/reports
	@echo "top $(1)"
	@$(top_env) $(TIMED) -o $(T)/logs/$(1).time $$(RUN_LAYOUT) $$(top_script_$(1)) > $(T)/logs/$(1).log 2>&1 \
	  || { tail -30 $(T)/logs/$(1).log; false; }
endef
$(foreach stage,$(LANE_STAGES),$(eval $(call top_stage,$(stage))))

$(T)/final.def $(T)/final.v: $(T)/final.odb ;

# The lane's own GDS fills its cell; the kit's cells inside it are taken once.
TOP_GDS_INPUTS := --tech $(GDS_TECH) --map $(GDS_MAP) --lef $(TECH_LEF) --lef $(SC_LEF) --lef $(call sram_lef,$(MAP_SRAM)) \
  --lef $(L)/views/pgt_lane.lef --gds $(CELL_GDS) --gds $(call sram_gds,$(MAP_SRAM)) --gds $(L)/final.gds --top pgt_top

$(T)/gds.hash: $(T)/final.def $(L)/final.gds flow/common/gds.py FORCE
	$(call stamp,$(TOP_GDS_INPUTS))

$(T)/final.gds: $(T)/gds.hash
	@echo "top GDS"
	@$(TIMED) -o $(T)/logs/gds.time $(GDS_PYTHON) flow/common/gds.py --def $(T)/final.def $(TOP_GDS_INPUTS) --out $@ \
	  > $(T)/logs/gds.log 2>&1 || { tail -20 $(T)/logs/gds.log; false; }

.PHONY: top top-synth top-floorplan top-place top-cts top-route top-eco top-final top-gds
top-synth: $(T)/synth/pgt_top.v
top-floorplan: $(T)/floorplan.odb
top-place: $(T)/placed.odb
top-cts: $(T)/cts.odb
top-route: $(T)/route.odb
top-eco: $(T)/eco.odb
top-final: $(T)/final.odb
top-gds: $(T)/final.gds
top: top-synth top-final top-gds top-views

# Views of the routed top for the chip, one session a corner, in func
top_view_libs = $(call cell_lib,$(cell_corner_$(1))) $(call sram_lib,$(MAP_SRAM),$(corner_$(1))) $(L)/views/pgt_lane_$(1).lib

define top_view
$(T)/views/$(1).hash: $(T)/final.odb $(T)/final.def $(L)/views/pgt_lane_$(1).lib $(L)/views/pgt_lane.lef flow/common/views.tcl \
  scripts/extract_parasitics.tcl $(FLOW_COMMON) $(TOP_SDC) FORCE
	$$(call stamp,$(call top_view_libs,$(1)) $(view_lefs_top) $(RCX_RULES) $(view_rc_$(1)))

$(T)/views/pgt_top_$(1).lib: $(T)/views/$(1).hash
	@echo "top views $(1)"
	@mkdir -p $(T)/views
	@$(call view_extract,top,$(T),$(1))
	@$(top_env) VIEW_CORNER=$(1) VIEW_DIR=$(T)/views VIEW_SPEF=$(T)/views/pgt_top_$(1).spef LIB_FILES="$(call top_view_libs,$(1))" \
	TIMING_MODE=func $(TIMED) -o $(T)/logs/views_$(1).time $$(RUN_LAYOUT) flow/common/views.tcl > $(T)/logs/views_$(1).log 2>&1 \
	  || { tail -20 $(T)/logs/views_$(1).log; false; }
endef
$(foreach corner,slow typ fast,$(eval $(call top_view,$(corner))))

TOP_VIEWS := $(foreach corner,slow typ fast,$(T)/views/pgt_top_$(corner).lib)
.PHONY: top-views handoff
top-views: $(TOP_VIEWS)

# OWN CHECKS ON A ROUTED TOP, SPARE CELLS, AND THE HAND-OFF, which takes the spare top and lane
include checks.mk
include spares.mk
include handoff.mk

# ---------------------------------------------------------------------------
# FLOORPLAN CHECK
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py
LANE_CHECK := --lef $(SC_LEF) $(foreach lef,$(LANE_LEFS),--lef $(lef)) --limits signoff/pgt_lane.limits.toml \
  --utilization $(LANE_UTILIZATION) --halo $(LANE_HALO) --pin-side '*=$(LANE_PORT_EDGE)' --clock-pin clk \
  --macro-orient 'RM_IHPSG13_*=north:N' --macro-orient 'RM_IHPSG13_*=south:FS' --max-routing-layer $(LANE_TOP_LAYER) \
  --sync-first-stage '*first_stage*'
# The lane under the top's check: the released lane, or the spare lane of release 1.2
FLOORPLAN_LANE ?= $(L)
TOP_CHECK = --lef $(SC_LEF) --lef $(call sram_lef,$(MAP_SRAM)) --lef $(FLOORPLAN_LANE)/views/pgt_lane.lef --limits signoff/pgt_top.limits.toml \
  --utilization $(TOP_UTILIZATION) --utilization-tolerance 3.5 --halo $(TOP_HALO) --pin-side 'fft_*=west' --pin-side 'dm_*=east' --pin-side '*=south' --clock-pin clk \
  --macro-orient 'pgt_lane=west:N' --macro-orient 'pgt_lane=east:FN' --macro-orient '$(MAP_SRAM)=any:W' \
  --column-gap 'pgt_lane=$(TOP_CHANNEL)' --max-routing-layer $(TOP_TOP_LAYER) --supply-taps 6 \
  --sync-first-stage '*first_stage*'

.PHONY: check-floorplan check-floorplan-lane check-floorplan-top test-check-floorplan
check-floorplan-lane: $(L)/placed.odb
	$(CHECK_FLOORPLAN) --def $(L)/pgt_lane.placed.def $(LANE_CHECK) --chains $(L)/scan_chains.txt

# The top's layout under check, and options of the check beyond the release's
TOP_FLOORPLAN_LAYOUT ?= $(T)/placed.odb
TOP_FLOORPLAN_DEF    ?= $(T)/pgt_top.placed.def
TOP_FLOORPLAN_CHAINS ?= $(T)/scan_chains.txt
TOP_FLOORPLAN_FLAGS  ?=

check-floorplan-top: $(TOP_FLOORPLAN_LAYOUT)
	$(CHECK_FLOORPLAN) --def $(TOP_FLOORPLAN_DEF) $(TOP_CHECK) --chains $(TOP_FLOORPLAN_CHAINS) \
	  --lane-chains $(FLOORPLAN_LANE)/scan_chains.txt --lanes 4 $(TOP_FLOORPLAN_FLAGS)

check-floorplan: check-floorplan-lane check-floorplan-top

# The check must fail on the bad lane and name every fault seeded in it.
BAD_FLOORPLAN := tests/cases/floorplan_bad
FLOORPLAN_TESTS ?= $(L)/tests
test-check-floorplan:
	@mkdir -p $(FLOORPLAN_TESTS)
	@python3 $(BAD_FLOORPLAN)/make_bad_lane.py $(FLOORPLAN_TESTS)/floorplan_bad.def
	@if $(CHECK_FLOORPLAN) --def $(FLOORPLAN_TESTS)/floorplan_bad.def $(subst --max-routing-layer $(LANE_TOP_LAYER),--max-routing-layer Metal4,$(LANE_CHECK)) \
	    --chains $(BAD_FLOORPLAN)/scan_chains.txt > $(FLOORPLAN_TESTS)/floorplan_bad.txt; then \
	  echo "the check passed a bad floorplan"; exit 1; fi
	@while read -r fault; do \
	  grep "^FAIL" $(FLOORPLAN_TESTS)/floorplan_bad.txt | grep -qF "$$fault" || { echo "fault not reported: $$fault"; exit 1; }; \
	done < $(BAD_FLOORPLAN)/expected.txt
	@echo "the check failed the bad floorplan on all $$(wc -l < $(BAD_FLOORPLAN)/expected.txt) seeded faults"

# ---------------------------------------------------------------------------
# CI FLOW
# The lane up to global placement and scan stitching, checked without routing: constraints in every
# mode, macros and supplies, the floorplan check, then the stitched netlist against the RTL.
CI_MODES := func shift capture bist

$(L)/checks.hash: $(L)/stitched.odb flow/common/ci_checks.tcl $(FLOW_COMMON) $(LANE_SDC) tools/flow.mk FORCE
	$(call stamp,$(LANE_LAYOUT_SETTINGS) $(LANE_LIBS) $(CI_MODES))

# The func session also writes the stitched DEF and netlist.
$(L)/checks.pass: $(L)/checks.hash
	@mkdir -p $(L)/logs $(L)/reports
	@failed=0; for mode in $(CI_MODES); do \
	  echo "lane CI checks, $$mode"; \
	  $(lane_env) TIMING_MODE=$$mode $(TIMED) -o $(L)/logs/checks_$$mode.time $(RUN_LAYOUT) flow/common/ci_checks.tcl \
	    > $(L)/logs/checks_$$mode.log 2>&1 || { failed=1; grep -E "^(FAIL|Error)" $(L)/logs/checks_$$mode.log || tail -20 $(L)/logs/checks_$$mode.log; }; \
	done; exit $$failed
	@touch $@
$(L)/pgt_lane.stitched.def $(L)/pgt_lane.stitched.v: $(L)/checks.pass ;

# Global placement may leave cells in the keep-outs, which detailed placement clears, so the check
# reads the detailed placement.
$(L)/floorplan_placed.pass: $(L)/placed.odb scripts/check_floorplan.py $(L)/scan_chains.txt
	@echo "lane floorplan check, placed"
	@$(CHECK_FLOORPLAN) --def $(L)/pgt_lane.placed.def $(LANE_CHECK) --chains $(L)/scan_chains.txt > $(L)/reports/floorplan_placed.txt \
	  || { cat $(L)/reports/floorplan_placed.txt; false; }
	@tail -1 $(L)/reports/floorplan_placed.txt
	@touch $@

# The scan outputs are tied in the RTL and driven by the chains in layout, so both lose them, and
# the scan enable is held low.
LANE_EQUIV_SETTINGS := EQUIV_TOP=pgt_lane EQUIV_FILES="$(LANE_RTL)" EQUIV_PARAMS=MULTS=$(MULTS) \
  EQUIV_LIBS="$(LANE_LIBS)" EQUIV_REMOVE_PORTS=scan_out EQUIV_CONSTANTS=test_se=0 EQUIV_CLOCKS=clk \
  EQUIV_HINTS=$(L)/synth/stages EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_THREADS=$(EQUIV_THREADS)

$(L)/equivalence.hash: $(L)/pgt_lane.stitched.v $(LANE_RTL) $(RUN_EQUIVALENCE) tools/flow.mk FORCE
	$(call stamp,$(LANE_EQUIV_SETTINGS))

$(L)/equivalence.pass: $(L)/equivalence.hash
	@mkdir -p $(L)/logs
	@echo "lane equivalence, stitched netlist against the RTL"
	@$(LANE_EQUIV_SETTINGS) EQUIV_NETLIST=$(L)/pgt_lane.stitched.v EQUIV_DIR=$(L)/equivalence \
	  $(TIMED) -o $(L)/logs/equivalence.time $(RUN_EQUIVALENCE) > $(L)/logs/equivalence.log 2>&1 \
	  || { tail -5 $(L)/logs/equivalence.log; false; }
	@tail -1 $(L)/logs/equivalence.log
	@touch $@

.PHONY: ci-flow ci-checks ci-floorplan ci-equivalence
ci-checks: $(L)/checks.pass
ci-floorplan: $(L)/floorplan_placed.pass
ci-equivalence: $(L)/equivalence.pass
ci-flow: ci-checks ci-floorplan ci-equivalence

# ---------------------------------------------------------------------------
# EARLY SIGN-OFF
# Constraints and taps before routing: the lane from its stitched DEF, the top from its netlist
# unless a placed DEF is given.
SIGNOFF        ?= signoff
EARLY_LANE     ?= $(L)/pgt_lane.stitched.def
EARLY_TOP      ?= $(T)/synth/pgt_top.v
EARLY_LANE_OUT ?= $(BUILD)/signoff/early_lane
EARLY_TOP_OUT  ?= $(BUILD)/signoff/early_top

early_run = $(SIGNOFF) run signoff/$(1).toml --early $(2) --out $(3) -j $(THREADS)

.PHONY: early early-lane early-top
early-lane: $(EARLY_LANE)
	$(call early_run,pgt_lane,$(EARLY_LANE),$(EARLY_LANE_OUT))

early-top: $(EARLY_TOP)
	$(call early_run,pgt_top,$(EARLY_TOP),$(EARLY_TOP_OUT))

early: early-lane early-top

# ---------------------------------------------------------------------------
# CI FAILURE CASES
# Each CI check must fail on a bad input and name the fault.
CI_BAD := tests/cases/ci_bad
CI_TESTS := $(BUILD)/ci_tests

.PHONY: test-ci-checks test-ci-equivalence test-early test-ci
# The checks run in capture, because the func session would write over the stitched DEF and netlist.
test-ci-checks: $(L)/stitched.odb
	@mkdir -p $(CI_TESTS)/reports
	@cat $(LANE_SDC) $(CI_BAD)/missing_pin.sdc > $(CI_TESTS)/pgt_lane_missing_pin.sdc
	@if $(lane_env) SDC_FILE=$(CI_TESTS)/pgt_lane_missing_pin.sdc REPORTS_DIR=$(CI_TESTS)/reports TIMING_MODE=capture \
	    $(RUN_LAYOUT) flow/common/ci_checks.tcl > $(CI_TESTS)/checks_missing_pin.log 2>&1; then \
	  echo "the CI checks passed constraints that name a missing pin"; exit 1; fi
	@grep "^FAIL" $(CI_TESTS)/checks_missing_pin.log | grep -qF "$$(cat $(CI_BAD)/missing_pin.expected)" \
	  || { echo "the CI checks failed, but not on the missing pin"; tail -5 $(CI_TESTS)/checks_missing_pin.log; exit 1; }
	@echo "the CI checks failed on the missing pin: $$(grep -m1 '^FAIL' $(CI_TESTS)/checks_missing_pin.log)"

test-ci-equivalence: $(L)/pgt_lane.stitched.v
	@mkdir -p $(CI_TESTS)
	@sed -f $(CI_BAD)/netlist.sed $(L)/pgt_lane.stitched.v > $(CI_TESTS)/pgt_lane.mutant.v
	@if cmp -s $(L)/pgt_lane.stitched.v $(CI_TESTS)/pgt_lane.mutant.v; then echo "the mutation changed nothing"; exit 1; fi
	@if $(LANE_EQUIV_SETTINGS) EQUIV_NETLIST=$(CI_TESTS)/pgt_lane.mutant.v EQUIV_DIR=$(CI_TESTS)/equivalence \
	    $(RUN_EQUIVALENCE) > $(CI_TESTS)/equivalence_mutant.log 2>&1; then \
	  echo "the equivalence check passed a changed netlist"; exit 1; fi
	@grep -qx "not equivalent (exit 1)" $(CI_TESTS)/equivalence_mutant.log \
	  || { echo "the equivalence check failed, but found no difference"; tail -3 $(CI_TESTS)/equivalence_mutant.log; exit 1; }
	@echo "the equivalence check failed on the changed netlist: $$(tail -1 $(CI_TESTS)/equivalence_mutant.log)"

test-early: $(EARLY_LANE)
	@mkdir -p $(CI_TESTS)
	@sed -f $(CI_BAD)/port.sed $(EARLY_LANE) > $(CI_TESTS)/pgt_lane.renamed_port.def
	@if $(call early_run,pgt_lane,$(CI_TESTS)/pgt_lane.renamed_port.def,$(CI_TESTS)/early_lane) \
	    > $(CI_TESTS)/early_renamed_port.log 2>&1; then \
	  echo "the early run passed a layout without a port that the constraints name"; exit 1; fi
	@grep -qF "$$(cat $(CI_BAD)/port.expected)" $(CI_TESTS)/early_renamed_port.log \
	  || { echo "the early run failed, but not on the missing port"; tail -3 $(CI_TESTS)/early_renamed_port.log; exit 1; }
	@echo "the early run failed on the missing port: $$(grep -m1 -F "$$(cat $(CI_BAD)/port.expected)" $(CI_TESTS)/early_renamed_port.log)"

test-ci: test-ci-checks test-ci-equivalence test-early

# ---------------------------------------------------------------------------
# FLOW FIGURES
# One line a stage: worst setup slack and TNS at slow, worst hold slack at fast (worst over func, shift and capture), global route
# overflow over the reduced capacity, router violations, cell area, hold buffers' share of it and wall time.
FIGURE_ROWS := placed:placed_timing:placed cts:cts_timing:cts global_route:global_route_timing:- route:route_timing:route \
  final:final_timing:final

.PHONY: flow-figures
flow-figures:
	@value() { [ -f "$$1" ] && found=$$(awk -v key="$$2" '$$1 == key { print $$2 }' "$$1") && [ -n "$$found" ] && echo "$$found"; }; \
	for level in lane top; do \
	  reports=$(BUILD)/$$level/reports; \
	  echo "$$level"; \
	  printf '%-13s %8s %9s %8s %9s %5s %10s %7s %7s\n' stage setup_ns tns_ns hold_ns overflow drc cells_um2 hold_pct time_s; \
	  for row in $(FIGURE_ROWS); do \
	    IFS=: read -r stage report log <<< "$$row"; \
	    file=$$reports/$$report.txt; \
	    wns=$$(value $$file setup_worst_slack_ns || value $$file worst_slack_ns); \
	    tns=$$(value $$file setup_tns_ns || value $$file tns_ns); \
	    hold=$$(value $$file hold_fast_worst_slack_ns); \
	    area=$$(value $$file cell_area_um2 || value $$reports/placed_utilization.txt cell_area_um2); \
	    overflow=$$( [ $$stage = global_route ] && value $$reports/route_timing.txt global_route_overflow_tracks); \
	    drc=$$(value $$file router_violations); \
	    seconds=$$( [ $$log != - ] && tail -1 $(BUILD)/$$level/logs/$$log.time 2>/dev/null | cut -d' ' -f1); \
	    hold_share=$$(value $$file hold_buffer_area_pct); \
	    printf '%-13s %8s %9s %8s %9s %5s %10s %7s %7s\n' $$stage "$${wns:--}" "$${tns:--}" "$${hold:--}" \
	      "$${overflow:--}" "$${drc:--}" "$${area:--}" "$${hold_share:--}" "$${seconds:--}"; \
	  done; \
	done

.PHONY: all clean-flow
all: lane top

clean-flow:
	rm -rf $(L) $(T)
