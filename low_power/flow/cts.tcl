# Clock tree with the SRAM clocks ungated

source flow/cts.tcl

# Move each SRAM clock buffer that hangs behind a clock gate to the gate's input
# The released stage hangs each macro on the parent net of its nearest leaf,
# which may now be a gated net. The macros must see every clock edge, so the
# buffer takes the gate's own clock net, one gate delay earlier.
proc gate_above {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match sram_clock_buffer_* [$inst getName]]} {
    continue
  }
  set input [$inst findITerm A]
  set gate [gate_above [$input getNet]]
  if {$gate eq ""} {
    continue
  }
  set parent [[$gate findITerm CLK] getNet]
  $input disconnect
  $input connect $parent
  puts [format "sram clock: %s moved from behind %s to %s" [$inst getName] [$gate getName] [$parent getName]]
  incr moved
}
puts "sram clock: $moved buffers moved in front of their clock gates"

# Repair again with the macros on their new nets
if {$moved > 0} {
  estimate_parasitics -placement
  report_corner_slack "after moving the SRAM clocks"
  repair_timing -setup
  repair_timing -hold -hold_margin 5
  source flow/first_stage.tcl
  detailed_placement
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
  report_corner_slack "after repair" $reports/cts_worst_paths.rpt
  report_clock_arrivals $reports/cts_clock_tree.rpt
  check_supplies $block
  check_constraints
  write_db $layout_dir/6_cts.odb
  write_def $layout_dir/6_cts.def
}
