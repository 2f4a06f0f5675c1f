# Mutant comparison

.PHONY: mutant-compare

COMPARE_DIR := $(BUILD)/mutant_compare
COMPARE_PATCHES := $(wildcard tests/mutants/*.patch)
COMPARE_TOP := mutant_compare_tb
COMPARE_SEEDS := 24
COMPARE_FRAMES := 8
COMPARE_MODULES = $(shell sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(DESIGN_FILES) | paste -sd'|')

# Run every mutant beside the unchanged RTL on the same random stimulus
# Every module of the mutant's copy takes the prefix mutant_, so both
# designs fit in one simulation. A patch passes only when its run ends as
# its Expect line says and its Watch signal differed at some edge.
mutant-compare: patch-rtl
	@test -n "$(COMPARE_PATCHES)" || { echo "mutant-compare: no patches in tests/mutants"; exit 1; }
	@test -n "$(COMPARE_MODULES)" || { echo "mutant-compare: no modules found in the RTL"; exit 1; }
	@passed=0; failed=0; \
	for patch in $(COMPARE_PATCHES); do \
	  name=$$(basename $$patch .patch); \
	  work=$(COMPARE_DIR)/$$name; \
	  expect=$$(sed -n 's/^Expect: //p' $$patch); \
	  watch=$$(sed -n 's/^Watch: //p' $$patch); \
	  rm -rf $$work; mkdir -p $$work; cp -r $(PATCH_RTL) $$work/; \
	  if [ "$$expect" != agree ] && [ "$$expect" != differ ] || [ -z "$$watch" ]; then \
	    echo "mutant-compare: $$name FAILED, no Watch line or no Expect line of agree or differ"; failed=$$((failed + 1)); continue; \
	  fi; \
	  if ! patch -s -p1 -d $$work < $$patch; then \
	    echo "mutant-compare: $$name FAILED, the patch does not apply"; failed=$$((failed + 1)); continue; \
	  fi; \
	  sed -i -E 's/\b($(COMPARE_MODULES))\b/mutant_\1/g' $(addprefix $$work/,$(PATCH_FILES)); \
	  sed "s/WATCHED/$$watch/g" tb/mutant_watch.sv > $$work/watch.sv; \
	  echo "mutant-compare: $$name, $(COMPARE_SEEDS) seeds of $(COMPARE_FRAMES) frames, expected to $$expect"; \
	  log=$$work/run.log; start=$$SECONDS; \
	  { status=0; $(call long_simulate,$(COMPARE_TOP)) $(DESIGN_FILES) $(wildcard tb/models/*.v) $(addprefix $$work/,$(PATCH_FILES)) \
	      $$work/watch.sv tb/mutant_compare_tb.sv +seeds=$(COMPARE_SEEDS) +frames=$(COMPARE_FRAMES) +period_ns=$(PERIOD_NS) 2>&1 || status=$$?; \
	    echo $$status > $$work/exit; } | tee $$log | grep --line-buffered -E '^\[[0-9]+\] seed|^DIFFERENCE|^  |^compared|^watched' || true; \
	  status=$$(cat $$work/exit 2>/dev/null || echo missing); \
	  verdict=$$(tail -n 1 $$log); \
	  reached=$$(sed -n 's/^watched .*: differs at \([0-9]*\) edges, and holds X against a value at \([0-9]*\) more$$/\1 + \2/p' $$log); \
	  if [ "$$status" != 0 ] || { [ "$$verdict" != "COMPARE AGREE" ] && [ "$$verdict" != "COMPARE DIFFER" ]; }; then \
	    tail -n 12 $$log; echo "mutant-compare: $$name FAILED, the run ended with exit $$status, see $$log"; failed=$$((failed + 1)); \
	  elif [ -z "$$reached" ] || [ $$(($$reached)) -eq 0 ]; then \
	    echo "mutant-compare: $$name FAILED, the stimulus never changed $$watch"; failed=$$((failed + 1)); \
	  elif [ "$$verdict" != "COMPARE $${expect^^}" ]; then \
	    echo "mutant-compare: $$name FAILED in $$((SECONDS - start)) s: $$verdict, expected to $$expect"; failed=$$((failed + 1)); \
	  else \
	    echo "mutant-compare: $$name passed in $$((SECONDS - start)) s: $$verdict, as expected"; passed=$$((passed + 1)); \
	  fi; \
	done; \
	echo "mutant-compare: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
