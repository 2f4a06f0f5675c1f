# Callanderine-LTM build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: all design-files cases model-test bench synth equiv early signoff-ci signoff ci FORCE

all: synth

# Speed grade
# Without GRADE the released 1.0625 GHz grade is built from the project's root
# into build/. GRADE=1188 builds the 1.1875 GHz grade from the design file,
# functional constraints and views in grade_1188/ into build/grade_1188. Every
# grade shares the shift constraints, which do not depend on the clock period.
GRADE ?=
ifeq ($(GRADE),)
DESIGN := design.json
BUILD := build
FUNC_SDC := constraints/func.sdc
SIGNOFF_CONFIG := signoff/callanderine_ltm.toml
COMMITTED_VIEWS := views
README_PICTURES := doc
DESIGN_FIELD := python3 scripts/design_field.py
RTL_ORDER := python3 scripts/rtl_order.py
else
GRADE_DIR := grade_$(GRADE)
DESIGN := $(GRADE_DIR)/design.json
BUILD := build/$(GRADE_DIR)
FUNC_SDC := $(GRADE_DIR)/constraints/func.sdc
SIGNOFF_CONFIG := signoff/callanderine_ltm_$(GRADE).toml
COMMITTED_VIEWS := $(GRADE_DIR)/views
README_PICTURES := $(GRADE_DIR)/doc
DESIGN_FIELD := python3 scripts/design_field.py --design $(DESIGN)
RTL_ORDER := python3 scripts/rtl_order.py --design $(DESIGN)
$(if $(wildcard $(DESIGN)),,$(error GRADE=$(GRADE) has no design file $(DESIGN)))
endif
SHIFT_SDC := constraints/shift.sdc

# Spare cells and ECO 2 of the compact derivative
# Their stages start from the derivative's final layout of release 1.4, which
# the derivative's layout with the STATUS read fix replaces, so they are not
# built here. They run at commit 7271511.
SPARES ?=
ifneq ($(COMPACT),)
ifneq ($(ECO)$(SPARES),)
$(error the spare base and ECO 2 of the compact derivative run at commit 7271511 only)
endif
endif

# ECO
# ECO=1 builds ECO 1 of the grade on that grade's released final database into
# the folder eco1 of the grade's build folder, from its own design file, which
# names the patched copies of the changed units, and signs it off under its own
# configuration. The released grade is built first, as before.
ECO ?=
ifneq ($(ECO),)
ECO_NAME := eco$(ECO)
ECO_CONFIG_NAME := callanderine_ltm$(if $(GRADE),_$(GRADE))_$(ECO_NAME)
RELEASED_BUILD := $(BUILD)
RELEASED_SIGNOFF_CONFIG := $(SIGNOFF_CONFIG)
DESIGN := eco/$(ECO_CONFIG_NAME).json
BUILD := $(BUILD)/$(ECO_NAME)
SIGNOFF_CONFIG := signoff/$(ECO_CONFIG_NAME).toml
ECO_SRC := build/$(ECO_NAME)/src
COMMITTED_VIEWS := eco/$(ECO_NAME)$(if $(GRADE),_$(GRADE))/views
README_PICTURES := eco/$(ECO_NAME)$(if $(GRADE),_$(GRADE))
DESIGN_FIELD := python3 scripts/design_field.py --design $(DESIGN)
RTL_ORDER := python3 scripts/rtl_order.py --design $(DESIGN) $(if $(GRADE),--copies $(GRADE_DIR)/rtl) --copies build/eco$(ECO)/src/rtl
$(if $(wildcard $(DESIGN)),,$(error ECO=$(ECO) has no design file $(DESIGN)))
endif

