# Tall-frame runs

.PHONY: tall-frames

TALL_DIR := $(BUILD)/tall
TALL_DATA := $(TALL_DIR)/data
TALL_RUNS := max_height back_to_back
TALL_TOP := tall_frames_tb
TALL_BENCH := $(if $(ECO),$(ECO_SRC)/tb,$(if $(LOW_POWER)$(COMPACT),build/$(VARIANT)/src/tb,tb))/tall_frames_tb.sv
TALL_SOURCES := $(DESIGN_FILES) $(wildcard tb/models/*.v) $(TALL_BENCH)

tall-frames: $(TALL_DIR)/passed

# Frames and expected output from the model
$(TALL_DATA)/inputs.stamp: FORCE
	@scripts/stamp $@ model/ltm_model.py model/make_cases.py model/make_tall_frames.py tests/tall_frames.mk

$(TALL_DATA)/done: $(TALL_DATA)/inputs.stamp
	python3 model/make_tall_frames.py --out $(TALL_DATA) $(addprefix --run ,$(TALL_RUNS))
	touch $@

$(TALL_DIR)/inputs.stamp: FORCE
	@scripts/stamp $@ $(TALL_SOURCES) $(wildcard tb/*.svh) tools/tools.mk tests/tall_frames.mk

# Run each in turn, and pass only on exit 0 with BENCH PASS as the last line
$(TALL_DIR)/passed: $(TALL_DIR)/inputs.stamp $(TALL_DATA)/done
	@rm -f $@
	@failed=0; \
	for name in $(TALL_RUNS); do \
	  log=$(TALL_DIR)/$$name.log; \
	  echo "tall-frames: $$name"; \
	  start=$$(date +%s%N); status=0; \
	  plusargs=$$(cat $(TALL_DATA)/$$name/plusargs) || status=1; \
	  if [ $$status -eq 0 ]; then \
	    $(call long_simulate,$(TALL_TOP)) $(TALL_SOURCES) +run=$$name $$plusargs +period_ns=$(PERIOD_NS) > $$log 2>&1 || status=$$?; \
	  fi; \
	  wall=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  grep '^FRAME' $$log || true; \
	  cycles=$$(grep -o '[0-9]* edges simulated' $$log | cut -d' ' -f1 || true); \
	  echo "tall-frames: $$name simulated $${cycles:-no} cycles in $$((wall / 10)).$$((wall % 10)) s wall"; \
	  if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $$log || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	    tail -n 12 $$log; echo "tall-frames: $$name FAILED (exit $$status), see $$log"; failed=$$((failed + 1)); \
	  else \
	    echo "tall-frames: $$name passed"; \
	  fi; \
	done; \
	test $$failed -eq 0
	@touch $@
