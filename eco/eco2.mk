# Spare cells and ECO 2 of the compact derivative

.PHONY: eco2-sources

# Patched copies
# ECO 2 patches a copy of the derivative's own patched folder, RTL and bench
# alike, so the ECO's RTL is the revision's with the ECO 2 patch on top.
ECO2_SRC := build/compact_eco2/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2_*.patch))

eco2-sources: $(ECO2_SRC)/patched

ifneq ($(COMPACT),)
$(ECO2_SRC)/inputs.stamp: $(LOW_POWER_SRC)/patched FORCE
	@scripts/stamp $@ $(LOW_POWER_SRC)/rtl $(LOW_POWER_SRC)/tb $(ECO2_PATCHES) eco/eco2.mk

$(ECO2_SRC)/patched: $(ECO2_SRC)/inputs.stamp
	@rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb && mkdir -p $(ECO2_SRC)
	cp -r $(LOW_POWER_SRC)/rtl $(LOW_POWER_SRC)/tb $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  echo "eco2-sources: $$patch"; \
	  patch -d $(ECO2_SRC) -p1 -s --no-backup-if-mismatch --forward < $$patch || \
	    { echo "eco2-sources: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
endif

ifeq ($(COMPACT_STAGE),eco2)
$(sort $(filter $(ECO2_SRC)/%,$(DESIGN_FILES) $(BENCH_SOURCES))): $(ECO2_SRC)/patched ;
$(SYNTH_DIR)/inputs.stamp $(BENCH_DIR)/inputs.stamp $(TALL_DIR)/inputs.stamp $(EQUIV_DIR)/inputs.stamp: $(ECO2_SRC)/patched
signoff-ci xcheck design-files: $(ECO2_SRC)/patched
endif

# Base with spare cells
# The derivative's final database is built first by a make call of its own.
# The site list is derived from its final DEF, and the stage script places
# the modules, wires them and routes them on that database.
ifeq ($(COMPACT_STAGE),spares)
SPARES_RELEASED := build/compact/layout
SPARE_LIST := $(LAYOUT_DIR)/spare_list.tcl
SPARE_CONTROL_Y := 166.6

.PHONY: spare-sites
spare-sites: $(SPARE_LIST)

$(LAYOUT_DIR)/released.stamp: FORCE
	@$(MAKE) --no-print-directory SPARES= final
	@scripts/stamp $@ $(SPARES_RELEASED)/8_final.odb $(SPARES_RELEASED)/8_final.def $(SPARES_RELEASED)/8_final.v

$(SPARE_LIST): $(LAYOUT_DIR)/released.stamp eco/spare_sites.py
	@mkdir -p $(@D)
	python3 eco/spare_sites.py --def $(SPARES_RELEASED)/8_final.def --lef $(filter-out %tech_1x_201209.lef,$(PLATFORM_LEFS)) \
	  --control-y $(SPARE_CONTROL_Y) --tcl $@ --report $(LAYOUT_DIR)/spare_sites.rpt

$(LAYOUT_DIR)/8_final.odb: $(SPARE_LIST) $(LAYOUT_DIR)/released.stamp eco/spares.tcl eco/layout_procs.tcl $(FUNC_SDC) $(LAYOUT_LATE)
	@echo "layout: spares"
	start=$$SECONDS; env $(LAYOUT_ENV) RELEASED_ODB=$(SPARES_RELEASED)/8_final.odb SPARE_LIST=$(SPARE_LIST) \
	  $(ROUTER) eco/spares.tcl 2>&1 | tee $(LAYOUT_DIR)/spares.log; \
	  echo "layout: spares done in $$((SECONDS - start)) s"
endif

# Slice sites of a layout made from another's database
# Each lane register of the derivative's report is looked up in the final DEF.
ifneq ($(COMPACT_STAGE),)
COMPACT_STAGE_START := $(if $(filter spares,$(COMPACT_STAGE)),build/compact/layout,build/compact_spares/layout)

$(LAYOUT_DIR)/slice_sites.rpt: $(FINAL_DEF) build/compact/layout/slice_sites.rpt eco/slice_sites.py
	python3 eco/slice_sites.py --released build/compact/layout/slice_sites.rpt --def $(FINAL_DEF) --out $@

build/compact/layout/slice_sites.rpt: $(LAYOUT_DIR)/released.stamp ;

# Abstract against the derivative's
# The base and the ECO must keep the derivative's abstract in size and in
# every pin, and a copy with one pin moved by 0.1 um must fail.
COMPACT_SWAP_CHECK := python3 scripts/lef_swap_check.py --released compact/views/$(TOP).lef

.PHONY: compact-swap-check
handoff-check: compact-swap-check

compact-swap-check: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LEF_BAD)/made compact/views/$(TOP).lef scripts/lef_swap_check.py
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@echo "compact swap check: a pin moved by 0.1 um"
	@status=0; $(COMPACT_SWAP_CHECK) --grade $(HANDOFF_LEF_BAD)/rect_tenth.lef > $(HANDOFF_CHECK_DIR)/swap_moved.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then cat $(HANDOFF_CHECK_DIR)/swap_moved.log; echo "compact swap check: FAIL the moved pin ended with $$status, not 1"; exit 1; fi
	@grep -F 'FAIL pin m_axis_tdata[5] shapes' $(HANDOFF_CHECK_DIR)/swap_moved.log
	@echo "compact swap check: the layout's abstract"
	set -o pipefail; $(COMPACT_SWAP_CHECK) --grade $< 2>&1 | tee $(HANDOFF_CHECK_DIR)/swap.log
