# Final database

source flow/corners.tcl
source flow/checks.tcl
source flow/reports.tcl
read_db $layout_dir/7_route.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $layout_dir/reports

# Check the database once more
global_connect
check_supplies $block
check_macros $block
check_placement -verbose
check_constraints
puts "final: [check_wiring] wiring faults, [check_antennas] antenna violations"

# Write the final layout and the netlist without physical-only cells
write_db $layout_dir/8_final.odb
write_def $layout_dir/8_final.def
set physical {}
foreach master [$block getMasters] {
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $layout_dir/8_final.v

# Count cells, area and flavors
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[$master getName] in $physical} {
    dict incr counts physical
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  }
}
set logic [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts [format "final: %d cells (LVT %d, RVT %d, SLVT %d = %.1f%%), %d macros, %d taps and fillers" \
  $logic [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
  [expr {100.0 * [dict get $counts SL] / $logic}] [dict get $counts macros] [dict get $counts physical]]
report_design_area

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_slack "final" $reports/final_worst_paths.rpt
report_clock_arrivals $reports/final_clock_tree.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
