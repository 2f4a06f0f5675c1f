# FRAME_DONE clear spacing assertion of the clock-gated revision

.PHONY: low-power-assertion-fails

LOW_POWER_ASSERTION_DIR := build/low_power/assertion_fails
LOW_POWER_ASSERTION_PATCH := tests/low_power/frame_done_clear_replay.patch
LOW_POWER_ASSERTION_RTL = $(shell python3 scripts/design_field.py --design $(LOW_POWER_DESIGN) files)
LOW_POWER_ASSERTION_PERIOD = $(shell python3 scripts/design_field.py --design $(LOW_POWER_DESIGN) period_ns)
LOW_POWER_ASSERTION_BENCH := $(wildcard tb/models/*.v) $(LOW_POWER_SRC)/tb/callanderine_ltm_tb.sv

# Run the revision's bench with the replay patch, and the same run without it
# The run without the patch must pass, and the patched run must fail with
# the message of its Expect line, so a run that fails on a pixel or a
# register read alone does not count.
low-power-assertion-fails: $(LOW_POWER_SRC)/patched
	@test -n "$(strip $(SIMULATE))" || { echo "low-power-assertion-fails: no simulator command, tools/tools.mk is not included"; exit 1; }
	@command -v $(firstword $(SIMULATE)) > /dev/null || { echo "low-power-assertion-fails: the simulator is not on PATH"; exit 1; }
	@head -n 1 $(LOW_POWER_ASSERTION_PATCH) | grep -qi 'deliberate test bug' || \
	  { echo "low-power-assertion-fails: the first line of $(LOW_POWER_ASSERTION_PATCH) does not call it a deliberate test bug"; exit 1; }
	@expect=$$(sed -n 's/^Expect: //p' $(LOW_POWER_ASSERTION_PATCH)); \
	plusargs=$$(sed -n 's/^Run: //p' $(LOW_POWER_ASSERTION_PATCH)); \
	if [ -z "$$expect" ] || [ -z "$$plusargs" ]; then \
	  echo "low-power-assertion-fails: no Expect or Run line in $(LOW_POWER_ASSERTION_PATCH)"; exit 1; \
	fi; \
	work=$(LOW_POWER_ASSERTION_DIR); rm -rf $$work && mkdir -p $$work && cp -r $(LOW_POWER_SRC)/tb $$work/; \
	echo "low-power-assertion-fails: $$plusargs without the patch"; \
	log=$$work/clean.log; status=0; \
	$(SIMULATE) $(LOW_POWER_ASSERTION_RTL) $(LOW_POWER_ASSERTION_BENCH) $$plusargs +period_ns=$(LOW_POWER_ASSERTION_PERIOD) \
	  > $$log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || grep -qF "$$expect" $$log || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	  tail -n 5 $$log; echo "low-power-assertion-fails: the run without the patch failed (exit $$status), see $$log"; exit 1; \
	fi; \
	echo "low-power-assertion-fails: $$(tail -n 2 $$log | head -n 1)"; \
	if ! patch -s -p1 --no-backup-if-mismatch -d $$work < $(LOW_POWER_ASSERTION_PATCH) || \
	   cmp -s $$work/tb/callanderine_ltm_tb.sv $(LOW_POWER_SRC)/tb/callanderine_ltm_tb.sv; then \
	  echo "low-power-assertion-fails: $(LOW_POWER_ASSERTION_PATCH) does not apply or changes nothing"; exit 1; \
	fi; \
	echo "low-power-assertion-fails: $$plusargs with $(LOW_POWER_ASSERTION_PATCH)"; \
	log=$$work/patched.log; status=0; \
	$(SIMULATE) $(LOW_POWER_ASSERTION_RTL) $(filter-out %.sv,$(LOW_POWER_ASSERTION_BENCH)) $$work/tb/callanderine_ltm_tb.sv \
	  $$plusargs +period_ns=$(LOW_POWER_ASSERTION_PERIOD) > $$log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -qF "$$expect" $$log; then \
	  echo "low-power-assertion-fails: failed as expected (exit $$status): $$(grep -m 1 -F "$$expect" $$log)"; \
	else \
	  tail -n 5 $$log; echo "low-power-assertion-fails: MISSED, the patched run did not fail with '$$expect' (exit $$status), see $$log"; exit 1; \
	fi