endif

# Sign-off steps of the base
ifeq ($(COMPACT_STAGE),spares)
SIGNOFF_STEPS := checks floorplan-check-final window-wires handoff-check timing-excerpt low-power-gates \
  low-power-equiv-final low-power-reset-netlist
endif

# ECO 2 stage
# The base's final database is built first by a make call of its own. The
# ECO's logic is taken from the reference netlist, mapped onto the spare
# types and assigned to spares, and the stage edits the base, routes the
# changed nets with every other net held and times the result. A round
# that leaves routing violations avoids the spares next to them in the
# next, and one that leaves D pins short of the hold margin puts spare buffers
# in front of them in the next.
ifeq ($(COMPACT_STAGE),eco2)
ECO2_BASE := build/compact_spares/layout
ECO2_WORK := $(LAYOUT_DIR)/eco2
SPARE_TYPES := INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
  AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
ECO2_HOLD_MARGIN_PS := 10
ECO2_SCRIPTS := eco/eco2.tcl eco/eco2_final.tcl eco/held_route.py eco/held_route.tcl eco/layout_procs.tcl

.PHONY: eco2-logic
eco2-logic: $(ECO2_WORK)/edits.tcl

$(LAYOUT_DIR)/released.stamp: FORCE
	@$(MAKE) --no-print-directory ECO= SPARES=1 final
	@scripts/stamp $@ $(ECO2_BASE)/8_final.odb $(ECO2_BASE)/8_final.def $(ECO2_BASE)/8_final.v $(ECO2_BASE)/spare_cells.rpt

$(ECO2_WORK)/logic.v: $(LAYOUT_DIR)/released.stamp $(SYNTH_NETLIST) eco/eco2_cones.py eco/eco1_cones.py $(CELL_LIBERTY)
	@mkdir -p $(@D)
	python3 eco/eco2_cones.py --reference $(SYNTH_NETLIST) --base $(ECO2_BASE)/8_final.v \
	  --synthesized build/compact/synth/$(TOP).v --def $(ECO2_BASE)/8_final.def \
	  --lef $(filter-out %tech_1x_201209.lef,$(PLATFORM_LEFS)) --liberty $(CELL_LIBERTY) \
	  --verilog $@ --map $(ECO2_WORK)/logic.json | tee $(ECO2_WORK)/cones.log

$(ECO2_WORK)/mapped.v: $(ECO2_WORK)/logic.v
	$(call map_spares,eco2_logic,$<,$@,$(SPARE_TYPES))

