# FRAME_COUNT proof of ECO 1

.PHONY: counter-proof

COUNTER_DIR := build/eco1/counter_proof
COUNTER_UNITS := rtl/frame_ctrl.v rtl/ctrl_regs.v
COUNTER_PROOF_FILES := tests/eco/counter_proof.sby tests/eco/counter_wrapper.sv
COUNTER_MUTANTS := $(wildcard tests/eco/counter_mutants/*.patch)
COUNTER_TASKS := $(shell sed -n '/^\[tasks\]/,/^\[/s/^\([a-z][a-z0-9_]*\).*/\1/p' tests/eco/counter_proof.sby)
COUNTER_MUTANT_TASKS := prove pdr

# Copy the patched units and the proof into folder $(1)
define counter_copy
rm -rf $(1) && mkdir -p $(1)/rtl && \
cp $(addprefix $(ECO1_SRC)/,$(COUNTER_UNITS)) $(1)/rtl/ && \
cp $(COUNTER_PROOF_FILES) $(1)/
endef

# Run task $(2) of the proof in folder $(1)
# The verdict is the first word of the task's status file, or missing when
# the run left none.
define counter_run
( cd $(1) && sby -f counter_proof.sby $(2) > $(2).log 2>&1 || true ) && \
verdict=$$(cut -d' ' -f1 $(1)/counter_proof_$(2)/status 2>/dev/null || echo missing)
endef

# Prove the counter and its read on the patched units, then see each mutant fail
# A task passes only on PASS. A mutant counts as caught only when each
# engine fails it with a trace from a start state that breaks the assertion
# of its Expect line, so a mutant that stops on an error or leaves induction
# undecided is a miss.
counter-proof: $(ECO1_SRC)/patched
	@for tool in sby yosys yosys-smtbmc yices-smt2 yosys-abc; do \
	  command -v $$tool > /dev/null || { echo "counter-proof: $$tool is not on PATH"; exit 1; }; \
	done
	@test -n "$(COUNTER_TASKS)" || { echo "counter-proof: no tasks in tests/eco/counter_proof.sby"; exit 1; }
	@test -n "$(COUNTER_MUTANTS)" || { echo "counter-proof: no mutants in tests/eco/counter_mutants"; exit 1; }
	@failed=0; work=$(COUNTER_DIR)/proof; \
	$(call counter_copy,$$work); \
	for task in $(COUNTER_TASKS); do \
	  start=$$(date +%s%N); \
	  $(call counter_run,$$work,$$task); \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  echo "counter-proof: $$task $$verdict in $$((tenths / 10)).$$((tenths % 10)) s"; \
	  if [ "$$verdict" != PASS ]; then \
	    grep -h 'summary: \(counterexample\|  failed\)\|ERROR' $$work/$$task.log | head -n 10 || true; \
	    echo "counter-proof: $$task FAILED, see $$work/$$task.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0
	@missed=0; \
	for mutant in $(COUNTER_MUTANTS); do \
	  name=$$(basename $$mutant .patch); work=$(COUNTER_DIR)/$$name; \
	  expect=$$(sed -n 's/^Expect: //p' $$mutant); \
	  $(call counter_copy,$$work); \
	  if ! head -n 1 $$mutant | grep -qi 'deliberate test bug'; then \
	    echo "counter-proof: mutant $$name MISSED, its first line does not call it a deliberate test bug"; missed=$$((missed + 1)); continue; \
	  fi; \
	  if [ -z "$$expect" ]; then \
	    echo "counter-proof: mutant $$name MISSED, no Expect line"; missed=$$((missed + 1)); continue; \
	  fi; \
	  cp -r $$work/rtl $$work/unpatched; \
	  if ! patch -s -p1 --no-backup-if-mismatch -d $$work < $$mutant || diff -rq $$work/rtl $$work/unpatched > /dev/null; then \
	    echo "counter-proof: mutant $$name MISSED, the patch does not apply or changes nothing"; missed=$$((missed + 1)); continue; \
	  fi; \
	  echo "counter-proof: mutant $$name, $$(head -n 1 $$mutant | sed 's/^[^:]*: *//')"; \
	  caught=1; \
	  for task in $(COUNTER_MUTANT_TASKS); do \
	    start=$$(date +%s%N); \
	    $(call counter_run,$$work,$$task); \
	    tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	    log=$$work/$$task.log; \
	    step=$$(awk -v label="counter_wrapper.$$expect" '/counterexample trace/ { base = !/\[induction\]/ } \
	      base && index($$0, "failed assertion " label " at ") { print ($$NF ~ /^[0-9]+$$/ ? $$NF : 0); exit }' $$log); \
	    if [ "$$verdict" = FAIL ] && [ -f $$work/counter_proof_$$task/engine_0/trace.vcd ] && [ -n "$$step" ]; then \
	      echo "counter-proof: mutant $$name $$task FAIL as expected in $$((tenths / 10)).$$((tenths % 10)) s, $$expect fails at step $$step"; \
	    else \
	      grep -h 'summary: \(counterexample\|  failed\)\|ERROR' $$log | head -n 10 || true; \
	      echo "counter-proof: mutant $$name $$task MISSED ($$verdict, expected $$expect to fail) in $$((tenths / 10)).$$((tenths % 10)) s, see $$log"; \
	      caught=0; \
	    fi; \
	  done; \
	  [ $$caught -eq 1 ] || missed=$$((missed + 1)); \
	done; \
	echo "counter-proof: $(words $(COUNTER_MUTANTS)) mutants, $$missed missed"; \
	test $$missed -eq 0
