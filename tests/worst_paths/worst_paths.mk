# WORST PATHS OF A SIGN-OFF FOLDER
# Included by the top-level Makefile, or run alone with make -f tests/worst_paths/worst_paths.mk
BUILD ?= build
WORST_PATHS_PYTHON ?= python3
SIGNOFF_DIR ?= $(BUILD)/signoff/pgt_top_rxmer
WORST_PATHS_OUT ?= $(BUILD)/worst_paths/$(notdir $(SIGNOFF_DIR)).rst
WORST_PATHS_BAD = $(BUILD)/worst_paths/bad

.PHONY: worst-paths test-worst-paths

worst-paths:
	$(WORST_PATHS_PYTHON) scripts/worst_paths.py $(SIGNOFF_DIR) --out $(WORST_PATHS_OUT)
	@cat $(WORST_PATHS_OUT)

# The bad input is the same folder with the slack section taken out of report.json. The good folder
# must pass first, so that the failure comes from the missing section alone.
test-worst-paths:
	@rm -rf $(WORST_PATHS_BAD) && mkdir -p $(WORST_PATHS_BAD)
	$(WORST_PATHS_PYTHON) scripts/worst_paths.py $(SIGNOFF_DIR) --out $(WORST_PATHS_BAD)/good.rst
	$(WORST_PATHS_PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["slack"]; json.dump(report, open(sys.argv[2], "w"))' \
	  $(SIGNOFF_DIR)/report.json $(WORST_PATHS_BAD)/report.json
	ln -s $(abspath $(SIGNOFF_DIR))/timing $(WORST_PATHS_BAD)/timing
	@if $(WORST_PATHS_PYTHON) scripts/worst_paths.py $(WORST_PATHS_BAD) 2> $(WORST_PATHS_BAD)/bad.log; then \
	  echo "test-worst-paths: FAIL, a report without its slack section passed"; exit 1; fi
	@cat $(WORST_PATHS_BAD)/bad.log
	@grep -q 'no slack section' $(WORST_PATHS_BAD)/bad.log || \
	 { echo "test-worst-paths: FAIL, the script failed for another reason"; exit 1; }
	@echo "test-worst-paths: PASS, the script failed on the missing slack section"