$(ECO2_WORK)/edits.tcl: $(ECO2_WORK)/mapped.v eco/eco2_assign.py
	python3 eco/eco2_assign.py --mapped $< --map $(ECO2_WORK)/logic.json --spares $(ECO2_BASE)/spare_cells.rpt \
	  --def $(ECO2_BASE)/8_final.def --tcl $@ --report $(ECO2_WORK)/assign.rpt

# One round: edit, hold and route, splice, check the held layers, time
.PHONY: eco2-round
eco2-round:
	env $(LAYOUT_ENV) BASE_ODB=$(ECO2_BASE)/8_final.odb ECO2_DIR=$(ECO2_WORK) ECO2_EDITS=$(ECO2_EDITS) \
	  $(ROUTER) eco/eco2.tcl > $(ECO2_WORK)/edit.log 2>&1 || { tail -n 5 $(ECO2_WORK)/edit.log; exit 1; }
	@grep '^eco2:' $(ECO2_WORK)/edit.log | grep -v 'drives nothing'
	python3 eco/held_route.py scratch --def $(ECO2_WORK)/patched.def --nets $(ECO2_WORK)/changed_nets.txt \
	  --out $(ECO2_WORK)/scratch.def
	env HELD_DEF=$(ECO2_WORK)/scratch.def HELD_NETS=$(ECO2_WORK)/changed_nets.txt HELD_OUT=$(ECO2_WORK)/routed.def \
	  LAYOUT_THREADS=$(LAYOUT_THREADS) $(ROUTER) eco/held_route.tcl > $(ECO2_WORK)/route.log 2>&1 || \
	  { tail -n 5 $(ECO2_WORK)/route.log; exit 1; }
	@grep '^held_route:' $(ECO2_WORK)/route.log
	python3 eco/held_route.py splice --patched $(ECO2_WORK)/patched.def --routed $(ECO2_WORK)/routed.def \
	  --nets $(ECO2_WORK)/changed_nets.txt --out $(FINAL_DEF)
	python3 eco/held_route.py check --ref $(ECO2_BASE)/8_final.def --final $(FINAL_DEF) \
	  --nets $(ECO2_WORK)/changed_nets.txt --unloaded $(ECO2_WORK)/unloaded_nets.txt > $(ECO2_WORK)/check.log || \
	  { tail -n 20 $(ECO2_WORK)/check.log; exit 1; }
	@grep -v 'nets with other wiring\|have the same wiring' $(ECO2_WORK)/check.log
	env $(LAYOUT_ENV) ECO2_DEF=$(FINAL_DEF) ECO2_HOLD_MARGIN_PS=$(ECO2_HOLD_MARGIN_PS) ECO2_SHORT=$(ECO2_WORK)/hold_short.txt \
	  $(ROUTER) eco/eco2_final.tcl > $(ECO2_WORK)/final.log 2>&1 || { tail -n 5 $(ECO2_WORK)/final.log; exit 1; }
	@grep '^eco2' $(ECO2_WORK)/final.log

