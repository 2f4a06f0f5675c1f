# Remap engine proof of the clock-gated revision

.PHONY: low-power-engine-proof

LOW_POWER_ENGINE_DIR := build/low_power/engine_proof
LOW_POWER_ENGINE_UNITS := remap_engine remap_lane blur_tree coef_unit curve_select
LOW_POWER_ENGINE_PATTERN := $(shell echo window_gen $(LOW_POWER_ENGINE_UNITS) | tr ' ' '|')
LOW_POWER_ENGINE_RELEASED := $(patsubst %,rtl/%.v,$(LOW_POWER_ENGINE_UNITS))
LOW_POWER_ENGINE_GATED := $(patsubst %,$(LOW_POWER_SRC)/rtl/%.v,window_gen $(LOW_POWER_ENGINE_UNITS))
LOW_POWER_ENGINE_TOP := $(LOW_POWER_SRC)/rtl/callanderine_ltm.v
LOW_POWER_ENGINE_FILES := $(addprefix tests/low_power/,engine_proof.sby engine_sources.f engine_miter.sv lane_miter.sv \
  window_stubs.v)
LOW_POWER_ENGINE_FAULTS := $(wildcard tests/low_power/engine_faults/*.patch)
LOW_POWER_ENGINE_TASKS := $(shell sed -n '/^\[tasks\]/,/^\[/s/^\([a-z][a-z0-9_]*\).*/\1/p' tests/low_power/engine_proof.sby)
LOW_POWER_ENGINE_JOBS := 4

# Read the broadcast split of the revision's top into the shell variable copies
define low_power_engine_copies
copies=$$(sed -n 's/^ *\.BROADCAST_COPIES *(\([0-9][0-9]*\)).*/\1/p' $(LOW_POWER_ENGINE_TOP)); \
test "$$(echo $$copies | wc -w)" = 1 || \
  { echo "low-power-engine-proof: no single BROADCAST_COPIES value in $(LOW_POWER_ENGINE_TOP): '$$copies'"; exit 1; }
endef

# Copy both engines and the proof into folder $(1), every module name prefixed
# The released units take released_ from rtl/, and the revision's window
# generator and engine units take gated_ from folder $(2).
define low_power_engine_copy
rm -rf $(1) && mkdir -p $(1) && \
for unit in $(LOW_POWER_ENGINE_UNITS); do \
  sed -E 's/\b($(LOW_POWER_ENGINE_PATTERN))\b/released_\1/g' rtl/$$unit.v > $(1)/released_$$unit.v; \
done && \
for unit in window_gen $(LOW_POWER_ENGINE_UNITS); do \
  sed -E 's/\b($(LOW_POWER_ENGINE_PATTERN))\b/gated_\1/g' $(2)/$$unit.v > $(1)/gated_$$unit.v; \
done && \
cp $(filter-out %.sby,$(LOW_POWER_ENGINE_FILES)) $(1)/ && \
sed "s/@BROADCAST_COPIES@/$$copies/" tests/low_power/engine_proof.sby > $(1)/engine_proof.sby
endef

# Run the tasks $(2) of the proof in folder $(1), or every task when $(2) is empty
# Each task's end is printed as it comes. The exit of the whole run goes to
# $(1)/exit and each task's verdict to its own status file.
define low_power_engine_run
( cd $(1) && { status=0; sby -f -j $(LOW_POWER_ENGINE_JOBS) engine_proof.sby $(2) 2>&1 || status=$$?; echo $$status > exit; } | \
  tee sby.log | sed -u -n 's/.*\[engine_proof_\([a-z0-9_]*\)\] DONE (\([A-Z]*\).*/low-power-engine-proof:   \1 \2/p' )
endef

low-power-engine-proof: $(LOW_POWER_ENGINE_DIR)/passed

$(LOW_POWER_ENGINE_DIR)/inputs.stamp: $(LOW_POWER_SRC)/patched FORCE
	@scripts/stamp $@ $(LOW_POWER_ENGINE_RELEASED) $(LOW_POWER_ENGINE_GATED) $(LOW_POWER_ENGINE_TOP) \
	  $(LOW_POWER_ENGINE_FILES) $(LOW_POWER_ENGINE_FAULTS) tests/low_power/engine.mk

# Prove the revision's engine equal to the released one, then see each fault fail
# The proof passes only when every task of engine_proof.sby ends in PASS. A
# fault counts as caught only when the task of its Expect line fails with a
# trace, so a run that stops on an error is a miss.
$(LOW_POWER_ENGINE_DIR)/passed: $(LOW_POWER_ENGINE_DIR)/inputs.stamp
	@for tool in sby yosys yosys-smtbmc yices-smt2; do \
	  command -v $$tool > /dev/null || { echo "low-power-engine-proof: $$tool is not on PATH"; exit 1; }; \
	done
	@test -n "$(LOW_POWER_ENGINE_TASKS)" || { echo "low-power-engine-proof: no tasks in tests/low_power/engine_proof.sby"; exit 1; }
	@test -n "$(LOW_POWER_ENGINE_FAULTS)" || { echo "low-power-engine-proof: no faults in tests/low_power/engine_faults"; exit 1; }
	@rm -f $@
	@$(low_power_engine_copies); \
	echo "low-power-engine-proof: $(words $(LOW_POWER_ENGINE_TASKS)) tasks at BROADCAST_COPIES $$copies, $(LOW_POWER_ENGINE_JOBS) at a time"; \
	start=$$SECONDS; work=$(LOW_POWER_ENGINE_DIR)/proof; \
	$(call low_power_engine_copy,$$work,$(LOW_POWER_SRC)/rtl); \
	$(call low_power_engine_run,$$work,); \
	failed=0; \
	for task in $(LOW_POWER_ENGINE_TASKS); do \
	  verdict=$$(cut -d' ' -f1 $$work/engine_proof_$$task/status 2>/dev/null || echo missing); \
	  [ "$$verdict" = PASS ] || { echo "low-power-engine-proof: $$task $$verdict"; failed=1; }; \
	done; \
	if [ "$$(cat $$work/exit)" != 0 ] || [ $$failed -ne 0 ]; then \
	  grep -h 'summary: *failed\|ERROR' $$work/sby.log | head -n 10 || true; \
	  echo "low-power-engine-proof: FAILED (sby exit $$(cat $$work/exit)) in $$((SECONDS - start)) s, see $$work/sby.log"; exit 1; \
	fi; \
	echo "low-power-engine-proof: proved in $$((SECONDS - start)) s"
	@$(low_power_engine_copies); \
	missed=0; \
	for fault in $(LOW_POWER_ENGINE_FAULTS); do \
	  name=$$(basename $$fault .patch); work=$(LOW_POWER_ENGINE_DIR)/fault_$$name; start=$$SECONDS; \
	  expect=$$(sed -n 's/^Expect: //p' $$fault); \
	  if ! head -n 1 $$fault | grep -qi 'deliberate test bug'; then \
	    echo "low-power-engine-proof: fault $$name MISSED, its first line does not call it a deliberate test bug"; \
	    missed=$$((missed + 1)); continue; \
	  fi; \
	  if ! echo " $(LOW_POWER_ENGINE_TASKS) " | grep -q " $$expect "; then \
	    echo "low-power-engine-proof: fault $$name MISSED, its Expect line names no task: '$$expect'"; \
	    missed=$$((missed + 1)); continue; \
	  fi; \
	  rm -rf $$work && mkdir -p $$work/source/rtl && cp $(LOW_POWER_ENGINE_GATED) $$work/source/rtl/ && \
	    cp -r $$work/source/rtl $$work/unpatched; \
	  if ! patch -s -p1 --no-backup-if-mismatch -d $$work/source < $$fault || \
	     diff -rq $$work/source/rtl $$work/unpatched > /dev/null; then \
	    echo "low-power-engine-proof: fault $$name MISSED, the patch does not apply or changes nothing"; \
	    missed=$$((missed + 1)); continue; \
	  fi; \
	  echo "low-power-engine-proof: fault $$name, $$(head -n 1 $$fault | sed 's/^[^:]*: *//')"; \
	  $(call low_power_engine_copy,$$work/proof,$$work/source/rtl); \
	  $(call low_power_engine_run,$$work/proof,$$expect); \
	  verdict=$$(cut -d' ' -f1 $$work/proof/engine_proof_$$expect/status 2>/dev/null || echo missing); \
	  if [ "$$verdict" = FAIL ] && [ -f $$work/proof/engine_proof_$$expect/engine_0/trace.vcd ]; then \
	    echo "low-power-engine-proof: fault $$name caught by $$expect in $$((SECONDS - start)) s"; \
	    sed -n -E -e 's/.*summary: *failed assertion .* at ([^ ]+) step ([0-9]+)$$/low-power-engine-proof:   counterexample at edge \2 against \1/p' \
	      -e 's/.*summary: *failed assertion .* at ([^ ]+)$$/low-power-engine-proof:   counterexample at the start state against \1/p' \
	      $$work/proof/sby.log | head -n 3; \
	  else \
	    echo "low-power-engine-proof: fault $$name MISSED ($$expect $$verdict, sby exit $$(cat $$work/proof/exit)), see $$work/proof/sby.log"; \
	    missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "low-power-engine-proof: $(words $(LOW_POWER_ENGINE_FAULTS)) faults, $$missed missed"; \
	test $$missed -eq 0
	@touch $@
