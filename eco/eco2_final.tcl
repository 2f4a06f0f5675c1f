# ECO 2 final database

source flow/corners.tcl
source flow/checks.tcl
source flow/reports.tcl
source eco/layout_procs.tcl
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

# Write the final database and the netlist, and time them
write_db $layout_dir/8_final.odb
write_final_netlist $block $layout_dir/8_final.v
report_final_timing eco2 $reports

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