$(LAYOUT_DIR)/8_final.odb: $(ECO2_WORK)/edits.tcl $(LAYOUT_DIR)/released.stamp $(ECO2_SCRIPTS) eco/eco2_avoid.py \
  $(FUNC_SDC) $(LAYOUT_LATE)
	@rm -f $(ECO2_WORK)/edits_*.tcl $(ECO2_WORK)/avoid.txt $(ECO2_WORK)/hold.txt
	@touch $(ECO2_WORK)/avoid.txt $(ECO2_WORK)/hold.txt
	@cp $< $(ECO2_WORK)/edits_1.tcl
	@for round in 1 2 3 4; do \
	  edits=$(ECO2_WORK)/edits_$$round.tcl; \
	  echo "layout: eco2, round $$round"; \
	  if ! $(MAKE) --no-print-directory eco2-round ECO2_EDITS=$$edits; then \
	    grep -q '^held_route: .* [1-9][0-9]* violations' $(ECO2_WORK)/route.log || exit 1; \
	    python3 eco/eco2_avoid.py --report $(ECO2_WORK)/routed.drc.rpt --edits $$edits \
	      --spares $(ECO2_BASE)/spare_cells.rpt --avoid $(ECO2_WORK)/avoid.txt || exit 1; \
	  elif [ -s $(ECO2_WORK)/hold_short.txt ]; then \
	    echo "layout: eco2, spare buffers in front of $$(wc -l < $(ECO2_WORK)/hold_short.txt) more D pins"; \
	    cat $(ECO2_WORK)/hold_short.txt >> $(ECO2_WORK)/hold.txt; \
	  else \
	    cp $$edits $(ECO2_WORK)/edits_final.tcl; echo "layout: eco2 done in round $$round"; exit 0; \
	  fi; \
	  python3 eco/eco2_assign.py --mapped $(ECO2_WORK)/mapped.v --map $(ECO2_WORK)/logic.json \
	    --spares $(ECO2_BASE)/spare_cells.rpt --def $(ECO2_BASE)/8_final.def --hold $(ECO2_WORK)/hold.txt \
	    --avoid $(ECO2_WORK)/avoid.txt --tcl $(ECO2_WORK)/edits_$$((round + 1)).tcl \
	    --report $(ECO2_WORK)/assign_$$((round + 1)).rpt || exit 1; \
	done; \
	echo "layout: eco2 still short after four rounds"; exit 1
endif

# Held layers of the ECO
# Only the changed nets may differ from the base, none of them may reach M6,
# and no shape on M6 or above may move. Spoiled copies of the final DEF must
# each fail.
ifeq ($(COMPACT_STAGE),eco2)
.PHONY: eco2-held-check spares-signoff
eco2-held-check: $(FINAL_DEF) eco/held_route.py tests/checks/held_route_bad_inputs.py
	python3 eco/held_route.py check --ref $(ECO2_BASE)/8_final.def --final $(FINAL_DEF) \
	  --nets $(ECO2_WORK)/changed_nets.txt --unloaded $(ECO2_WORK)/unloaded_nets.txt | \
	  grep -v 'nets with other wiring\|have the same wiring'
	python3 tests/checks/held_route_bad_inputs.py --ref $(ECO2_BASE)/8_final.def --final $(FINAL_DEF) \
	  --nets $(ECO2_WORK)/changed_nets.txt --unloaded $(ECO2_WORK)/unloaded_nets.txt --work $(ECO2_WORK)/bad_inputs

# The base's own sign-off
spares-signoff:
	@$(MAKE) --no-print-directory ECO= SPARES=1 signoff

SIGNOFF_STEPS := checks floorplan-check-final window-wires tall-frames handoff-check timing-excerpt low-power-gates \
  low-power-equiv-final low-power-reset-netlist eco2-held-check spares-signoff

# The reset-value runs on the final netlist take the ECO's bench, and its
# frame_error run as well
RESET_BENCH := $(ECO2_SRC)/tb/callanderine_ltm_tb.sv
RESET_RUNS += frame_error
endif

# Pictures over the layout each one starts from
# The base's shows its spare modules over the derivative, and the ECO's the
# spares it uses and the nets it routes over the base.
ifneq ($(COMPACT_STAGE),)
.PHONY: eco-picture
eco-picture: $(README_PICTURES)/eco_cells.png

$(README_PICTURES)/eco_cells.png: $(FINAL_DEF) eco/eco_picture.py
	@mkdir -p $(@D)
	$(if $(filter eco2,$(COMPACT_STAGE)),sed -n 's/^eco2_\(gate\|flop\) \([^ ]*\) .*/\2/p' $(ECO2_WORK)/edits_final.tcl | sort -u > $(ECO2_WORK)/used.txt)
	python3 eco/eco_picture.py --released $(COMPACT_STAGE_START)/8_final.def --def $(FINAL_DEF) \
	  --lef $(filter-out %tech_1x_201209.lef,$(PLATFORM_LEFS)) $(if $(filter eco2,$(COMPACT_STAGE)),--used $(ECO2_WORK)/used.txt) --out $@
endif
