# LANE BENCH
# Included by the top-level Makefile, or run alone with make -f tests/lane_bench/lane_bench.mk
ifndef SIM_COMMAND
include tools/sim.mk
endif
SHELL := /bin/bash
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
CHECKS_BUILD ?= build/checks

# Every accepted multiplier count runs, each in a simulation of its own; MULTS=N on the command
# line runs that one alone.
ifeq ($(origin MULTS),command line)
LANE_BENCH_MULTS ?= $(MULTS)
else
LANE_BENCH_MULTS ?= 5 6 7 8
endif
LANE_BENCH_OUT ?= $(CHECKS_BUILD)/lane_bench

.PHONY: bench-lane-alone
bench-lane-alone:
	@mkdir -p $(LANE_BENCH_OUT)
	@failed=""; \
	for mults in $(LANE_BENCH_MULTS); do \
	  list=$(LANE_BENCH_OUT)/files_$$mults.f; log=$(LANE_BENCH_OUT)/mults_$$mults.log; \
	  { echo "+define+LANE_MULTS=$$mults"; sed 's|$${PDK_ROOT}|$(PDK_ROOT)|' tests/lane_bench/files.f; \
	    python3 -c 'import json; print("\n".join(json.load(open("designs/pgt_lane.json"))["files"]))'; \
	    echo tb/pgt_lane_tb.sv; } > $$list || { echo "LANE BENCH FAIL: no file list"; exit 1; }; \
	  command='$(SIM_COMMAND)'; command=$${command//\{files\}/$$list}; \
	  command=$${command//\{top\}/pgt_lane_tb}; command=$${command//\{args\}/}; \
	  timeout 300 bash -c "$$command" > $$log 2>&1; code=$$?; \
	  grep -E "^(ERROR|FIGURE|gaps|ramp at)" $$log; \
	  if [ $$code -eq 0 ] && grep -q "^LANE BENCH PASS" $$log; then \
	    grep "^LANE BENCH PASS" $$log; \
	  else \
	    grep "^LANE BENCH FAIL" $$log || { echo "LANE BENCH FAIL (MULTS $$mults, exit $$code, no verdict)"; tail -5 $$log; }; \
	    failed="$$failed $$mults"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-lane-alone: FAIL at MULTS$$failed"; exit 1; fi; \
	echo "bench-lane-alone: PASS at MULTS $(strip $(LANE_BENCH_MULTS))"