# Clock-gated revision and its compact derivative
# LOW_POWER=1 builds the clock-gated revision of the 1.0625 GHz grade into
# build/low_power from its own design file, which names the patched copies of
# the changed units, and signs it off under its own configuration. It keeps
# the first grade's constraints, outline, pins, floorplan and power grid.
# COMPACT=1 builds the revision's RTL, patched into copies of its own, in the
# smaller outline of the compact derivative into build/compact, with its own
# floorplan and pin places and the first grade's constraints.
LOW_POWER ?=
COMPACT ?=
ifneq ($(LOW_POWER)$(COMPACT),)
$(if $(GRADE)$(ECO),$(error LOW_POWER=1 and COMPACT=1 build from the 1.0625 GHz grade alone, so give them no GRADE or ECO))
$(if $(LOW_POWER),$(if $(COMPACT),$(error give LOW_POWER=1 or COMPACT=1, not both)))
VARIANT := $(if $(COMPACT),compact,low_power)
DESIGN := $(VARIANT)/callanderine_ltm_$(VARIANT).json
BUILD := build/$(VARIANT)
SIGNOFF_CONFIG := signoff/callanderine_ltm_$(VARIANT).toml
COMMITTED_VIEWS := $(VARIANT)/views
README_PICTURES := $(VARIANT)/doc
DESIGN_FIELD := python3 scripts/design_field.py --design $(DESIGN)
RTL_ORDER := python3 scripts/rtl_order.py --design $(DESIGN) --copies build/$(VARIANT)/src/rtl
SYNTH_CLOCK_GATE_CELL := ICGx1_ASAP7_75t_L
SYNTH_CLOCK_GATE_BITS := 4
endif

# Design description
DESIGN_TOP := $(shell $(DESIGN_FIELD) top)
TOP := $(DESIGN_TOP)
DESIGN_FILES := $(shell $(DESIGN_FIELD) files)
CLOCKS := $(shell $(DESIGN_FIELD) clocks)
MACROS := $(shell $(DESIGN_FIELD) macros)
$(if $(DESIGN_TOP),,$(error no top module read from $(DESIGN)))

# RTL for patched runs
# The patches of the fault and mutant runs name rtl/ paths. Another grade's
# runs therefore patch a copy of rtl/ with the grade's own units laid over the
# released files of the same name.
ifeq ($(GRADE),)
PATCH_RTL := rtl
PATCH_FILES := $(DESIGN_FILES)
else
PATCH_RTL := $(BUILD)/rtl
PATCH_FILES := $(patsubst $(GRADE_DIR)/rtl/%,rtl/%,$(DESIGN_FILES))
endif

.PHONY: patch-rtl
patch-rtl:
ifneq ($(GRADE),)
	@rm -rf $(PATCH_RTL) && mkdir -p $(PATCH_RTL)
	cp -r rtl/. $(filter-out rtl/%,$(DESIGN_FILES)) $(PATCH_RTL)/
endif

# Kit and sign-off
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SIGNOFF_SDC_DIR := /opt/signoff
export FLOW_HOME

# The sign-off writes into build/signoff under its configuration's name,
# whatever the grade.
SIGNOFF_OUT ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))

include tools/tools.mk
include tools/grade_engine.mk

# Liberty
# Synthesis takes the slow LVT cells, and the macros last because the first
# library sets the units. Packed libraries are unpacked into build/lib, which
# every grade shares.
CELL_LIBERTY := $(patsubst $(LIB_DIR)/%.gz,build/lib/%,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib.gz)) \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib)
LIBERTY := $(CELL_LIBERTY) $(patsubst %,$(LIB_DIR)/%.lib,$(MACROS))

build/lib/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# RTL list
design-files:
	$(RTL_ORDER)

# Test cases
CASES_DIR := $(BUILD)/cases

cases: $(CASES_DIR)/done

$(CASES_DIR)/inputs.stamp: FORCE
	@scripts/stamp $@ model

$(CASES_DIR)/done: $(CASES_DIR)/inputs.stamp
	python3 model/make_cases.py
	touch $@

# Model self-test
MODEL_TESTS := $(wildcard model/test_*.py)

model-test:
	@test -n "$(MODEL_TESTS)" || { echo "model-test: no model/test_*.py found"; exit 1; }
	@for test in $(MODEL_TESTS); do echo "model-test: $$test"; python3 $$test; done

