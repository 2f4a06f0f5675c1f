# Placement picture by unit

.PHONY: unit-picture

PICTURE_DIR := $(BUILD)/picture
PICTURE_CELLS := $(PICTURE_DIR)/cells.txt

unit-picture: $(README_PICTURES)/placement.png

# List the placed cells and pins with the LEFs that the flow reads
$(PICTURE_CELLS): $(FINAL_DEF) flow/picture_cells.tcl flow/layout_views.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_CELLS=$@ $(ROUTER) flow/picture_cells.tcl 2>&1 | tee $(PICTURE_DIR)/cells.log

# Colour the cells by unit from the final netlist
$(README_PICTURES)/placement.png: $(PICTURE_CELLS) $(FINAL_NETLIST) scripts/unit_picture.py
	python3 scripts/unit_picture.py --cells $(PICTURE_CELLS) --netlist $(FINAL_NETLIST) --output $@ \
	  2>&1 | tee $(PICTURE_DIR)/unit_picture.log
