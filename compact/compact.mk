# Compact derivative of the clock-gated revision: checks of its own

.PHONY: compact-rtl-same compact-pin-order

COMPACT_DIR := build/compact/compact_checks
COMPACT_DESIGN := compact/callanderine_ltm_compact.json
REVISION_DESIGN := low_power/callanderine_ltm_low_power.json
DESIGN_SAME := python3 scripts/design_same.py --design $(COMPACT_DESIGN) --reference $(REVISION_DESIGN) \
  --folder build/compact/src --reference-folder build/low_power/src

# The revision's RTL, byte for byte
# The derivative's design file must equal the revision's with its own source
# folder in place of the revision's, and every patched copy must equal the
# revision's. A copy with one changed line must fail. The checks that read
# only this RTL run in the revision's own sign-off.
compact-rtl-same: scripts/design_same.py
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) COMPACT=1 LOW_POWER= compact-sources-patched
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) COMPACT= LOW_POWER=1 low-power-sources
	$(DESIGN_SAME)
	@rm -rf $(COMPACT_DIR)/changed_source && mkdir -p $(COMPACT_DIR) && cp -r build/compact/src $(COMPACT_DIR)/changed_source
	@sed -i '0,/<=/s/<=/<= ~/' $(COMPACT_DIR)/changed_source/rtl/remap_lane.v
	@if $(DESIGN_SAME) --sources $(COMPACT_DIR)/changed_source > $(COMPACT_DIR)/changed_source.log 2>&1; then \
	  cat $(COMPACT_DIR)/changed_source.log; echo "compact-rtl-same: FAIL a changed copy of remap_lane.v passed"; exit 1; \
	fi
	@grep 'FAIL .*remap_lane.v differs' $(COMPACT_DIR)/changed_source.log
	@echo "compact-rtl-same: the changed copy fails as it must"
	@echo "compact-rtl-same: the engine proof, the mutant comparison, the clear-spacing assertion and the counter" \
	  "proof read only this RTL, so they run in make LOW_POWER=1 signoff and not here"

.PHONY: compact-sources-patched
compact-sources-patched: $(LOW_POWER_SRC)/patched

# Pin sides and order against the released abstract
# Each pin must stand on its released edge in the released order. A copy with
# two neighbouring pins swapped, one moved to another edge and one deleted
# must each fail.
COMPACT_PIN_DIR := $(BUILD)/pin_order

compact-pin-order: $(HANDOFF_DIR)/$(TOP).lef views/$(TOP).lef scripts/pin_order_check.py tests/checks/pin_order_bad_inputs.py
	@test -n "$(COMPACT)" || { echo "compact-pin-order: checks the compact derivative, give COMPACT=1"; exit 1; }
	@mkdir -p $(COMPACT_PIN_DIR)
	python3 scripts/pin_order_check.py --released views/$(TOP).lef --derived $< --report $(COMPACT_PIN_DIR)/pin_order.rpt
	python3 tests/checks/pin_order_bad_inputs.py --released views/$(TOP).lef --derived $< --work $(COMPACT_PIN_DIR)/bad_inputs

ifneq ($(COMPACT),)
handoff-check: compact-pin-order
endif

# Floorplan check at the derivative's utilization
# The outline gives 65.3% at the floorplan by the specification's formula
# (cells, their scan growth and the macros over the core). The final layout
# is checked as well, for its utilization after routing.
COMPACT_UTILIZATION := 65.3

.PHONY: floorplan-check-final

ifneq ($(COMPACT),)
CHECK_FLOORPLAN := env CHECK_UTILIZATION=$(COMPACT_UTILIZATION) $(ROUTER) scripts/check_floorplan.tcl
endif

floorplan-check-final: $(FINAL_DEF)
	CHECK_DEF=$(FINAL_DEF) $(CHECK_FLOORPLAN)

# Density and routing use of each region at placement
.PHONY: region-density

region-density: $(LAYOUT_DIR)/5_place.odb scripts/region_density.tcl
	@mkdir -p $(LAYOUT_DIR)/reports
	REGION_DB=$< LAYOUT_THREADS=4 $(ROUTER) scripts/region_density.tcl > $(LAYOUT_DIR)/reports/region_density.log 2>&1 \
	  || { tail -n 5 $(LAYOUT_DIR)/reports/region_density.log; exit 1; }
	@grep -q '^region density: done' $(LAYOUT_DIR)/reports/region_density.log || \
	  { echo "region-density: the report did not finish"; exit 1; }
	@sed -n '/^region density: /,/^region density: done/p' $(LAYOUT_DIR)/reports/region_density.log | \
	  grep -v 'done$$' | tee $(LAYOUT_DIR)/reports/region_density.rpt

# Messages of the abstract's bad copies on the smaller die
# A strap taken out of the M8 cover and an M6 cover shrunk by one strip leave
# areas that follow from the derivative's outline and grid.
ifneq ($(COMPACT),)
HANDOFF_LEF_FAIL_strap := FAIL obstructions and pins on M8 leave 527.130 um2
HANDOFF_LEF_FAIL_cover := FAIL obstruction on M6 covers 99.39% of the die
endif