# Bench on the simulator
BENCH_DIR := $(BUILD)/bench
BENCH_TOP := $(shell $(DESIGN_FIELD) bench.top)
BENCH_TIMESCALE := $(shell $(DESIGN_FIELD) bench.timescale)
BENCH_SOURCES := $(DESIGN_FILES) $(wildcard tb/models/*.v) $(shell $(DESIGN_FIELD) bench.files)
PERIOD_NS := $(shell $(DESIGN_FIELD) period_ns)

bench: $(BENCH_DIR)/passed

$(BENCH_DIR)/inputs.stamp: FORCE
	@scripts/stamp $@ $(DESIGN) $(BENCH_SOURCES) $(wildcard tb/*.svh) tests/cases tools/tools.mk

# Run once for each plusargs entry, as sign-off does, and pass only on BENCH PASS.
$(BENCH_DIR)/passed: $(BENCH_DIR)/inputs.stamp
	@rm -f $@
	@$(DESIGN_FIELD) bench.plusargs | while read -r plusargs; do \
	  name=$$(echo $$plusargs | sed -e 's/^+//' -e 's/ +/,/g'); \
	  log=$(BENCH_DIR)/$$name.log; \
	  status=0; $(SIMULATE) $(BENCH_SOURCES) $$plusargs +period_ns=$(PERIOD_NS) > $$log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $$log || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	    tail -n 20 $$log; echo "bench: $$name failed (exit $$status), see $$log"; exit 1; \
	  fi; \
	  echo "bench: $$(tail -n 2 $$log | head -n 1)"; \
	done
	@touch $@

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_RESETS := $(if $(filter $(DESIGN_TOP),$(TOP)),$(shell $(DESIGN_FIELD) resets))

# Pin the thread count, as the layout does, so that every machine runs the same
# job. Runs at 4, 8 and 15 threads gave the same netlist byte for byte.
SYNTH_THREADS := 8

synth: $(SYNTH_NETLIST)

SYNTH_MARGIN_SDC := constraints/synth_margin.sdc

$(SYNTH_DIR)/inputs.stamp: FORCE
	@scripts/stamp $@ $(DESIGN) $(DESIGN_FILES) $(FUNC_SDC) $(SYNTH_MARGIN_SDC) tools/synth.tcl tools/tools.mk

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp $(LIBERTY)
	@grep -qsw "module $(TOP)" $(DESIGN_FILES) || { echo "synth: no module $(TOP) in the RTL files of $(DESIGN)"; exit 1; }
	$(synthesize)

# Layout stages
-include flow/layout.mk
-include flow/handoff.mk

# The 1.1875 GHz grade's floorplan holds 54.6% by the specification's formula
# (cells, their scan growth and the macros over the core), since its netlist
# is larger in the released outline.
GRADE_UTILIZATION := 54.6

ifneq ($(GRADE),)
CHECK_FLOORPLAN := env CHECK_UTILIZATION=$(GRADE_UTILIZATION) $(ROUTER) scripts/check_floorplan.tcl
endif
-include scripts/picture.mk

# Project checks
-include scripts/checks.mk
-include tests/tall_frames.mk
-include tests/faults/faults.mk
-include tests/mutants/mutants.mk
-include tests/grade/engine.mk

# Equivalence
# The last netlist of the flow is proved, or the synthesized one while no
# placement exists.
EQUIV_DIR := $(BUILD)/equiv
EQUIV_WORK := $(EQUIV_DIR)/work
EQUIV_NETLIST := $(or $(PLACED_NETLIST),$(SYNTH_NETLIST))
SCAN_OUTPUTS := scan_out
SCAN_ENABLES := scan_en
EQUIV_LIBERTY = $(LIBERTY)

equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/inputs.stamp: $(EQUIV_NETLIST) FORCE
	@scripts/stamp $@ $(EQUIV_NETLIST) $(DESIGN_FILES) tools/equiv.yaml tools/tools.mk scripts/drop_output.py

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.stamp $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(EQUIV_LIBERTY)
	@echo "equiv: $(EQUIV_NETLIST) against the RTL"
	$(prove_equivalence)
	touch $@

# Sign-off
EARLY_INPUT := $(or $(PLACED_DEF),$(SYNTH_NETLIST))

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

# Judge coverage and mutants in the released grade's CI alone. Another grade's
# CI, and an ECO's, runs the bench on its own RTL, and its whole sign-off
# judges the rest.
ifeq ($(GRADE)$(ECO),)
SIGNOFF_CI_CHECKS := lock,design,bench,coverage,mutants
else
SIGNOFF_CI_CHECKS := lock,design,bench
endif

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS)

# The whole run builds the layout to GDS and the hand-off set, whose views
# the sign-off holds to the committed ones, then runs the sign-off and the
# project's own checks, and fails if any of them fails.
SIGNOFF_STEPS := checks window-wires tall-frames mutant-compare handoff-check timing-excerpt spef-compare

# A grade also proves its remap engine equal to the released one, and holds
# its floorplan and placement to its own utilization
ifneq ($(GRADE),)
SIGNOFF_STEPS += floorplan-check engine-proof engine-compare
endif

# The released grade's run goes on to sign off its ECO, whose own run has the
# ECO's checks
ifeq ($(ECO)$(LOW_POWER)$(COMPACT),)
SIGNOFF_STEPS += eco-signoff
else ifneq ($(ECO),)
SIGNOFF_STEPS := checks window-wires tall-frames handoff-check counter-proof timing-excerpt
endif

# The clock-gated revision's run has the first grade's checks and its own
ifneq ($(LOW_POWER),)
SIGNOFF_STEPS := checks floorplan-check window-wires tall-frames handoff-check counter-proof timing-excerpt \
  low-power-gates low-power-equiv-final low-power-engine-proof low-power-assertion-fails low-power-reset-values \
  low-power-reset-faults low-power-mutant-compare
endif

# The compact derivative's run checks its netlists and layout, and that its
# RTL is the revision's
ifneq ($(COMPACT),)
SIGNOFF_STEPS := compact-rtl-same checks floorplan-check floorplan-check-final window-wires tall-frames handoff-check timing-excerpt \
  low-power-gates low-power-equiv-final low-power-reset-netlist
endif

signoff: $(FINAL_GDS) handoff
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) || failed=" sign-off"; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the sign-off and every project check passed"

# Continuous integration
# The released grade's steps run first, then each other grade's steps in make
# calls of that grade, then the ECO's bench on both grades and its counter
# proof, then the clock-gated revision's bench, reset-value runs and
# synthesis, then the compact derivative's RTL check, synthesis, placement,
# early sign-off and floorplan and scan check. The revision's placement and
# early sign-off run in its make signoff alone, which keeps CI near 20 minutes.
CI_STEPS := design-files model-test signoff-ci synth place equiv early floorplan-check checks
CI_GRADES := 1188
CI_GRADE_STEPS := design-files signoff-ci engine-compare engine-proof synth place early floorplan-check
CI_ECO_STEPS := ECO=1:design-files ECO=1:signoff-ci ECO=1:counter-proof GRADE=1188+ECO=1:design-files \
  GRADE=1188+ECO=1:signoff-ci
CI_LOW_POWER_STEPS := LOW_POWER=1:design-files LOW_POWER=1:signoff-ci LOW_POWER=1:low-power-reset-rtl \
  LOW_POWER=1:synth
CI_COMPACT_STEPS := COMPACT=1:compact-rtl-same COMPACT=1:synth COMPACT=1:place COMPACT=1:early \
  COMPACT=1:floorplan-check

ci:
	@test -z "$(GRADE)" || { echo "ci: runs every grade itself, so give it no GRADE"; exit 1; }
	@passed=0; \
	for step in $(CI_STEPS) $(foreach grade,$(CI_GRADES),$(addprefix GRADE=$(grade):,$(CI_GRADE_STEPS))) $(CI_ECO_STEPS) \
	    $(CI_LOW_POWER_STEPS) $(CI_COMPACT_STEPS); do \
	  step=$${step/:/ }; step=$${step//+/ }; \
	  echo "ci: $$step"; \
	  start=$$SECONDS; \
	  if ! $(MAKE) --no-print-directory $$step; then \
	    echo "ci: $$step failed"; echo "$$passed passed, 1 failed"; exit 1; \
	  fi; \
	  passed=$$((passed + 1)); \
	  echo "ci: $$step passed in $$((SECONDS - start)) s"; \
	done; \
	echo "$$passed passed, 0 failed"

# ECO stages
-include eco/eco.mk
-include tests/eco/counter.mk

# Clock-gated revision sources and tests
-include low_power/low_power.mk

# Compact derivative checks
-include compact/compact.mk

FORCE:
