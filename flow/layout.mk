# Layout stages

LAYOUT_DIR := build/layout
LAYOUT_THREADS := 8
OUTLINE := flow/outline.tcl
PLACED_DEF := $(LAYOUT_DIR)/5_place.def
PLACED_NETLIST := $(LAYOUT_DIR)/5_place.v

# The tool settings name the place-and-route command. Without them every stage stops here.
ROUTER ?= $(error ROUTER is not set, so no layout stage can run)
OPENROAD ?= openroad

.PHONY: outline floorplan power-grid scan-swap slices place place-picture floorplan-check \
  cts route final gds views window-wires layout-picture

LAYOUT_ENV := NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC) OUTLINE=$(OUTLINE) \
  LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS)
LAYOUT_COMMON := flow/platform.tcl flow/layout_views.tcl flow/macros.tcl flow/checks.tcl flow/layout.mk

# Run one stage script, keeping its log
define layout_stage
@mkdir -p $(LAYOUT_DIR)
@echo "layout: $(1)"
env $(LAYOUT_ENV) $(ROUTER) flow/$(1).tcl 2>&1 | tee $(LAYOUT_DIR)/$(1).log
endef

# Outline
# The outline is derived once from the netlist and committed at RTL freeze. Run
# 'make outline' to derive it again before then.
$(OUTLINE): | $(SYNTH_NETLIST)
	$(call layout_stage,size_outline)

outline: $(SYNTH_NETLIST)
	$(call layout_stage,size_outline)

# Stages
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
power-grid: $(LAYOUT_DIR)/2_power_grid.odb
scan-swap: $(LAYOUT_DIR)/3_scan_swap.odb
slices: $(LAYOUT_DIR)/4_slices.odb
place: $(LAYOUT_DIR)/5_place.odb

$(LAYOUT_DIR)/1_floorplan.odb: $(SYNTH_NETLIST) $(FUNC_SDC) $(OUTLINE) flow/floorplan.tcl \
  flow/pin_regions.tcl $(LAYOUT_COMMON)
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/2_power_grid.odb: $(LAYOUT_DIR)/1_floorplan.odb flow/power_grid.tcl $(LAYOUT_COMMON)
	$(call layout_stage,power_grid)

$(LAYOUT_DIR)/3_scan_swap.odb: $(LAYOUT_DIR)/2_power_grid.odb flow/scan_swap.tcl $(LAYOUT_COMMON)
	$(call layout_stage,scan_swap)

$(LAYOUT_DIR)/4_slices.odb: $(LAYOUT_DIR)/3_scan_swap.odb flow/place_slices.tcl $(LAYOUT_COMMON)
	$(call layout_stage,place_slices)

$(LAYOUT_DIR)/5_place.odb: $(LAYOUT_DIR)/4_slices.odb $(FUNC_SDC) flow/place.tcl flow/first_stage.tcl flow/stitch_scan.tcl \
  flow/pin_regions.tcl $(LAYOUT_COMMON)
	$(call layout_stage,place)

$(LAYOUT_DIR)/1_floorplan.def: $(LAYOUT_DIR)/1_floorplan.odb
$(PLACED_DEF) $(PLACED_NETLIST): $(LAYOUT_DIR)/5_place.odb

# Clock tree and later stages
# These read both corners, so they share the corner list and the reports.
LAYOUT_LATE := flow/corners.tcl flow/reports.tcl $(LAYOUT_COMMON)

cts: $(LAYOUT_DIR)/6_cts.odb

$(LAYOUT_DIR)/6_cts.odb: $(LAYOUT_DIR)/5_place.odb $(FUNC_SDC) flow/cts.tcl $(LAYOUT_LATE)
	$(call layout_stage,cts)

# Picture of the placement
place-picture: $(LAYOUT_DIR)/place.png

$(LAYOUT_DIR)/place.png: $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE=$@ $(OPENROAD) -exit flow/picture.tcl

# Floorplan check
# The checker reads the floorplan and the placed design, then must reject each bad input.
CHECK_FLOORPLAN := $(ROUTER) scripts/check_floorplan.tcl

floorplan-check: $(LAYOUT_DIR)/1_floorplan.def $(PLACED_DEF)
	CHECK_DEF=$(LAYOUT_DIR)/1_floorplan.def $(CHECK_FLOORPLAN)
	CHECK_DEF=$(PLACED_DEF) $(CHECK_FLOORPLAN)
	python3 tests/check_floorplan_bad_inputs.py --def $(PLACED_DEF) --work $(LAYOUT_DIR)/bad_inputs \
	  --checker "$(CHECK_FLOORPLAN)"
