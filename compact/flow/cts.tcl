# Compact clock tree with gated banks of even depth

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
set_wire_rc -clock -layer M5

# Allow every flavor for repair, and keep the tiny cells and scan flops out
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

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

# Find the clock gate above a clock net, if any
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

# Give the buffers of the tree below a clock gate, level by level
proc gated_subtree_levels {gate} {
  set levels {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set buffers {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend buffers $inst
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    if {[llength $buffers]} {
      lappend levels $buffers
    }
    set nets $next
  }
  return $levels
}

# Fold the lower buffers of a small gated subtree into its top buffer
# A bank of a few flops spread across lanes gets a buffer at the gate and one
# more beside each group of its flops. The second level costs about 30 ps over
# a single buffer that drives the whole bank, more than the trunk makes up.
# Banks wider than max_span keep both levels, because one net across them
# gives edges of 60 ps and slower at the flops.
proc flatten_gated_subtree {gate max_flops max_span} {
  set levels [gated_subtree_levels $gate]
  if {[llength $levels] != 2 || [llength [lindex $levels 0]] != 1} {
    return 0
  }
  set top_net [[[lindex $levels 0 0] findITerm Y] getNet]
  set sinks {}
  set xs {}
  set ys {}
  foreach buffer [lindex $levels 1] {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
        lassign [$iterm getAvgXY] - x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {[llength $sinks] > $max_flops || $span > $max_span} {
    return 0
  }
  foreach buffer [lindex $levels 1] {
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $top_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  return [llength $sinks]
}

# Put a buffer between a clock gate and the bank that it drives directly
proc buffer_gated_bank {gate buffer_master index} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set sinks {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
    lappend sinks $iterm
    lassign [$iterm getAvgXY] - pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  if {![llength $sinks]} {
    return 0
  }
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $buffer_master gated_bank_buffer_$index]
  set bank_net [odb::dbNet_create $block gated_bank_clock_$index]
  $bank_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $bank_net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $bank_net
  }
  $buffer setLocation [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]
  $buffer setPlacementStatus PLACED
  return [llength $sinks]
}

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

# Fold the small gated subtrees
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set folded 0
set flops 0
set changed_ports {}
foreach gate $gates {
  set count [flatten_gated_subtree $gate 8 100.0]
  if {$count > 0} {
    incr folded
    incr flops $count
    lappend changed_ports [clock_port_of [[$gate findITerm CLK] getNet]]
  }
}
puts "clock tree: $folded gated subtrees folded into one buffer, $flops flops"

# Give every bank that its gate drives directly a buffer of its own
# The builder balances the gates under one leaf as a group, so a gate that
# drives its bank directly came out about 15 ps ahead of the gates beside it
# that drive theirs through one buffer.
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set buffered 0
set flops 0
foreach gate $gates {
  set count [buffer_gated_bank $gate $buffer_master $buffered]
  if {$count > 0} {
    incr buffered
    incr flops $count
    lappend changed_ports [clock_port_of [[$gate findITerm CLK] getNet]]
  }
}
puts "clock tree: $buffered gated banks given a buffer of their own, $flops flops"
detailed_placement

# Build the trunks above the changed gates again
# The first build balanced each trunk against the subtrees as they were.
# The second build keeps the nets behind the gates and their buffers.
set trunk_nets {}
foreach port [lsort -unique $changed_ports] {
  lappend trunk_nets [[[$block findBTerm $port] getNet] getName]
}
if {[llength $trunk_nets]} {
  clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -clk_nets $trunk_nets
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each SRAM beside the nearest leaf of the register tree
# Each macro clock pin loads 25 fF, as much as a whole leaf of registers, so
# every macro gets a clock buffer of its own on the parent net of its nearest
# leaf. Where that net lies behind a clock gate, the buffer takes the gate's
# own clock net, because the macros must see every clock edge. This is settled
# before repair: hold repaired against a macro behind a gate stays in the
# netlist after the macro moves, about 880 buffers in the first revision.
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
  set gate [gate_above $parent]
  if {$gate ne ""} {
    set parent [[$gate findITerm CLK] getNet]
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "sram clock: %s beside %s, on %s%s" [[$pin getInst] getName] [$nearest getName] \
    [$parent getName] [expr {$gate ne "" ? " in front of [$gate getName]" : ""}]]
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
report_corner_slack "after repair"

# Repair slew on the scan enable tree again
# The placement stage moved the clock gates after the tree of scan_en was
# repaired, and each gate's test enable hangs on that tree. Repair skips a
# net held by case analysis, even with -case_ports, so the case on scan_en is
# lifted for this repair. Extraction read 13% more slew on that tree than the
# estimate, so the repair keeps a margin of 20%.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_corner_slack "after the scan enable repair" $reports/cts_worst_paths.rpt
report_clock_arrivals $reports/cts_clock_tree.rpt
check_supplies $block
check_constraints

write_db $layout_dir/6_cts.odb
write_def $layout_dir/6_cts.def
