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
