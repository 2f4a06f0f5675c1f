# Callanderine-LTM build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: all design-files cases model-test bench synth equiv early signoff-ci signoff ci FORCE

all: synth

# Design description
DESIGN_TOP := $(shell python3 scripts/design_field.py top)
TOP := $(DESIGN_TOP)
DESIGN_FILES := $(shell python3 scripts/design_field.py files)
CLOCKS := $(shell python3 scripts/design_field.py clocks)
MACROS := $(shell python3 scripts/design_field.py macros)

# Kit and sign-off
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SIGNOFF_SDC_DIR := /opt/signoff
SIGNOFF_CONFIG := signoff/callanderine_ltm.toml
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
export FLOW_HOME

include tools/tools.mk

# Liberty
# Synthesis takes the slow LVT cells, and the macros last because the first
# library sets the units. Packed libraries are unpacked into build/lib.
CELL_LIBERTY := $(patsubst $(LIB_DIR)/%.gz,build/lib/%,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib.gz)) \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib)
LIBERTY := $(CELL_LIBERTY) $(patsubst %,$(LIB_DIR)/%.lib,$(MACROS))

build/lib/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# RTL list
design-files:
	python3 scripts/rtl_order.py

# Test cases
cases: build/cases/done

build/cases/inputs.stamp: FORCE
	@scripts/stamp $@ model

build/cases/done: build/cases/inputs.stamp
	python3 model/make_cases.py
	touch $@

# Model self-test
MODEL_TESTS := $(wildcard model/test_*.py)

model-test:
	@test -n "$(MODEL_TESTS)" || { echo "model-test: no model/test_*.py found"; exit 1; }
	@for test in $(MODEL_TESTS); do echo "model-test: $$test"; python3 $$test; done

# Bench on the simulator
BENCH_DIR := build/bench
BENCH_TOP := $(shell python3 scripts/design_field.py bench.top)
BENCH_TIMESCALE := $(shell python3 scripts/design_field.py bench.timescale)
BENCH_SOURCES := $(DESIGN_FILES) $(wildcard tb/models/*.v) $(shell python3 scripts/design_field.py bench.files)
PERIOD_NS := $(shell python3 scripts/design_field.py period_ns)

bench: $(BENCH_DIR)/passed

$(BENCH_DIR)/inputs.stamp: FORCE
	@scripts/stamp $@ design.json $(BENCH_SOURCES) $(wildcard tb/*.svh) tests/cases tools/tools.mk

# Run once for each plusargs entry, as sign-off does, and pass only on BENCH PASS.
$(BENCH_DIR)/passed: $(BENCH_DIR)/inputs.stamp
	@rm -f $@
	@python3 scripts/design_field.py bench.plusargs | while read -r plusargs; do \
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
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_RESETS := $(if $(filter $(DESIGN_TOP),$(TOP)),$(shell python3 scripts/design_field.py resets))

# Pin the thread count, as the layout does, so that every machine runs the same
# job. Runs at 4, 8 and 15 threads gave the same netlist byte for byte.
SYNTH_THREADS := 8

synth: $(SYNTH_NETLIST)

SYNTH_MARGIN_SDC := constraints/synth_margin.sdc

$(SYNTH_DIR)/inputs.stamp: FORCE
	@scripts/stamp $@ design.json $(DESIGN_FILES) $(FUNC_SDC) $(SYNTH_MARGIN_SDC) tools/synth.tcl tools/tools.mk

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp $(LIBERTY)
	@grep -qsw "module $(TOP)" $(DESIGN_FILES) || { echo "synth: no module $(TOP) in the RTL files of design.json"; exit 1; }
	$(synthesize)

# Layout stages
-include flow/layout.mk
-include flow/handoff.mk
-include scripts/picture.mk

# Project checks
-include scripts/checks.mk
-include tests/tall_frames.mk
-include tests/faults/faults.mk
-include tests/mutants/mutants.mk

# Equivalence
# The last netlist of the flow is proved, or the synthesized one while no
# placement exists.
EQUIV_DIR := build/equiv
EQUIV_WORK := $(EQUIV_DIR)/work
EQUIV_NETLIST := $(or $(PLACED_NETLIST),$(SYNTH_NETLIST))
SCAN_OUTPUTS := scan_out
SCAN_ENABLES := scan_en

equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/inputs.stamp: $(EQUIV_NETLIST) FORCE
	@scripts/stamp $@ $(EQUIV_NETLIST) $(DESIGN_FILES) tools/equiv.yaml tools/tools.mk scripts/drop_output.py

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.stamp $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	@echo "equiv: $(EQUIV_NETLIST) against the RTL"
	$(prove_equivalence)
	touch $@

# Sign-off
EARLY_INPUT := $(or $(PLACED_DEF),$(SYNTH_NETLIST))

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# The whole run builds the layout to GDS and the hand-off set, whose views
# the sign-off holds to the committed ones, then runs the sign-off and the
# project's own checks, and fails if any of them fails.
SIGNOFF_STEPS := checks window-wires tall-frames mutant-compare handoff-check timing-excerpt spef-compare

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
CI_STEPS := design-files model-test signoff-ci synth place equiv early floorplan-check checks

ci:
	@passed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  start=$$SECONDS; \
	  if ! $(MAKE) --no-print-directory $$step; then \
	    echo "ci: $$step failed"; echo "$$passed passed, 1 failed"; exit 1; \
	  fi; \
	  passed=$$((passed + 1)); \
	  echo "ci: $$step passed in $$((SECONDS - start)) s"; \
	done; \
	echo "$$passed passed, 0 failed"

FORCE:
