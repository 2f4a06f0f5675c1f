# ECO 1 sources

.PHONY: eco-sources

# Patched copies
# Both grades take the patched units from one folder, since the patch changes
# only units that neither grade copies. The folder holds only the units that a
# patch names, and a copy of the whole bench folder with its patches.
ECO1_SRC := build/eco1/src
# The STATUS read fix goes on after ECO 1's own patches: its RTL patch returns
# STATUS bits 0 to 5 with a clear in flight applied, and its bench patch adds
# the run that checks it.
STATUS_READ_PATCHES := eco/status_read_rtl.patch eco/status_read_bench.patch
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_bench.patch eco/eco1_tall_frames.patch $(STATUS_READ_PATCHES)

eco-sources: $(ECO1_SRC)/patched

$(ECO1_SRC)/inputs.stamp: FORCE
	@scripts/stamp $@ rtl tb $(ECO1_PATCHES) eco/eco.mk

$(ECO1_SRC)/patched: $(ECO1_SRC)/inputs.stamp
	@rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb && mkdir -p $(ECO1_SRC)/rtl
	cp -r tb $(ECO1_SRC)/
	cp $$(sed -n 's|^+++ b/\(rtl/[^ \t]*\).*|\1|p' $(ECO1_PATCHES) | sort -u) $(ECO1_SRC)/rtl/
	for patch in $(ECO1_PATCHES); do \
	  echo "eco-sources: $$patch"; patch -d $(ECO1_SRC) -p1 -s --no-backup-if-mismatch < $$patch; \
	done
	@touch $@

$(sort $(filter $(ECO1_SRC)/%,$(DESIGN_FILES) $(BENCH_SOURCES))): $(ECO1_SRC)/patched ;

# Every stage that reads the patched units waits for them
ifneq ($(ECO),)
$(SYNTH_DIR)/inputs.stamp $(BENCH_DIR)/inputs.stamp $(TALL_DIR)/inputs.stamp $(EQUIV_DIR)/inputs.stamp: $(ECO1_SRC)/patched
signoff-ci xcheck design-files: $(ECO1_SRC)/patched
endif

# Sign-off of the ECO after the released grade's
.PHONY: eco-signoff
eco-signoff:
	@$(MAKE) --no-print-directory ECO=1 signoff

# ECO stage
# The released final database of the grade is built first by a make call of
# its own. The cell list is derived from the reference netlist and the
# released final netlist, and the ECO script applies it to the released
# database.
ifneq ($(ECO),)
RELEASED_LAYOUT_DIR := $(RELEASED_BUILD)/layout
ECO_CELL_LIST := $(LAYOUT_DIR)/$(ECO_NAME)_cells.tcl
ECO_SCRIPT := eco/$(ECO_NAME).tcl

.PHONY: eco released-final
eco: $(LAYOUT_DIR)/8_final.odb

$(LAYOUT_DIR)/released.stamp: FORCE
	@$(MAKE) --no-print-directory ECO= final
	@scripts/stamp $@ $(RELEASED_LAYOUT_DIR)/8_final.odb $(RELEASED_LAYOUT_DIR)/8_final.v $(RELEASED_LAYOUT_DIR)/slice_sites.rpt

$(ECO_CELL_LIST): $(LAYOUT_DIR)/released.stamp $(SYNTH_NETLIST) eco/$(ECO_NAME)_cones.py
	@mkdir -p $(@D)
	python3 eco/$(ECO_NAME)_cones.py --reference $(SYNTH_NETLIST) --released $(RELEASED_LAYOUT_DIR)/8_final.v \
	  --lef $(PLATFORM_LEFS) --out $@ | tee $(LAYOUT_DIR)/$(ECO_NAME)_cones.log

$(LAYOUT_DIR)/8_final.odb: $(ECO_CELL_LIST) $(LAYOUT_DIR)/released.stamp $(ECO_SCRIPT) $(FUNC_SDC) $(LAYOUT_LATE)
	@echo "layout: $(ECO_NAME)"
	start=$$SECONDS; env $(LAYOUT_ENV) RELEASED_ODB=$(RELEASED_LAYOUT_DIR)/8_final.odb ECO_CELLS=$(ECO_CELL_LIST) \
	  $(ROUTER) $(ECO_SCRIPT) 2>&1 | tee $(LAYOUT_DIR)/$(ECO_NAME).log; \
	  echo "layout: $(ECO_NAME) done in $$((SECONDS - start)) s"

# Picture of the added cells and rerouted nets over the released layout
.PHONY: eco-picture
eco-picture: $(README_PICTURES)/eco_cells.png

$(README_PICTURES)/eco_cells.png: $(FINAL_DEF) $(RELEASED_LAYOUT_DIR)/8_final.def eco/eco_picture.py
	@mkdir -p $(@D)
	python3 eco/eco_picture.py --released $(RELEASED_LAYOUT_DIR)/8_final.def --def $(FINAL_DEF) \
	  --lef $(PLATFORM_LEFS) --out $@

# Slice sites on the ECO's layout
# Each lane register of the released report is looked up in the ECO's DEF.
$(RELEASED_LAYOUT_DIR)/slice_sites.rpt $(RELEASED_LAYOUT_DIR)/8_final.def: $(LAYOUT_DIR)/released.stamp ;

$(LAYOUT_DIR)/slice_sites.rpt: $(RELEASED_LAYOUT_DIR)/slice_sites.rpt $(FINAL_DEF) eco/slice_sites.py
	python3 eco/slice_sites.py --released $(RELEASED_LAYOUT_DIR)/slice_sites.rpt --def $(FINAL_DEF) --out $@
endif
