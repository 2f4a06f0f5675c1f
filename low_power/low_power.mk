# Clock-gated revision of the 1.0625 GHz grade: sources

.PHONY: low-power-sources

# Patched copies
# The revision's RTL is the released RTL with the ECO 1 patch and the
# revision's own patch on top. Its folder holds a copy of each unit that the
# revision's design file takes from it, and a copy of the whole bench folder;
# the ECO 1 patches go on first, then the revision's.
LOW_POWER_SRC := build/low_power/src
LOW_POWER_DESIGN := low_power/callanderine_ltm_low_power.json
LOW_POWER_UNITS := $(shell python3 scripts/design_field.py --design $(LOW_POWER_DESIGN) files | tr ' ' '\n' | \
  sed -n 's|^$(LOW_POWER_SRC)/rtl/||p')
LOW_POWER_ECO_PATCHES := eco/eco1_rtl.patch eco/eco1_bench.patch eco/eco1_tall_frames.patch
LOW_POWER_PATCHES := $(sort $(wildcard low_power/low_power_*.patch))

low-power-sources: $(LOW_POWER_SRC)/patched

$(LOW_POWER_SRC)/inputs.stamp: FORCE
	@scripts/stamp $@ rtl tb $(LOW_POWER_DESIGN) $(LOW_POWER_ECO_PATCHES) $(LOW_POWER_PATCHES) low_power/low_power.mk

$(LOW_POWER_SRC)/patched: $(LOW_POWER_SRC)/inputs.stamp
	@test -n "$(LOW_POWER_UNITS)" || { echo "low-power-sources: $(LOW_POWER_DESIGN) takes no unit from $(LOW_POWER_SRC)/rtl"; exit 1; }
	@rm -rf $(LOW_POWER_SRC)/rtl $(LOW_POWER_SRC)/tb && mkdir -p $(LOW_POWER_SRC)/rtl
	cp -r tb $(LOW_POWER_SRC)/
	cp $(addprefix rtl/,$(LOW_POWER_UNITS)) $(LOW_POWER_SRC)/rtl/
	@for patch in $(LOW_POWER_ECO_PATCHES) $(LOW_POWER_PATCHES); do \
	  echo "low-power-sources: $$patch"; \
	  patch -d $(LOW_POWER_SRC) -p1 -s --no-backup-if-mismatch --forward < $$patch || \
	    { echo "low-power-sources: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

$(sort $(filter $(LOW_POWER_SRC)/%,$(DESIGN_FILES) $(BENCH_SOURCES))): $(LOW_POWER_SRC)/patched ;

# Every stage that reads the patched units waits for them
ifneq ($(LOW_POWER),)
$(SYNTH_DIR)/inputs.stamp $(BENCH_DIR)/inputs.stamp $(TALL_DIR)/inputs.stamp $(EQUIV_DIR)/inputs.stamp: $(LOW_POWER_SRC)/patched
signoff-ci xcheck design-files: $(LOW_POWER_SRC)/patched
endif

# Tests of the revision
-include $(wildcard tests/low_power/*.mk)
