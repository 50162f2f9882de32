# SPARE CELLS: VIEW AND SPREAD CHECK
# Included by the top-level Makefile, or run alone with make -f tests/spares/spares.mk
PYTHON       ?= python3
BUILD        ?= build
PDK_ROOT     ?= /opt/pdk
CHECKS_BUILD ?= build/checks

# Level under test, its routed DEF and the LEF files for its cells, macros and lanes
SPARE_LEVEL ?= top
SPARE_DEF   ?= $(BUILD)/spare_$(SPARE_LEVEL)/final.def
SPARE_REACH ?= 200
spare_kit       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
spare_cell_lef  := $(spare_kit)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
spare_lefs_lane := $(spare_cell_lef) $(spare_kit)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $(spare_kit)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
spare_lefs_top   = $(spare_cell_lef) $(spare_kit)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $(BUILD)/spare_lane/views/pgt_lane.lef
SPARE_LEFS ?= $(spare_lefs_$(SPARE_LEVEL))

SPARE_SPREAD_OUT ?= $(CHECKS_BUILD)/spare_spread
SPARE_VIEW_OUT   ?= $(CHECKS_BUILD)/spares/spare_view_$(SPARE_LEVEL).txt
SPARE_SPREAD = $(PYTHON) scripts/check_spare_spread.py --reach $(SPARE_REACH)

.PHONY: check-spare-spread test-check-spare-spread spare-view

check-spare-spread:
	@$(SPARE_SPREAD) --level $(SPARE_LEVEL) --def $(SPARE_DEF) --lef $(SPARE_LEFS) --out $(SPARE_SPREAD_OUT)/$(SPARE_LEVEL)

spare-view:
	@$(PYTHON) scripts/spare_view.py --def $(SPARE_DEF) --lef $(SPARE_LEFS) --out $(SPARE_VIEW_OUT)

# The bad input: the spare top without the cluster at the south end of the west column. The check
# must fail and name sites beyond reach, at least one of them within reach of the removed cluster.
# Clusters inside the grid are left alone, because their neighbours reach their sites.
SPARE_TOP_DEF  ?= $(if $(filter top,$(SPARE_LEVEL)),$(SPARE_DEF),$(BUILD)/spare_top/final.def)
SPARE_TOP_LEFS ?= $(if $(filter top,$(SPARE_LEVEL)),$(SPARE_LEFS),$(spare_lefs_top))
spare_bad := $(SPARE_SPREAD_OUT)/bad_spine

test-check-spare-spread:
	@rm -rf $(spare_bad) && mkdir -p $(spare_bad)
	@$(PYTHON) tests/cases/spares/make_bad_spine.py --def $(SPARE_TOP_DEF) --out $(spare_bad)/bad_spine.def \
	  --record $(spare_bad)/removed.txt
	@if $(SPARE_SPREAD) --level top --def $(spare_bad)/bad_spine.def --lef $(SPARE_TOP_LEFS) --out $(spare_bad) \
	  > $(spare_bad)/check.log 2>&1; then \
	  tail -3 $(spare_bad)/check.log; echo "test-check-spare-spread: FAIL, the check passed a spine without an edge cluster"; \
	  exit 1; fi
	@tail -1 $(spare_bad)/check.log | grep -q '^SPARE SPREAD FAIL: [0-9]* of [0-9]* sites' || { tail -3 $(spare_bad)/check.log; \
	  echo "test-check-spare-spread: FAIL, the check did not report sites beyond reach"; exit 1; }
	@awk -v reach=$(SPARE_REACH) 'FNR == NR { x = $$2; y = $$3; next } \
	  FNR > 1 { dx = $$5 > x ? $$5 - x : (x > $$6 ? x - $$6 : 0); dy = $$7 > y ? $$7 - y : y - $$7; \
	  if (dx + dy <= reach) near++ } END { exit !near }' $(spare_bad)/removed.txt $(spare_bad)/spare_spread_beyond.txt \
	  || { echo "test-check-spare-spread: FAIL, no site beyond reach lies by the removed cluster"; exit 1; }
	@grep '^  beyond reach' $(spare_bad)/check.log | head -3
	@tail -1 $(spare_bad)/check.log
	@echo "test-check-spare-spread: PASS, the check failed on the spine without cluster $$(cut -d' ' -f1 $(spare_bad)/removed.txt)"
