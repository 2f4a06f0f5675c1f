# Placement with the released pins and the clock gates in their banks' columns

source grade_1188/flow/released_pins.tcl
source flow/place.tcl

# Move each clock gate to the middle of the flops it drives
# The placer pulls a gate toward its enable as much as toward its flops, and
# the engine's banks stand in one-column stacks, so a gate can land a column
# away. Legalization then puts it on the nearest free site.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    continue
  }
  set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
  set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
  $inst setLocation $x $y
  incr moved
}
puts "clock gates: $moved moved to the middle of their flops"
detailed_placement
check_placement -verbose
global_connect

write_db $layout_dir/5_place.odb
write_def $layout_dir/5_place.def
write_verilog -remove_cells $taps $layout_dir/5_place.v
estimate_parasitics -placement
report_worst_slack -max -digits 1
