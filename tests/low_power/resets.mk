# Reset-value runs of the clock-gated revision

.PHONY: low-power-reset-values low-power-reset-rtl low-power-reset-netlist low-power-reset-faults low-power-reset-netlist-faults

RESET_RUNS := reset_core_values reset_axil_values
RESET_DIR := $(BUILD)/reset_values
RESET_BENCH := $(LOW_POWER_SRC)/tb/callanderine_ltm_tb.sv
RESET_NETLIST ?= $(BUILD)/layout/8_final.v
RESET_NETLIST_DIR ?= $(RESET_DIR)/netlist
RESET_FAULT_DIR ?= $(RESET_DIR)/faults
RESET_FAULTS := $(wildcard tests/low_power/faults/*.patch)
RESET_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(if $(COMPACT),COMPACT,LOW_POWER)=1

# Give the time since $$start in tenths of a second
define reset_elapsed
tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); elapsed="$$((tenths / 10)).$$((tenths % 10)) s"
endef

# Both views
# The sign-off's bench holds at most 12 runs, all taken by the locked bench,
# so these two runs stand beside it, as the tall frames do.
low-power-reset-values:
	@$(RESET_MAKE) low-power-reset-rtl
	@$(RESET_MAKE) low-power-reset-netlist

# Runs on the revision's RTL
low-power-reset-rtl: $(LOW_POWER_SRC)/patched
	@test -n "$(LOW_POWER)" || { echo "low-power-reset-rtl: runs on the clock-gated revision, give LOW_POWER=1"; exit 1; }
	@mkdir -p $(RESET_DIR)/rtl
	@failed=0; \
	for run in $(RESET_RUNS); do \
	  log=$(RESET_DIR)/rtl/$$run.log; \
	  echo "low-power-reset-rtl: $$run"; \
	  start=$$(date +%s%N); status=0; \
	  $(SIMULATE) $(BENCH_SOURCES) +test=$$run +period_ns=$(PERIOD_NS) > $$log 2>&1 || status=$$?; \
	  $(reset_elapsed); \
	  if $(bench_passed); then \
	    echo "low-power-reset-rtl: $$run passed in $$elapsed: $$(tail -n 2 $$log | head -n 1)"; \
	  else \
	    grep -m 5 'ERROR' $$log || tail -n 5 $$log; \
	    echo "low-power-reset-rtl: $$run FAILED (exit $$status) in $$elapsed, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# Runs on a netlist
# The netlist runs from X with the kit's cell models and the SRAM models, as
# the project's other netlist checks do. Both the synthesized and the
# stitched netlist keep the scan ports, which the bench holds at 0.
low-power-reset-netlist: $(LOW_POWER_SRC)/patched $(CELL_MODELS)
	@test -n "$(LOW_POWER)$(COMPACT)" || { echo "low-power-reset-netlist: runs on the clock-gated revision or its derivative, give LOW_POWER=1 or COMPACT=1"; exit 1; }
	@test -f "$(RESET_NETLIST)" || { echo "low-power-reset-netlist: FAIL no netlist at $(RESET_NETLIST)"; exit 1; }
	@test -f "$(RESET_BENCH)" || { echo "low-power-reset-netlist: FAIL no bench at $(RESET_BENCH)"; exit 1; }
	@mkdir -p $(RESET_NETLIST_DIR)
	@echo "low-power-reset-netlist: $(RESET_NETLIST)"
	@failed=0; \
	for run in $(RESET_RUNS); do \
	  log=$(RESET_NETLIST_DIR)/$$run.log; \
	  echo "low-power-reset-netlist: $$run"; \
	  start=$$(date +%s%N); status=0; \
	  $(call long_simulate,$(BENCH_TOP)) $(CHECK_NETLIST_OPTIONS) $(RESET_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) \
	    $(RESET_BENCH) +test=$$run +period_ns=$(PERIOD_NS) > $$log 2>&1 || status=$$?; \
	  $(reset_elapsed); \
	  if $(bench_passed); then \
	    echo "low-power-reset-netlist: $$run passed in $$elapsed: $$(tail -n 2 $$log | head -n 1)"; \
	  else \
	    grep -m 5 'ERROR' $$log || tail -n 5 $$log; \
	    echo "low-power-reset-netlist: $$run FAILED (exit $$status) in $$elapsed, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# Seeded faults
# Each patch in tests/low_power/faults drops one reset from a copy of the
# revision's RTL and names the run that must catch it (Run) and a message
# that the run must print (Expect). A fault is caught only when the run was
# built and started, then failed on BENCH FAIL or an RTL assertion and
# printed its message. A patch that does not apply or changes nothing, a run
# that does not build and a crash are misses.
define reset_fault_copy
name=$$(basename $$patch .patch); work=$(RESET_FAULT_DIR)/$$name; \
expect=$$(sed -n 's/^Expect: //p' $$patch); plusargs=$$(sed -n 's/^Run: //p' $$patch); \
rm -rf $$work && mkdir -p $$work && cp -r $(LOW_POWER_SRC)/rtl $$work/ && cp -r $$work/rtl $$work/unpatched; \
if ! head -n 1 $$patch | grep -qi 'deliberate test bug'; then \
  echo "$@: $$name MISSED, its first line does not call it a deliberate test bug"; missed=$$((missed + 1)); continue; \
fi; \
if [ -z "$$expect" ] || [ -z "$$plusargs" ]; then \
  echo "$@: $$name MISSED, no Expect or Run line"; missed=$$((missed + 1)); continue; \
fi; \
if ! patch -s -p1 --no-backup-if-mismatch -d $$work < $$patch || diff -rq $$work/rtl $$work/unpatched > /dev/null; then \
  echo "$@: $$name MISSED, the patch does not apply or changes nothing"; missed=$$((missed + 1)); continue; \
fi; \
files="$(patsubst $(LOW_POWER_SRC)/%,$$work/%,$(DESIGN_FILES))"
endef

# Judge the log of a run that must fail
define reset_fault_verdict
if [ $$status -ne 0 ] && grep -q '^callanderine_ltm_tb: run ' $$log && grep -qE '^BENCH FAIL|^ERROR: ' $$log && \
   grep -qF "$$expect" $$log; then \
  echo "$@: $$name caught in $$elapsed: $$(grep -m 1 -F "$$expect" $$log)"; caught=$$((caught + 1)); \
else \
  tail -n 5 $$log; echo "$@: $$name MISSED (exit $$status) in $$elapsed, see $$log"; missed=$$((missed + 1)); \
fi
endef

low-power-reset-faults: $(LOW_POWER_SRC)/patched
	@test -n "$(LOW_POWER)" || { echo "low-power-reset-faults: runs on the clock-gated revision, give LOW_POWER=1"; exit 1; }
	@test -n "$(RESET_FAULTS)" || { echo "low-power-reset-faults: no patches in tests/low_power/faults"; exit 1; }
	@caught=0; missed=0; \
	for patch in $(RESET_FAULTS); do \
	  $(reset_fault_copy); \
	  echo "low-power-reset-faults: $$name, $$plusargs"; \
	  log=$$work/run.log; start=$$(date +%s%N); status=0; \
	  $(SIMULATE) $$files $(filter-out $(DESIGN_FILES),$(BENCH_SOURCES)) $$plusargs +period_ns=$(PERIOD_NS) \
	    > $$log 2>&1 || status=$$?; \
	  $(reset_elapsed); \
	  $(reset_fault_verdict); \
	done; \
	echo "low-power-reset-faults: $$caught caught, $$missed missed"; \
	test $$missed -eq 0 && test $$caught -gt 0

# The same faults on netlists
# Each patched copy is synthesized with the revision's settings, and the
# netlist runs must fail on it in the same way.
low-power-reset-netlist-faults: $(LOW_POWER_SRC)/patched
	@test -n "$(LOW_POWER)" || { echo "low-power-reset-netlist-faults: runs on the clock-gated revision, give LOW_POWER=1"; exit 1; }
	@test -n "$(RESET_FAULTS)" || { echo "low-power-reset-netlist-faults: no patches in tests/low_power/faults"; exit 1; }
	@caught=0; missed=0; \
	for patch in $(RESET_FAULTS); do \
	  $(reset_fault_copy); \
	  echo "low-power-reset-netlist-faults: $$name, synthesis"; \
	  start=$$(date +%s%N); \
	  if ! $(RESET_MAKE) SYNTH_DIR=$$work/synth DESIGN_FILES="$$files" $$work/synth/$(TOP).v > $$work/synth.out 2>&1; then \
	    tail -n 5 $$work/synth.out; echo "$@: $$name MISSED, synthesis failed, see $$work/synth.out"; \
	    missed=$$((missed + 1)); continue; \
	  fi; \
	  $(reset_elapsed); \
	  echo "low-power-reset-netlist-faults: $$name synthesized in $$elapsed, $$plusargs on the netlist"; \
	  log=$$work/netlist/$${plusargs#+test=}.log; start=$$(date +%s%N); status=0; \
	  $(RESET_MAKE) low-power-reset-netlist RESET_NETLIST=$$work/synth/$(TOP).v RESET_NETLIST_DIR=$$work/netlist \
	    RESET_RUNS=$${plusargs#+test=} > $$work/netlist.out 2>&1 || status=$$?; \
	  $(reset_elapsed); \
	  $(reset_fault_verdict); \
	done; \
	echo "low-power-reset-netlist-faults: $$caught caught, $$missed missed"; \
	test $$missed -eq 0 && test $$caught -gt 0
