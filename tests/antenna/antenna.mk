# ANTENNA CHECK, STRICTER READING, ON THE ROUTED SPARE TOP
# Included by verify.mk, or run alone with make -f tests/antenna/antenna.mk. It reads the merged GDS
# (top and lanes) and takes about 20 minutes on the top, so it runs once a release beside
# drc-extra-top and is not part of the landing checks.
ANTENNA_PYTHON ?= $(or $(PYTHON_EXE),python3)
KLAYOUT      ?= klayout
ANTENNA_BUILD ?= build/antenna_checks
ANTENNA_GDS  ?= build/spare_top/final.gds
ANTENNA_TOP  ?= pgt_top

.PHONY: check-antenna-strict test-check-antenna-strict

check-antenna-strict:
	$(ANTENNA_PYTHON) tests/antenna/antenna_strict.py check --gds $(ANTENNA_GDS) --top $(ANTENNA_TOP) \
	  --out $(ANTENNA_BUILD)/top --klayout $(KLAYOUT)

# The bad input: a gate with a large Metal1 plate and no diode, and one whose diode is joined only
# through Metal2 (which the kit's deck passes). The check must fail and mark both gates.
test-check-antenna-strict:
	@mkdir -p $(ANTENNA_BUILD)/bad
	$(ANTENNA_PYTHON) tests/antenna/antenna_strict.py bad --out $(ANTENNA_BUILD)/bad/bad.gds
	@if $(ANTENNA_PYTHON) tests/antenna/antenna_strict.py check --gds $(ANTENNA_BUILD)/bad/bad.gds \
	  --top bad_antenna --out $(ANTENNA_BUILD)/bad --klayout $(KLAYOUT); then \
	  echo "test-check-antenna-strict: FAIL, the check passed a bad input"; exit 1; fi
	@grep -q '(0.9,0;0.9,1;1.1,1;1.1,0)' $(ANTENNA_BUILD)/bad/antenna_strict.lyrdb && \
	 grep -q '(200.9,0;200.9,1;201.1,1;201.1,0)' $(ANTENNA_BUILD)/bad/antenna_strict.lyrdb || \
	 { echo "test-check-antenna-strict: FAIL, a bad gate went unmarked"; exit 1; }
	@echo "test-check-antenna-strict: PASS, the check failed on both bad gates"
