# STAGGER CHECK
# Included by the top-level Makefile, or run alone with make -f tests/stagger/stagger.mk
ifndef SIM_COMMAND
include tools/sim.mk
endif
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
CHECKS_BUILD ?= build/checks

# RTL under check, design.json's list when empty
CHECK_RTL ?=
STAGGER_RTL = python3 scripts/check_stagger_rtl.py --sim '$(SIM_COMMAND)' --out $(CHECKS_BUILD)/stagger \
  $(if $(strip $(CHECK_RTL)),--rtl '$(strip $(CHECK_RTL))')

.PHONY: check-stagger test-check-stagger
check-stagger:
	@$(STAGGER_RTL)

# Mutants of the clock control made from the RTL under check must each fail the check
test-check-stagger:
	@$(STAGGER_RTL) --mutants
