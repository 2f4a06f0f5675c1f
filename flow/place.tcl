# Global placement, scan stitch and placed timing

source flow/platform.tcl
source flow/checks.tcl
read_db $layout_dir/4_slices.odb
read_constraints $::env(FUNC_SDC)
source $platform/setRC.tcl
source flow/macros.tcl
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R *_ASAP7_75t_SL}

# Place once without pins, then place the pins against the cells
set density 0.60
global_placement -skip_io -density $density
source flow/pin_regions.tcl
place_pins -hor_layers M4 -ver_layers M5

# Place for timing
global_placement -timing_driven -density $density

# Keep each lane's first stage on its lane
source flow/first_stage.tcl

# Stitch the scan chains by location
source flow/stitch_scan.tcl

# Put a buffer on every switching port and keep it through later repairs
# Sign-off wants a buffer between each port and the logic behind it.
set_opt_config -keep_port_buffers 1
buffer_ports

# Buffer scan_en by hand and give it a tree
# The port is held by case analysis in both modes, so buffer_ports and plain
# repair leave its 9,000 loads on the port net.
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_port -net_name scan_en_tree

# Repair slew and load, then legalize
set_routing_layers -signal M2-M7 -clock M2-M7
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose

# Connect the new buffers, then check supplies and constraints
global_connect
check_supplies $block
check_macros $block
check_constraints

# Write the placed design, the netlist without taps
write_db $layout_dir/5_place.odb
write_def $layout_dir/5_place.def
set taps {}
foreach master [$block getMasters] {
  if {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps [$master getName]
  }
}
write_verilog -remove_cells $taps $layout_dir/5_place.v

# Timing at the slow corner
estimate_parasitics -placement
set reports $layout_dir/reports
file mkdir $reports
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/place_worst_paths.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Window register nets
# Each window register must reach its lane's first stage within 25 um of routed
# wire, so the placed half-perimeter of its net is reported ahead of routing.
# The scan input that the net also feeds is left out.
set dbu [$block getDbUnitsPerMicron]
set window_report [open $reports/place_window_nets.rpt w]
set longest 0.0
set count 0
foreach inst [$block getInsts] {
  if {![regexp {lane\\?\[\d+\\?\]\.(?:[^.]+\.)*window_q} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  puts $window_report [format "%8.2f  %s" $length [$inst getName]]
  set longest [expr {max($longest, $length)}]
  incr count
}
close $window_report
puts [format "window registers: %d, longest placed net %.2f um" $count $longest]

# Global route for congestion
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
