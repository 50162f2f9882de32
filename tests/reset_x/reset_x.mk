# RESET CHECK
# Included by the top-level Makefile, or run alone with make -f tests/reset_x/reset_x.mk
ifndef SIM_COMMAND
include tools/sim.mk
endif
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
CHECKS_BUILD ?= build/checks

# RTL under check (design.json's list when empty) and further options
CHECK_RTL     ?=
RESET_X_FLAGS ?= --read-rxmer
RESET_X = bash scripts/check_reset_x.sh --sim '$(SIM_COMMAND)' --out $(CHECKS_BUILD)/reset_x \
  $(if $(strip $(CHECK_RTL)),--rtl '$(strip $(CHECK_RTL))') $(RESET_X_FLAGS)

.PHONY: check-reset-x test-check-reset-x
check-reset-x:
	@$(RESET_X)

# An input left unknown through reset, and a copy of the APB slave with pready not reset, must each fail
test-check-reset-x:
	@$(RESET_X) --x-input fft_valid --expect-fail
	@$(RESET_X) --unreset-pready --expect-fail
