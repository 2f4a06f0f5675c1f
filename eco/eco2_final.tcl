# ECO 2 final database

source flow/corners.tcl
source flow/checks.tcl
source flow/reports.tcl
source eco/port_reference.tcl
read_def $::env(ECO2_DEF)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]
set reports $layout_dir/reports
file mkdir $reports

# Check the database
global_connect
check_supplies $block
check_placement -verbose
check_constraints
puts "eco2 final: [check_wiring] wiring faults"

# Write the final database and the netlist without physical-only cells
write_db $layout_dir/8_final.odb
set physical {}
foreach master [$block getMasters] {
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $layout_dir/8_final.v

# Time the extracted layout at both corners
# The thinnest hold is given with the flow's port reference and then with
# the sign-off's, which refers the scan port budget to the register nearest
# the mean arrival at FF alone.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_slack "eco2" $reports/eco2_worst_paths.rpt
report_clock_arrivals $reports/eco2_clock_tree.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
set flow_hold [worst_slack -min -scene ff]
set reference [sign_off_port_reference clk ff]
set_input_delay 0 -min -clock clk -reference_pin $reference [get_ports scan_in*]
puts [format "eco2 final: thinnest hold at FF %.1f ps with the flow's port reference, %.1f ps with the sign-off's" \
  $flow_hold [worst_slack -min -scene ff]]

# Time every path through the ECO's cells
set eco_pins [get_pins -of_objects [get_cells spare_*] -filter "direction == input"]
report_checks -through $eco_pins -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/eco2_paths.rpt
report_checks -through $eco_pins -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $reports/eco2_paths.rpt

# List the ECO's flops short of the hold margin at FF
# Each entry gives the spare buffers that the next round puts in front of
# the D pin, at about 8 ps each.
set margin $::env(ECO2_HOLD_MARGIN_PS)
set short [open $::env(ECO2_SHORT) w]
foreach cell [get_cells -filter "ref_name =~ SDFH*" spare_*_flop_*] {
  set data [get_pins [get_full_name $cell]/D]
  set net [get_nets -of_objects $data]
  if {![string match eco2_* [get_full_name $net]]} {
    continue
  }
  set path [find_timing_paths -to $data -path_delay min -scenes ff]
  set slack [get_property $path slack]
  puts [format "eco2 final: %s D hold %.1f ps at FF" [get_full_name $cell] $slack]
  if {$slack < $margin} {
    puts $short "[get_full_name $cell] [expr {int(ceil(($margin - $slack) / 8.0))}]"
  }
}
close $short
