# Mutant comparison of the clock-gated revision

.PHONY: low-power-mutant-compare

LOW_POWER_COMPARE_RTL = $(BUILD)/compare_rtl/rtl
LOW_POWER_COMPARE_PATCHES ?= $(sort $(wildcard tests/low_power/mutants/*.patch))

# Run the released comparison on a copy of the revision's RTL
# The patches name rtl/ paths, so the copy lays the revision's units over
# the released ones and the mutant's files are named there. The make target
# of tests/mutants does the rest, with the revision's RTL as the reference.
low-power-mutant-compare: $(LOW_POWER_SRC)/patched
	@test -n "$(LOW_POWER)" || { echo "low-power-mutant-compare: runs on the clock-gated revision, give LOW_POWER=1"; exit 1; }
	@test -n "$(LOW_POWER_COMPARE_PATCHES)" || { echo "low-power-mutant-compare: no patches in tests/low_power/mutants"; exit 1; }
	@rm -rf $(LOW_POWER_COMPARE_RTL) && mkdir -p $(LOW_POWER_COMPARE_RTL)
	cp rtl/*.v $(LOW_POWER_COMPARE_RTL)/
	cp $(LOW_POWER_SRC)/rtl/*.v $(LOW_POWER_COMPARE_RTL)/
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) LOW_POWER=1 mutant-compare \
	  PATCH_RTL=$(LOW_POWER_COMPARE_RTL) PATCH_FILES="$(patsubst $(LOW_POWER_SRC)/rtl/%,rtl/%,$(DESIGN_FILES))" \
	  COMPARE_PATCHES="$(LOW_POWER_COMPARE_PATCHES)"
