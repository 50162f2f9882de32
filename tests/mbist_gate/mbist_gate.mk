# MBIST CHECK ON THE NETLIST
# Included by the top-level Makefile, or run alone with make -f tests/mbist_gate/mbist_gate.mk
ifndef SIM_COMMAND
include tools/sim.mk
endif
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
CHECKS_BUILD ?= build/checks

TOP_NETLIST  ?= build/top/final.v
LANE_NETLIST ?= build/lane/final.v

MBIST_JOBS ?= 4

MBIST_GATE = python3 scripts/check_mbist_gate.py --sim '$(SIM_COMMAND)' --out $(CHECKS_BUILD)/mbist_gate \
  --top-netlist $(TOP_NETLIST) --lane-netlist $(LANE_NETLIST) --jobs $(MBIST_JOBS)

.PHONY: check-mbist-gate test-check-mbist-gate

# Clean run, then a data output bit held at 0 in each SRAM in turn, each of which must raise its own fail flag alone
check-mbist-gate:
	@$(MBIST_GATE)

# The fault of SRAM 15 judged as SRAM 16's, and a clean run judged as SRAM 15's, must both be refused
test-check-mbist-gate:
	@$(MBIST_GATE) --refuse 15:16 --refuse none:15
