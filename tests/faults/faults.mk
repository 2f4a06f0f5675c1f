# Seeded assertion faults

.PHONY: assertion-faults

FAULT_DIR := $(BUILD)/assertion_faults
FAULT_PATCHES := $(wildcard tests/faults/*.patch)

# Run every fault on its own patched copy of the RTL
# A fault counts as caught only when its run fails and prints the message
# that the patch expects, so a run that stops on a pixel mismatch alone is
# a miss.
assertion-faults: patch-rtl
	@test -n "$(FAULT_PATCHES)" || { echo "assertion-faults: no patches in tests/faults"; exit 1; }
	@caught=0; missed=0; \
	for patch in $(FAULT_PATCHES); do \
	  name=$$(basename $$patch .patch); \
	  work=$(FAULT_DIR)/$$name; \
	  expect=$$(sed -n 's/^Expect: //p' $$patch); \
	  plusargs=$$(sed -n 's/^Run: //p' $$patch); \
	  rm -rf $$work; mkdir -p $$work; cp -r $(PATCH_RTL) $$work/; \
	  if [ -z "$$expect" ] || [ -z "$$plusargs" ]; then \
	    echo "assertion-faults: $$name MISSED, no Expect or Run line"; missed=$$((missed + 1)); continue; \
	  fi; \
	  if ! patch -s -p1 -d $$work < $$patch; then \
	    echo "assertion-faults: $$name MISSED, the patch does not apply"; missed=$$((missed + 1)); continue; \
	  fi; \
	  echo "assertion-faults: $$name, $$plusargs"; \
	  log=$$work/run.log; status=0; \
	  $(SIMULATE) $(addprefix $$work/,$(PATCH_FILES)) $(filter-out $(DESIGN_FILES),$(BENCH_SOURCES)) \
	    $$plusargs +period_ns=$(PERIOD_NS) > $$log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -qF "$$expect" $$log; then \
	    echo "assertion-faults: $$name caught: $$(grep -m 1 -F "$$expect" $$log)"; caught=$$((caught + 1)); \
	  else \
	    echo "assertion-faults: $$name MISSED (exit $$status), see $$log"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "assertion-faults: $$caught caught, $$missed missed"; \
	test $$missed -eq 0
