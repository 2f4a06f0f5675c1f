# Clock-gated revision of the 1.0625 GHz grade: sources

.PHONY: low-power-sources

# Patched copies
# The revision's RTL is the released RTL with the ECO 1 patch and the
# revision's own patch on top. Its folder holds a copy of each unit that the
# revision's design file takes from it, and a copy of the whole bench folder;
# the ECO 1 patches and the STATUS read fix go on first, then the revision's.
# The compact derivative patches copies of its own in the same way.
LOW_POWER_VARIANT := $(if $(COMPACT),compact,low_power)
LOW_POWER_SRC := build/$(LOW_POWER_VARIANT)/src
LOW_POWER_DESIGN := $(LOW_POWER_VARIANT)/callanderine_ltm_$(LOW_POWER_VARIANT).json
LOW_POWER_UNITS := $(shell python3 scripts/design_field.py --design $(LOW_POWER_DESIGN) files | tr ' ' '\n' | \
  sed -n 's|^$(LOW_POWER_SRC)/rtl/||p')
LOW_POWER_ECO_PATCHES := eco/eco1_rtl.patch eco/eco1_bench.patch eco/eco1_tall_frames.patch $(STATUS_READ_PATCHES)
LOW_POWER_PATCHES := $(sort $(wildcard low_power/low_power_*.patch))

low-power-sources: $(LOW_POWER_SRC)/patched

$(LOW_POWER_SRC)/inputs.stamp: FORCE
	@scripts/stamp $@ rtl tb $(LOW_POWER_DESIGN) $(LOW_POWER_ECO_PATCHES) $(LOW_POWER_PATCHES) low_power/low_power.mk

$(LOW_POWER_SRC)/patched: $(LOW_POWER_SRC)/inputs.stamp
	@test -n "$(LOW_POWER_UNITS)" || { echo "low-power-sources: $(LOW_POWER_DESIGN) takes no unit from $(LOW_POWER_SRC)/rtl"; exit 1; }
	@rm -rf $(LOW_POWER_SRC)/rtl $(LOW_POWER_SRC)/tb && mkdir -p $(LOW_POWER_SRC)/rtl
	cp -r tb $(LOW_POWER_SRC)/
	cp $(addprefix rtl/,$(LOW_POWER_UNITS)) $(LOW_POWER_SRC)/rtl/
	@for patch in $(LOW_POWER_ECO_PATCHES) $(LOW_POWER_PATCHES); do \
	  echo "low-power-sources: $$patch"; \
	  patch -d $(LOW_POWER_SRC) -p1 -s --no-backup-if-mismatch --forward < $$patch || \
	    { echo "low-power-sources: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

$(sort $(filter $(LOW_POWER_SRC)/%,$(DESIGN_FILES) $(BENCH_SOURCES))): $(LOW_POWER_SRC)/patched ;

# Every stage that reads the patched units waits for them
ifneq ($(LOW_POWER)$(COMPACT),)
$(SYNTH_DIR)/inputs.stamp $(BENCH_DIR)/inputs.stamp $(TALL_DIR)/inputs.stamp $(EQUIV_DIR)/inputs.stamp: $(LOW_POWER_SRC)/patched
signoff-ci xcheck design-files: $(LOW_POWER_SRC)/patched
endif

# Tests of the revision
-include $(wildcard tests/low_power/*.mk)

# Equivalence of the final netlist
# The final netlist holds every flavor that repair chose, so the proof reads
# the slow libraries of all three.
.PHONY: low-power-equiv-final

LOW_POWER_FINAL_LIBERTY := $(patsubst $(LIB_DIR)/%.gz,build/lib/%, \
  $(foreach flavor,LVT RVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(flavor)_SS_nldm_2*.lib.gz))) \
  $(foreach flavor,LVT RVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(flavor)_SS_nldm_2*.lib)) \
  $(patsubst %,$(LIB_DIR)/%.lib,$(MACROS))

low-power-equiv-final: $(FINAL_NETLIST)
	@$(MAKE) --no-print-directory $(if $(COMPACT),COMPACT,LOW_POWER)=1 equiv EQUIV_DIR=$(BUILD)/equiv_final EQUIV_NETLIST=$(FINAL_NETLIST) \
	  EQUIV_LIBERTY="$(LOW_POWER_FINAL_LIBERTY)"

# Clock gates of the final layout
# Every gate's test enable must be on scan_en, every flop on a clock from a
# port or a gate, and every macro on a clock from a port through buffers alone. The sites report gives each gate's place against the box
# of its flops and the depth of its subtree.
.PHONY: low-power-gates

LOW_POWER_GATES_DIR := $(BUILD)/gates

low-power-gates: $(FINAL_NETLIST) $(FINAL_DEF) scripts/clock_gates.py scripts/gate_sites.tcl tests/low_power/gates_bad_inputs.py
	@mkdir -p $(LOW_POWER_GATES_DIR)
	python3 scripts/clock_gates.py $(FINAL_NETLIST) --require-scan-enable | tee $(LOW_POWER_GATES_DIR)/gates.rpt
	GATES_DEF=$(FINAL_DEF) GATES_REPORT=$(LOW_POWER_GATES_DIR)/gate_sites.rpt $(ROUTER) scripts/gate_sites.tcl \
	  > $(LOW_POWER_GATES_DIR)/gate_sites.log 2>&1 || { tail -n 5 $(LOW_POWER_GATES_DIR)/gate_sites.log; exit 1; }
	@grep -q '^gate sites: done' $(LOW_POWER_GATES_DIR)/gate_sites.log || { echo "low-power-gates: the sites report did not finish"; exit 1; }
	@grep '^gate sites:' $(LOW_POWER_GATES_DIR)/gate_sites.log | grep -v done
	python3 tests/low_power/gates_bad_inputs.py --netlist $(FINAL_NETLIST) --work $(LOW_POWER_GATES_DIR)/bad_inputs
