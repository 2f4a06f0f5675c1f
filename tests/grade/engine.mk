# Remap engine of the 1.1875 GHz grade

.PHONY: engine-proof engine-compare engine-equiv

ENGINE_DIR := build/grade_1188/engine_proof
ENGINE_UNITS := remap_engine remap_lane blur_tree coef_unit curve_select
ENGINE_PATTERN := $(shell echo $(ENGINE_UNITS) | tr ' ' '|')
ENGINE_DEPTH := 7

# Take each unit's file from the design file of its grade
# A unit that a design file does not list reads as missing/UNIT.v, which the
# stamp then refuses.
engine_unit_files = $(shell python3 -c 'import json, os, sys; files = json.load(open(sys.argv[1]))["files"]; \
  print(" ".join(next((f for f in files if os.path.basename(f) == unit + ".v"), "missing/" + unit + ".v") for unit in sys.argv[2:]))' \
  $(1) $(2))

ENGINE_RELEASED_FILES := $(call engine_unit_files,design.json,$(ENGINE_UNITS))
ENGINE_GRADE_FILES := $(call engine_unit_files,grade_1188/design.json,$(ENGINE_UNITS))
ENGINE_TOP_FILE := $(call engine_unit_files,grade_1188/design.json,callanderine_ltm)
ENGINE_COPIES := $(shell sed -n 's/^ *\.BROADCAST_COPIES *(\([0-9][0-9]*\)).*/\1/p' $(ENGINE_TOP_FILE))
ENGINE_PROOF_FILES := $(addprefix tests/grade/,engine_proof.sby engine_miter.sv engine_pair.svh lane_miter.sv blur_miter.sv engine_abstract.v)
ENGINE_FAULTS := $(wildcard tests/grade/engine_faults/*.sed)
ENGINE_PROOF_JOBS := 4

# Copy both engines into folder $(1), every module name prefixed
# The released units take released_ and the grade's take grade_, so that
# both engines fit in one proof or simulation.
define engine_copy
rm -rf $(1) && mkdir -p $(1) && \
for source in $(ENGINE_RELEASED_FILES); do \
  sed -E 's/\b($(ENGINE_PATTERN))\b/released_\1/g' $$source > $(1)/released_$$(basename $$source); \
done && \
for source in $(ENGINE_GRADE_FILES); do \
  sed -E 's/\b($(ENGINE_PATTERN))\b/grade_\1/g' $$source > $(1)/grade_$$(basename $$source); \
done
endef

# Run every task of the proof in folder $(1)
# Each task's end is printed as it comes. The exit of the whole run goes to
# $(1)/exit and each task's verdict to its own status file.
define engine_prove
cp $(filter-out %.sby,$(ENGINE_PROOF_FILES)) $(1)/ && \
sed 's/@BROADCAST_COPIES@/$(ENGINE_COPIES)/' tests/grade/engine_proof.sby > $(1)/engine_proof.sby && \
( cd $(1) && { status=0; sby -f -j $(ENGINE_PROOF_JOBS) engine_proof.sby 2>&1 || status=$$?; echo $$status > exit; } | \
  tee sby.log | sed -u -n 's/.*\[engine_proof_\([a-z0-9_]*\)\] DONE (\([A-Z]*\).*/engine-proof:   \1 \2/p' )
endef

ENGINE_TASKS := $(shell sed -n '/^\[tasks\]/,/^\[/s/^\([a-z][a-z0-9_]*\).*/\1/p' tests/grade/engine_proof.sby)

# Check the tools and the block's broadcast split
define engine_preflight
@for tool in sby yosys yosys-smtbmc yices-smt2 yosys-abc; do \
  command -v $$tool > /dev/null || { echo "engine-proof: $$tool is not on PATH"; exit 1; }; \
done
@test "$(words $(ENGINE_COPIES))" = 1 || \
  { echo "engine-proof: no single BROADCAST_COPIES value in $(ENGINE_TOP_FILE): '$(ENGINE_COPIES)'"; exit 1; }
endef

engine-proof: $(ENGINE_DIR)/passed

$(ENGINE_DIR)/inputs.stamp: FORCE
	@scripts/stamp $@ $(ENGINE_RELEASED_FILES) $(ENGINE_GRADE_FILES) $(ENGINE_TOP_FILE) $(ENGINE_PROOF_FILES) \
	  $(ENGINE_FAULTS) tests/grade/engine.mk

# Prove the grade's engine equal to the released one, then see each fault fail
# A task passes only on PASS in its own status file, and the proof only when
# every task of engine_proof.sby passes. A fault counts as caught only when a
# task fails with a trace, so a run that stops on an error is a miss.
$(ENGINE_DIR)/passed: $(ENGINE_DIR)/inputs.stamp
	$(engine_preflight)
	@test -n "$(ENGINE_TASKS)" || { echo "engine-proof: no tasks in tests/grade/engine_proof.sby"; exit 1; }
	@test -n "$(ENGINE_FAULTS)" || { echo "engine-proof: no faults in tests/grade/engine_faults"; exit 1; }
	@rm -f $@
	@echo "engine-proof: $(words $(ENGINE_TASKS)) tasks at BROADCAST_COPIES $(ENGINE_COPIES), $(ENGINE_PROOF_JOBS) at a time"
	@start=$$SECONDS; work=$(ENGINE_DIR)/proof; \
	$(call engine_copy,$$work); \
	$(call engine_prove,$$work); \
	failed=0; \
	for task in $(ENGINE_TASKS); do \
	  verdict=$$(cut -d' ' -f1 $$work/engine_proof_$$task/status 2>/dev/null || echo missing); \
	  [ "$$verdict" = PASS ] || { echo "engine-proof: $$task $$verdict"; failed=1; }; \
	done; \
	if [ "$$(cat $$work/exit)" != 0 ] || [ $$failed -ne 0 ]; then \
	  grep -h 'summary: *failed\|ERROR' $$work/sby.log | head -n 10 || true; \
	  echo "engine-proof: FAILED (sby exit $$(cat $$work/exit)) in $$((SECONDS - start)) s, see $$work/sby.log"; exit 1; \
	fi; \
	echo "engine-proof: proved in $$((SECONDS - start)) s"
	@missed=0; \
	for fault in $(ENGINE_FAULTS); do \
	  name=$$(basename $$fault .sed); work=$(ENGINE_DIR)/fault_$$name; start=$$SECONDS; \
	  file=$$(sed -n 's/^# File: //p' $$fault); \
	  $(call engine_copy,$$work); \
	  if [ -z "$$file" ] || [ ! -f $$work/$$file ]; then \
	    echo "engine-proof: fault $$name MISSED, no File line or no $$file"; missed=$$((missed + 1)); continue; \
	  fi; \
	  cp $$work/$$file $$work/$$file.orig; sed -i -f $$fault $$work/$$file; \
	  if cmp -s $$work/$$file $$work/$$file.orig; then \
	    echo "engine-proof: fault $$name MISSED, it no longer changes $$file"; missed=$$((missed + 1)); continue; \
	  fi; \
	  rm $$work/$$file.orig; \
	  echo "engine-proof: fault $$name, $$(sed -n '1s/^# //p' $$fault)"; \
	  $(call engine_prove,$$work); \
	  caught=""; \
	  for task in $(ENGINE_TASKS); do \
	    verdict=$$(cut -d' ' -f1 $$work/engine_proof_$$task/status 2>/dev/null || echo missing); \
	    if [ "$$verdict" = FAIL ] && [ -f $$work/engine_proof_$$task/engine_0/trace.vcd ]; then caught="$$caught $$task"; fi; \
	  done; \
	  if [ -n "$$caught" ]; then \
	    echo "engine-proof: fault $$name caught in $$((SECONDS - start)) s by$$caught"; \
	    sed -n 's/.*summary: *failed assertion .* at \([^ ]*\) step \([0-9]*\).*/engine-proof:   counterexample at edge \2 against \1/p' $$work/sby.log | head -n 3; \
	  else \
	    echo "engine-proof: fault $$name MISSED (sby exit $$(cat $$work/exit)), see $$work/sby.log"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	test $$missed -eq 0
	@touch $@

# Simulator run of both engines side by side
# Directed jobs come first: one for each lane but the center, in which the
# lane's product rounding carry changes the blur. Random jobs reach such a
# case about once in a million.
ENGINE_COMPARE_DIR := $(ENGINE_DIR)/compare
ENGINE_COMPARE_JOBS := 100000
ENGINE_COMPARE_TOP := engine_compare_tb
ENGINE_ROUNDING_JOBS := $(ENGINE_COMPARE_DIR)/rounding_jobs.txt
ENGINE_MUTANTS := $(wildcard tests/grade/mutants/*.patch)
ENGINE_MUTANT_JOBS := 1000

engine-compare: $(ENGINE_COMPARE_DIR)/passed

$(ENGINE_COMPARE_DIR)/inputs.stamp: FORCE
	@scripts/stamp $@ $(ENGINE_RELEASED_FILES) $(ENGINE_GRADE_FILES) $(ENGINE_TOP_FILE) \
	  tests/grade/engine_compare_tb.sv tests/grade/engine_pair.svh tests/grade/engine.mk tests/grade/rounding_jobs.py $(ENGINE_MUTANTS) tools/tools.mk

$(ENGINE_ROUNDING_JOBS): $(ENGINE_COMPARE_DIR)/inputs.stamp
	@mkdir -p $(@D)
	python3 tests/grade/rounding_jobs.py --output $@

# Pass only on exit 0 with BENCH PASS as the last line, then see each mutant
# of tests/grade/mutants fail the directed jobs
$(ENGINE_COMPARE_DIR)/passed: $(ENGINE_COMPARE_DIR)/inputs.stamp $(ENGINE_ROUNDING_JOBS)
	@test -n "$(strip $(call long_simulate,$(ENGINE_COMPARE_TOP)))" || \
	  { echo "engine-compare: no simulator command, tools/tools.mk is not included"; exit 1; }
	@command -v $(firstword $(call long_simulate,$(ENGINE_COMPARE_TOP))) > /dev/null || \
	  { echo "engine-compare: the simulator is not on PATH"; exit 1; }
	@test "$(words $(ENGINE_COPIES))" = 1 || \
	  { echo "engine-compare: no single BROADCAST_COPIES value in $(ENGINE_TOP_FILE): '$(ENGINE_COPIES)'"; exit 1; }
	@rm -f $@
	@work=$(ENGINE_DIR)/compare_sources; log=$(ENGINE_COMPARE_DIR)/run.log; start=$$SECONDS; \
	$(call engine_copy,$$work); \
	{ status=0; $(call long_simulate,$(ENGINE_COMPARE_TOP)) -G BROADCAST_COPIES=$(ENGINE_COPIES) \
	    $$work/released_*.v $$work/grade_*.v tests/grade/engine_compare_tb.sv +jobs=$(ENGINE_COMPARE_JOBS) \
	    +directed=$(ENGINE_ROUNDING_JOBS) 2>&1 || status=$$?; \
	  echo $$status > $(ENGINE_COMPARE_DIR)/exit; } | tee $$log | grep --line-buffered '^engine-compare\|^  ' || true; \
	status=$$(cat $(ENGINE_COMPARE_DIR)/exit 2>/dev/null || echo missing); \
	if [ "$$status" != 0 ] || grep -q 'BENCH FAIL' $$log || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	  tail -n 5 $$log; echo "engine-compare: FAILED (exit $$status) in $$((SECONDS - start)) s, see $$log"; exit 1; \
	fi; \
	echo "engine-compare: passed in $$((SECONDS - start)) s"
	@test -n "$(ENGINE_MUTANTS)" || { echo "engine-compare: no mutants in tests/grade/mutants"; exit 1; }
	@missed=0; \
	for mutant in $(ENGINE_MUTANTS); do \
	  name=$$(basename $$mutant .patch); work=$(ENGINE_DIR)/mutant_$$name; log=$$work/run.log; \
	  rm -rf $$work && mkdir -p $$work/source && cp --parents $(sort $(ENGINE_RELEASED_FILES) $(ENGINE_GRADE_FILES)) $$work/source/; \
	  if ! patch -s -p1 -d $$work/source < $$mutant; then \
	    echo "engine-compare: mutant $$name MISSED, the patch does not apply"; missed=$$((missed + 1)); continue; \
	  fi; \
	  for source in $(ENGINE_RELEASED_FILES); do \
	    sed -E 's/\b($(ENGINE_PATTERN))\b/released_\1/g' $$work/source/$$source > $$work/released_$$(basename $$source); \
	  done; \
	  for source in $(ENGINE_GRADE_FILES); do \
	    sed -E 's/\b($(ENGINE_PATTERN))\b/grade_\1/g' $$work/source/$$source > $$work/grade_$$(basename $$source); \
	  done; \
	  status=0; $(call long_simulate,$(ENGINE_COMPARE_TOP)) -G BROADCAST_COPIES=$(ENGINE_COPIES) \
	    $$work/released_*.v $$work/grade_*.v tests/grade/engine_compare_tb.sv +jobs=$(ENGINE_MUTANT_JOBS) \
	    +directed=$(ENGINE_ROUNDING_JOBS) > $$log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^engine-compare: MISMATCH' $$log; then \
	    echo "engine-compare: mutant $$name caught: $$(grep -m 1 '^engine-compare: MISMATCH' $$log | sed 's/^engine-compare: //')"; \
	  else \
	    echo "engine-compare: mutant $$name MISSED (exit $$status), see $$log"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	test $$missed -eq 0
	@touch $@

# Equivalence checker attempt
# The checker pairs registers, and the grade moves logic across them, so the
# run ends without an answer. The target stays to repeat the attempt with a
# newer checker.
ENGINE_EQUIV_WORK := $(ENGINE_DIR)/equiv

engine-equiv:
	$(if $(value engine_equivalence),,@echo "engine-equiv: no checker command, tools/grade_engine.mk is not included"; exit 1)
	@test "$(words $(ENGINE_COPIES))" = 1 || \
	  { echo "engine-equiv: no single BROADCAST_COPIES value in $(ENGINE_TOP_FILE): '$(ENGINE_COPIES)'"; exit 1; }
	@rm -rf $(ENGINE_EQUIV_WORK) && mkdir -p $(ENGINE_EQUIV_WORK)/in
	sed -E 's/(BROADCAST_COPIES += )[0-9]+/\1$(ENGINE_COPIES)/' tests/grade/engine_top.v > $(ENGINE_EQUIV_WORK)/engine_top.v
	yosys -q -l $(ENGINE_EQUIV_WORK)/grade_gates.log -p "read_verilog $(ENGINE_EQUIV_WORK)/engine_top.v $(ENGINE_GRADE_FILES); \
	  synth -flatten -top engine_top -noabc; splitnets; opt_clean -purge; write_verilog -noattr -noexpr $(ENGINE_EQUIV_WORK)/in/grade.v"
	$(engine_equivalence)
