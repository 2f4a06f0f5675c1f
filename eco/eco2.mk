# Spare cells and ECO 2 of the compact derivative

.PHONY: eco2-sources

# Patched copies
# ECO 2 patches a copy of the derivative's own patched folder, RTL and bench
# alike, so the ECO's RTL is the revision's with the ECO 2 patch on top.
ECO2_SRC := build/compact_eco2/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2_*.patch))

eco2-sources: $(ECO2_SRC)/patched

ifneq ($(COMPACT),)
$(ECO2_SRC)/inputs.stamp: $(LOW_POWER_SRC)/patched FORCE
	@scripts/stamp $@ $(LOW_POWER_SRC)/rtl $(LOW_POWER_SRC)/tb $(ECO2_PATCHES) eco/eco2.mk

$(ECO2_SRC)/patched: $(ECO2_SRC)/inputs.stamp
	@rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb && mkdir -p $(ECO2_SRC)
	cp -r $(LOW_POWER_SRC)/rtl $(LOW_POWER_SRC)/tb $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  echo "eco2-sources: $$patch"; \
	  patch -d $(ECO2_SRC) -p1 -s --no-backup-if-mismatch --forward < $$patch || \
	    { echo "eco2-sources: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
endif

ifeq ($(COMPACT_STAGE),eco2)
$(sort $(filter $(ECO2_SRC)/%,$(DESIGN_FILES) $(BENCH_SOURCES))): $(ECO2_SRC)/patched ;
$(SYNTH_DIR)/inputs.stamp $(BENCH_DIR)/inputs.stamp $(TALL_DIR)/inputs.stamp $(EQUIV_DIR)/inputs.stamp: $(ECO2_SRC)/patched
signoff-ci xcheck design-files: $(ECO2_SRC)/patched
endif
