# Layout stages

LAYOUT_DIR := $(BUILD)/layout
LAYOUT_THREADS := 8
OUTLINE := $(if $(COMPACT),compact/outline.tcl,flow/outline.tcl)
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

# Another grade keeps the released pins
# Its stages that would place pins run a script of its own, which puts each
# pin on its rectangle in the released abstract and then runs the released
# stage.
# The clock-gated revision does the same, and its own scan and clock tree
# stages run the released ones first.
# The compact derivative takes its own stage scripts first, then the
# revision's. Its floorplan places the pins in the released order along the
# smaller edges and writes them out, and its later stages hold the pins to
# that file in place of the released abstract.
LAYOUT_STAGES := size_outline floorplan power_grid scan_swap place_slices place cts route final
own_stage_scripts = $(foreach dir,$(LAYOUT_OWN_DIRS),$(wildcard $(dir)/$(1).tcl))
LAYOUT_OWN_DIRS := $(if $(GRADE),$(GRADE_DIR)/flow,$(if $(COMPACT),compact/flow) $(if $(LOW_POWER)$(COMPACT),low_power/flow))
ifneq ($(strip $(LAYOUT_OWN_DIRS)),)
RELEASED_LEF := views/$(TOP).lef
LAYOUT_ENV += RELEASED_LEF=$(if $(COMPACT),$(LAYOUT_DIR)/1_floorplan_pins.lef,$(RELEASED_LEF)) PIN_ORDER_LEF=$(RELEASED_LEF)
LAYOUT_COMMON += $(filter-out $(foreach stage,$(LAYOUT_STAGES),$(call own_stage_scripts,$(stage))), \
  $(foreach dir,$(LAYOUT_OWN_DIRS),$(wildcard $(dir)/*.tcl))) $(RELEASED_LEF)
endif
ifneq ($(LOW_POWER)$(COMPACT),)
LAYOUT_COMMON += grade_1188/flow/released_pins.tcl
endif
stage_script = $(firstword $(call own_stage_scripts,$(1)) flow/$(1).tcl)

# Run one stage script, keeping its log
define layout_stage
@mkdir -p $(LAYOUT_DIR)
@echo "layout: $(1)"
start=$$SECONDS; env $(LAYOUT_ENV) $(ROUTER) $(call stage_script,$(1)) 2>&1 | tee $(LAYOUT_DIR)/$(1).log; \
  echo "layout: $(1) done in $$((SECONDS - start)) s"
endef

# Outline
# The outline is derived once from the netlist and committed at RTL freeze. Run
# 'make outline' to derive it again before then. Another grade keeps the
# released outline, so 'make outline' refuses to run with GRADE set.
$(OUTLINE): | $(SYNTH_NETLIST)
	$(call layout_stage,size_outline)

ifeq ($(GRADE),)
outline: $(SYNTH_NETLIST)
	$(call layout_stage,size_outline)
else
outline:
	@echo "outline: GRADE=$(GRADE) keeps the released $(OUTLINE), derive it without GRADE"; exit 1
endif

# Stages
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
power-grid: $(LAYOUT_DIR)/2_power_grid.odb
scan-swap: $(LAYOUT_DIR)/3_scan_swap.odb
slices: $(LAYOUT_DIR)/4_slices.odb
place: $(LAYOUT_DIR)/5_place.odb

$(LAYOUT_DIR)/1_floorplan.odb: $(SYNTH_NETLIST) $(FUNC_SDC) $(OUTLINE) flow/floorplan.tcl \
  flow/pin_regions.tcl $(LAYOUT_COMMON) $(call own_stage_scripts,floorplan)
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/2_power_grid.odb: $(LAYOUT_DIR)/1_floorplan.odb flow/power_grid.tcl $(LAYOUT_COMMON) $(call own_stage_scripts,power_grid)
	$(call layout_stage,power_grid)

$(LAYOUT_DIR)/3_scan_swap.odb: $(LAYOUT_DIR)/2_power_grid.odb flow/scan_swap.tcl $(LAYOUT_COMMON) $(call own_stage_scripts,scan_swap)
	$(call layout_stage,scan_swap)

$(LAYOUT_DIR)/4_slices.odb: $(LAYOUT_DIR)/3_scan_swap.odb flow/place_slices.tcl $(LAYOUT_COMMON) $(call own_stage_scripts,place_slices)
	$(call layout_stage,place_slices)

$(LAYOUT_DIR)/5_place.odb: $(LAYOUT_DIR)/4_slices.odb $(FUNC_SDC) flow/place.tcl flow/first_stage.tcl flow/stitch_scan.tcl \
  flow/pin_regions.tcl $(LAYOUT_COMMON) $(call own_stage_scripts,place)
	$(call layout_stage,place)

# The stage scripts write these beside their database. The empty recipes make
# make read their dates again after the stage, so that the GDS and the checks
# behind them are redone.
$(LAYOUT_DIR)/1_floorplan.def: $(LAYOUT_DIR)/1_floorplan.odb ;
$(PLACED_DEF) $(PLACED_NETLIST): $(LAYOUT_DIR)/5_place.odb ;

# Clock tree and later stages
# These read both corners, so they share the corner list and the reports.
LAYOUT_LATE := flow/corners.tcl flow/reports.tcl flow/first_stage.tcl flow/clock_match.tcl $(LAYOUT_COMMON)

cts: $(LAYOUT_DIR)/6_cts.odb

$(LAYOUT_DIR)/6_cts.odb: $(LAYOUT_DIR)/5_place.odb $(FUNC_SDC) flow/cts.tcl $(LAYOUT_LATE) $(call own_stage_scripts,cts)
	$(call layout_stage,cts)

route: $(LAYOUT_DIR)/7_route.odb

$(LAYOUT_DIR)/7_route.odb: $(LAYOUT_DIR)/6_cts.odb $(FUNC_SDC) flow/route.tcl $(LAYOUT_LATE) $(call own_stage_scripts,route)
	$(call layout_stage,route)

FINAL_DEF := $(LAYOUT_DIR)/8_final.def
FINAL_NETLIST := $(LAYOUT_DIR)/8_final.v
FINAL_GDS := $(LAYOUT_DIR)/8_final.gds

final: $(LAYOUT_DIR)/8_final.odb

# An ECO, and the compact derivative's base with spare cells, make their final
# database from a released one instead
ifeq ($(ECO)$(COMPACT_STAGE),)
$(LAYOUT_DIR)/8_final.odb: $(LAYOUT_DIR)/7_route.odb $(FUNC_SDC) flow/final.tcl $(LAYOUT_LATE) $(call own_stage_scripts,final)
	$(call layout_stage,final)
endif

$(FINAL_DEF) $(FINAL_NETLIST): $(LAYOUT_DIR)/8_final.odb ;

# GDS
# KLayout streams the DEF with the platform's layer map and merges the cell
# GDS, keeping every cell as an instance. The fakerams ship no GDS and stay
# empty. The technology file names its LEFs relative to the DEF's folder.
KLAYOUT ?= klayout
PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(patsubst %,$(PLATFORM_DIR)/lef/%.lef,$(MACROS))
PLATFORM_GDS := $(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
LAYOUT_TECH := $(LAYOUT_DIR)/klayout.lyt

gds: $(FINAL_GDS)

$(LAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_LEFS) --reference-dir $(LAYOUT_DIR)

$(FINAL_GDS): $(FINAL_DEF) $(LAYOUT_TECH)
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(FINAL_DEF) \
	  -rd in_files="$(PLATFORM_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(LAYOUT_TECH) \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LAYOUT_DIR)/gds.log

# Layout picture for the README
layout-picture: $(README_PICTURES)/layout.png

$(README_PICTURES)/layout.png: $(FINAL_DEF) flow/layout_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE=$@ $(OPENROAD) -exit flow/layout_picture.tcl

# Window register wires
# The check must pass on the final layout and fail on a copy with one window
# register moved 40 um away.
WINDOW_DIR := $(LAYOUT_DIR)/window

window-wires: $(FINAL_DEF) scripts/window_wires.tcl scripts/window_wires_bad.tcl
	@mkdir -p $(WINDOW_DIR)
	WINDOW_DEF=$(FINAL_DEF) WINDOW_REPORT=$(WINDOW_DIR)/window_wires.rpt $(ROUTER) scripts/window_wires.tcl
	WINDOW_DEF=$(FINAL_DEF) WINDOW_BAD_DEF=$(WINDOW_DIR)/moved_register.def $(ROUTER) scripts/window_wires_bad.tcl
	@if WINDOW_DEF=$(WINDOW_DIR)/moved_register.def WINDOW_REPORT=$(WINDOW_DIR)/moved_register.rpt \
	  $(ROUTER) scripts/window_wires.tcl > $(WINDOW_DIR)/moved_register.log 2>&1; then \
	  echo "window-wires: FAIL the check passed a register moved 40 um away"; exit 1; \
	fi
	@grep '^window wires: FAIL' $(WINDOW_DIR)/moved_register.log
	@echo "window-wires: the moved register fails as it must"

# Hand-off views
# Each corner's timing view is written in a session of its own, from the
# constraints without set_driving_cell, whose cell the writer would count into
# every arc.
VIEWS_DIR := $(BUILD)/views
VIEW_SDC := $(VIEWS_DIR)/view_constraints.sdc
VIEW_ENV := $(LAYOUT_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEW_SDC)

views: $(FINAL_GDS) $(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_DIR)/$(TOP)_tt.lib $(VIEWS_DIR)/$(TOP)_ff.lib $(VIEWS_DIR)/$(TOP).lef

$(VIEW_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	{ echo "# Generated by flow/layout.mk from $(FUNC_SDC) without set_driving_cell"; \
	  grep -v '^set_driving_cell' $(FUNC_SDC); } > $@

$(VIEWS_DIR)/$(TOP)_%.lib: $(LAYOUT_DIR)/8_final.odb $(VIEW_SDC) flow/view_timing.tcl $(LAYOUT_LATE)
	@mkdir -p $(@D)
	env $(VIEW_ENV) VIEW_CORNER=$* $(ROUTER) flow/view_timing.tcl 2>&1 | tee $(VIEWS_DIR)/timing_$*.log

$(VIEWS_DIR)/$(TOP).lef: $(LAYOUT_DIR)/8_final.odb flow/view_block.tcl $(LAYOUT_LATE)
	@mkdir -p $(@D)
	env $(VIEW_ENV) $(ROUTER) flow/view_block.tcl 2>&1 | tee $(VIEWS_DIR)/block.log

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
