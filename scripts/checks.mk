# Project checks

.PHONY: checks xcheck slvt scan-shift scan-shift-netlist

CHECKS_DIR := $(BUILD)/checks
CHECKS_LAYOUT_DIR := $(or $(LAYOUT_DIR),$(BUILD)/layout)
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Pass a bench log only on exit 0, no BENCH FAIL and BENCH PASS as the last line
define bench_passed
[ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $$log && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]
endef

# Cell models
# The kit's Verilog models carry RVT names only, so each flavor gets a renamed
# copy in the build folder.
KIT_CELL_DIR := $(PLATFORM_DIR)/verilog/stdcell
KIT_CELL_FILES := asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 \
  asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty
CELL_MODEL_DIR := $(CHECKS_DIR)/cells
CELL_MODELS := $(foreach flavor,L R SL,$(patsubst %,$(CELL_MODEL_DIR)/%_$(flavor).v,$(KIT_CELL_FILES)))
SRAM_MODELS := $(wildcard tb/models/fakeram*.v)

define cell_model_rule
$(CELL_MODEL_DIR)/%_$(1).v: $(KIT_CELL_DIR)/%.v
	@mkdir -p $$(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(1)/g' $$< > $$@
endef
$(foreach flavor,L R SL,$(eval $(call cell_model_rule,$(flavor))))

# All three
checks:
	@passed=0; failed=0; \
	for check in xcheck slvt scan-shift; do \
	  echo "checks: $$check"; \
	  if $(CHECKS_MAKE) $$check; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "checks: $$check failed"; \
	  fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Four-state reset check
XCHECK_DIR := $(CHECKS_DIR)/xcheck
XCHECK_RESETS := both core axil

# Run the bench at the grade's period
# The bench's own default is the released period, so the released grade leaves
# it out.
ifeq ($(GRADE),)
XCHECK_PLUSARGS = +resets=$$resets
else
XCHECK_PLUSARGS = +resets=$$resets +period_ns=$(PERIOD_NS)
endif

xcheck: $(CELL_MODELS)
	@grep -qsw "module $(DESIGN_TOP)" $(DESIGN_FILES) || \
	  { echo "xcheck: FAIL no module $(DESIGN_TOP) in the RTL files of $(DESIGN)"; exit 1; }
	@$(CHECKS_MAKE) $(SYNTH_NETLIST)
	@mkdir -p $(XCHECK_DIR)
	@failed=0; \
	for view in rtl netlist; do \
	  if [ $$view = rtl ]; then \
	    files="$(DESIGN_FILES) $(wildcard tb/models/*.v)"; options=""; \
	  else \
	    files="$(SYNTH_NETLIST) $(CELL_MODELS) $(SRAM_MODELS)"; options="$(CHECK_NETLIST_OPTIONS)"; \
	  fi; \
	  for resets in $(XCHECK_RESETS); do \
	    log=$(XCHECK_DIR)/$$view-$$resets.log; \
	    echo "xcheck: $$view, resets=$$resets"; \
	    status=0; \
	    $(call check_simulate,xcheck_tb) $$options tb/xcheck_tb.sv $$files $(XCHECK_PLUSARGS) > $$log 2>&1 || status=$$?; \
	    if $(bench_passed); then \
	      echo "xcheck: $$view, resets=$$resets passed: $$(grep -o '[0-9]* cycles, [0-9]* failures' $$log)"; \
	    else \
	      { grep '^xcheck: FAIL' $$log | head -n 5; tail -n 3 $$log; } || true; \
	      echo "xcheck: $$view, resets=$$resets FAILED (exit $$status), see $$log"; failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed
	python3 tests/checks/xcheck_bad_inputs.py --work $(XCHECK_DIR)/bad_inputs \
	  --simulate "$(call check_simulate,xcheck_tb)" $(DESIGN_FILES) $(wildcard tb/models/*.v)

# SLVT share
# SLVT_INPUT names another netlist or DEF. The default is the newest layout DEF,
# else the synthesized netlist.
SLVT_INPUT ?= $(or $(shell ls -t $(CHECKS_LAYOUT_DIR)/*.def 2> /dev/null | head -n 1),$(SYNTH_NETLIST))

slvt:
	@test -f "$(SLVT_INPUT)" || { echo "slvt: FAIL no netlist or DEF at $(SLVT_INPUT)"; exit 1; }
	python3 scripts/check_slvt.py $(SLVT_INPUT)
	python3 tests/checks/slvt_bad_inputs.py --work $(CHECKS_DIR)/slvt/bad_inputs

# Scan shift
# The newest Verilog or DEF of the layout is judged. A DEF without a netlist
# beside it is written out as Verilog first.
SCAN_DIR := $(CHECKS_DIR)/scan_shift
SCAN_WORK ?= $(SCAN_DIR)
SCAN_SHIFT_FILES = $(CELL_MODELS) $(SRAM_MODELS) tb/scan_shift_tb.sv

scan-shift: $(CELL_MODELS)
	@source=$$(ls -t $(CHECKS_LAYOUT_DIR)/*.v $(CHECKS_LAYOUT_DIR)/*.def 2> /dev/null | head -n 1 || true); \
	test -n "$$source" || { echo "scan-shift: FAIL no Verilog or DEF in $(CHECKS_LAYOUT_DIR), run make place"; exit 1; }; \
	$(CHECKS_MAKE) scan-shift-netlist SCAN_SOURCE=$$source SCAN_WORK=$(SCAN_DIR)
	python3 tests/checks/scan_shift_bad_inputs.py --work $(SCAN_DIR)/bad_inputs \
	  --check "$(CHECKS_MAKE) scan-shift-netlist" $$(cat $(SCAN_DIR)/netlist.txt)

scan-shift-netlist: $(CELL_MODELS)
	@test -f "$(SCAN_SOURCE)" || { echo "scan-shift: FAIL no layout file SCAN_SOURCE=$(SCAN_SOURCE)"; exit 1; }
	@mkdir -p $(SCAN_WORK)
	@netlist=$(SCAN_SOURCE); \
	if [ "$${netlist%.def}" != "$$netlist" ]; then \
	  if [ -f "$${netlist%.def}.v" ] && ! [ "$${netlist%.def}.v" -ot "$$netlist" ]; then \
	    netlist=$${netlist%.def}.v; \
	  else \
	    netlist=$(SCAN_WORK)/$$(basename $${netlist%.def}).v; \
	    env NETLIST_DEF=$(SCAN_SOURCE) NETLIST_OUT=$$netlist $(ROUTER) scripts/write_netlist.tcl \
	      > $(SCAN_WORK)/write_netlist.log 2>&1 || { tail -n 5 $(SCAN_WORK)/write_netlist.log; exit 1; }; \
	  fi; \
	fi; \
	echo "scan-shift: $$netlist"; \
	echo $$netlist > $(SCAN_WORK)/netlist.txt; \
	python3 scripts/check_scan_chains.py $$netlist --lengths $(SCAN_WORK)/chains.hex > $(SCAN_WORK)/chains.log \
	  || { grep -v '^scan chains: chain ' $(SCAN_WORK)/chains.log || true; echo "scan-shift: FAILED, the chains do not trace"; exit 1; }; \
	grep -v '^scan chains: chain ' $(SCAN_WORK)/chains.log || true; \
	log=$(SCAN_WORK)/shift.log; \
	status=0; \
	$(call check_simulate,scan_shift_tb) $(CHECK_NETLIST_OPTIONS) $$netlist $(SCAN_SHIFT_FILES) \
	  +chains=$(SCAN_WORK)/chains.hex > $$log 2>&1 || status=$$?; \
	grep -v '^scan shift: chain ' $$log | tail -n 14 || true; \
	if $(bench_passed); then \
	  echo "scan-shift: passed"; \
	else \
	  echo "scan-shift: FAILED (exit $$status), see $$log"; exit 1; \
	fi

# Timing excerpt for the run record
# Reads the final database with the sign-off's parasitics of the same layout.
EXCERPT_DIR := $(BUILD)/excerpt

# Name each mode's constraints in the loop below
# The released grade keeps both modes in constraints/. Another grade has its
# own functional constraints and shares the shift ones.
ifeq ($(FUNC_SDC),constraints/func.sdc)
EXCERPT_MODE_SDC = constraints/$$mode.sdc
else
EXCERPT_MODE_SDC = $$([ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC))
endif

# An ECO's excerpt also gives the worst paths through the cells it added
ifneq ($(ECO),)
EXCERPT_ECO_ENV = EXCERPT_RELEASED_DEF=$(RELEASED_LAYOUT_DIR)/8_final.def
endif

# The clock-gated revision's excerpt also gives the paths into the gates'
# enables and the scan hops between gated and free flops
ifneq ($(LOW_POWER)$(COMPACT),)
EXCERPT_ECO_ENV = EXCERPT_GATES=1
endif

.PHONY: timing-excerpt

timing-excerpt: $(CHECKS_LAYOUT_DIR)/8_final.odb scripts/timing_excerpt.tcl
	@mkdir -p $(EXCERPT_DIR)
	@for mode in func shift; do \
	  echo "timing-excerpt: $$mode"; \
	  env LAYOUT_DIR=$(CHECKS_LAYOUT_DIR) LAYOUT_THREADS=4 EXCERPT_PARASITICS=$(SIGNOFF_OUT)/parasitics \
	    EXCERPT_SDC=$(EXCERPT_MODE_SDC) EXCERPT_MODE=$$mode $(EXCERPT_ECO_ENV) $(ROUTER) scripts/timing_excerpt.tcl \
	    > $(EXCERPT_DIR)/$$mode.log 2>&1 || { tail -5 $(EXCERPT_DIR)/$$mode.log; exit 1; }; \
	  grep -q '^excerpt: done' $(EXCERPT_DIR)/$$mode.log || { echo "timing-excerpt: $$mode did not finish"; exit 1; }; \
	  grep -A5 '^excerpt: ' $(EXCERPT_DIR)/$$mode.log | grep -v '^--' | grep -v 'excerpt: done' > $(EXCERPT_DIR)/$$mode.txt; \
	done
	@echo "timing-excerpt: written to $(EXCERPT_DIR)"

# Released layout at the 1.1875 GHz grade's clocks
# Times the released grade's final layout with the sign-off's parasitics of it
# and the grade's functional constraints, and sorts every endpoint below 50 ps
# of setup slack into classes by start and end register.
GRADE_PATHS_DIR := $(BUILD)/grade_paths
GRADE_PATHS_SDC := grade_1188/constraints/func.sdc

.PHONY: grade-paths

grade-paths: $(CHECKS_LAYOUT_DIR)/8_final.odb $(GRADE_PATHS_SDC) scripts/grade_paths.tcl
	@test -z "$(GRADE)" || { echo "grade-paths: times the released layout, so give it no GRADE"; exit 1; }
	@test -f $(SIGNOFF_OUT)/parasitics/SS.spef || { echo "grade-paths: no sign-off parasitics in $(SIGNOFF_OUT)"; exit 1; }
	@mkdir -p $(GRADE_PATHS_DIR)
	env LAYOUT_DIR=$(CHECKS_LAYOUT_DIR) LAYOUT_THREADS=4 PATHS_DB=$< PATHS_PARASITICS=$(SIGNOFF_OUT)/parasitics \
	  PATHS_SDC=$(GRADE_PATHS_SDC) PATHS_MARGIN=50 $(ROUTER) scripts/grade_paths.tcl > $(GRADE_PATHS_DIR)/paths.log 2>&1 \
	  || { tail -n 5 $(GRADE_PATHS_DIR)/paths.log; exit 1; }
	@grep -q '^paths: done' $(GRADE_PATHS_DIR)/paths.log || { echo "grade-paths: the timing run did not finish"; exit 1; }
	@grep '^paths:' $(GRADE_PATHS_DIR)/paths.log | grep -v '^paths: done' | tee $(GRADE_PATHS_DIR)/paths.txt
