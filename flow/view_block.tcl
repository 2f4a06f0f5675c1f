# Block views

source flow/corners.tcl
source flow/checks.tcl
read_db $layout_dir/8_final.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set top [$block getName]
set views $::env(VIEWS_DIR)

# Write the abstract, the netlist and the constraints
write_abstract_lef $views/$top.lef
set physical {}
foreach master [$block getMasters] {
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $views/$top.v
write_sdc -map_hpins $views/$top.sdc

# Extract with the platform's rules and write the parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$top.spef
