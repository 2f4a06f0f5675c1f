# Clock tree and timing repair

source flow/corners.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/clock_match.tcl
read_db $layout_dir/5_place.odb
read_constraints $::env(FUNC_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set reports $layout_dir/reports
file mkdir $reports

# Time clock wires as M5, where the tree is routed
# The platform's clock estimate is 51 ohm/um against 19 on M5, which makes the
# tree deeper than it needs to be.
set_wire_rc -clock -layer M5

# Allow every flavor for repair, and keep the tiny cells and scan flops out
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Take the SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked about
# 150 ps before the registers around them. They are hung on the register tree
# once it stands.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# Build both trees
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Trace a clock net up through buffers and gates to its port
proc clock_port_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Hang each SRAM beside the nearest leaf of the register tree
# Each macro clock pin loads 25 fF, as much as a whole leaf of registers, so
# every macro gets a clock buffer of its own on the parent net of its nearest
# leaf. Its pin then switches with the registers of that leaf.
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_buffer} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
      lassign [[$inst findITerm Y] getAvgXY] - x y
      lappend leaves [list $x $y $inst [clock_port_of $net]]
      break
    }
  }
}
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set index 0
foreach entry $sram_pins {
  lassign $entry pin clock_net
  set port [clock_port_of $clock_net]
  lassign [$pin getAvgXY] - pin_x pin_y
  set nearest ""
  set shortest 0
  foreach leaf $leaves {
    lassign $leaf x y inst leaf_port
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$leaf_port eq $port && ($nearest eq "" || $distance < $shortest)} {
      set nearest $inst
      set shortest $distance
    }
  }
  set parent [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "sram clock: %s beside %s, on %s" [[$pin getInst] getName] [$nearest getName] [$parent getName]]
  incr index
}
detailed_placement
global_connect
estimate_parasitics -placement

# Delay the control clock to the core clock's latency
# The control tree comes out about 90 ps shorter than the core tree.
match_control_clock $clock_buffer placed
global_connect

# Time against the built tree
# The port budgets move to the mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack "before repair"

# Repair setup, then hold with both corners loaded
# The SRAM inputs need 50 ps of hold at every corner, which takes a few
# buffers on each input pin in the channels.
repair_timing -setup
repair_timing -hold -hold_margin 5

# Pull back first-stage cells that repair moved off their lane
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
