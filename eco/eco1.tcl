# ECO 1 on the released final database

source flow/corners.tcl
source flow/checks.tcl
source flow/reports.tcl
read_db $::env(RELEASED_ODB)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set reports $layout_dir/reports
file mkdir $reports

# Net of a cell list entry
# net:NAME is a net of the ECO, made on first use; pin:INST/PIN and
# old:pin:INST/PIN the net on a released pin; port:NAME the net behind the
# input buffer of a port, since no logic may meet a port directly.
proc eco_net {spec} {
  set block [ord::get_db_block]
  regsub {^old:} $spec {} spec
  lassign [split $spec :] kind name
  set name [join [lrange [split $spec :] 1 end] :]
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    pin {
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: no instance for $spec"
      }
      set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [$net getITerms]
      set buffer [[lindex $loads 0] getInst]
      if {[llength $loads] != 1 || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
        error "eco: port $name has no input buffer of its own"
      }
      set net [[$buffer findITerm Y] getNet]
    }
    default {
      error "eco: cannot read $spec"
    }
  }
  if {$net eq "NULL"} {
    error "eco: $spec has no net"
  }
  return $net
}

proc new_cell {name master} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco: cannot add $name ($master)"
  }
  lappend ::eco_cells $cell
  return $cell
}

# Cell list procedures
proc eco_gate {name master connections} {
  set cell [new_cell $name $master]
  foreach {pin spec} $connections {
    [$cell findITerm $pin] connect [eco_net $spec]
  }
}

proc eco_register {name master clock output data} {
  set cell [new_cell $name $master]
  [$cell findITerm QN] connect [eco_net net:$output]
  [$cell findITerm D] connect [eco_net $data]
  lappend ::eco_registers [list $cell $clock]
}

proc eco_rewire {pin spec} {
  set iterm [eco_pin $pin]
  $iterm disconnect
  $iterm connect [eco_net $spec]
  lappend ::eco_edited [$iterm getInst]
}

proc eco_pin {spec} {
  set name [string range $spec [string length pin:] end]
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

# Keep every released cell where it is
# The released statuses come back before the layout is written.
set released_names [dict create]
foreach inst [$block getInsts] {
  dict set released_names [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}

# Note what drove nothing before the edit
proc dangling {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set driven 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set driven 1
        }
      }
    }
    if {!$driven && [$inst getITerms] ne ""} {
      lappend found [$inst getName]
    }
  }
  return $found
}
set dangling_before [dangling $block]

# Add the cells of the cell list
set eco_cells {}
set eco_registers {}
set eco_edited {}
source $::env(ECO_CELLS)
puts "eco: added [llength $eco_cells] cells, [llength $eco_registers] of them registers, edited [llength $eco_edited] D pins"

# Remove the gates that no longer drive anything
set removed {}
while 1 {
  set dead {}
  foreach name [dangling $block] {
    if {$name ni $dangling_before} {
      lappend dead $name
    }
  }
  if {$dead eq ""} {
    break
  }
  foreach name $dead {
    set inst [$block findInst $name]
    puts "eco: remove $name ([[$inst getMaster] getName]), which drives nothing after the edit"
    lappend removed $name
    odb::dbInst_destroy $inst
  }
}
puts "eco: removed [llength $removed] cells"

# Place each new cell at the middle of what it connects to
# Nets of more than 16 pins (clocks, resets, scan enable) say little of where
# a cell belongs. Cells that see only new cells take their places from them
# over a few rounds.
proc cell_center {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > 16} {
      continue
    }
    foreach other $iterms {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced]} {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {$xs eq ""} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

for {set round 0} {$round < 6} {incr round} {
  set placed 0
  foreach cell $eco_cells {
    if {[$cell isPlaced]} {
      continue
    }
    set center [cell_center $cell]
    if {$center ne ""} {
      $cell setLocation {*}$center
      $cell setPlacementStatus PLACED
      incr placed
    }
  }
  if {$placed == 0} {
    break
  }
}
foreach cell $eco_cells {
  if {![$cell isPlaced]} {
    error "eco: found no place for [$cell getName]"
  }
}

# Legalize the new cells among the locked released ones
# The rows are full of fillers, so they go first and come back after.
remove_fillers
detailed_placement
check_placement -verbose

# Clock each new register from the nearest leaf of its clock
proc leaf_nets {clock} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp "^clknet_leaf_\\d+_${clock}\$" [$net getName]]} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

foreach entry $eco_registers {
  lassign $entry cell clock
  set best ""
  foreach net [leaf_nets $clock] {
    set buffer [net_driver_inst $net]
    set gap [distance $cell $buffer]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "eco: clock $clock has no leaf net"
  }
  [$cell findITerm CLK] connect $best
  puts [format "eco: %s joins %s at %.1f um" [$cell getName] [$best getName] [expr {$best_gap / 1000.0}]]
}

# Stitch each new register into the nearest chain of its clock
# It goes in after the nearest scan flop of its clock whose chain goes on to
# another flop, so no chain port moves. The chains invert at each hop, as the
# released ones do.
proc chain_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return NULL
}

set clock_of_leaf {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || ![regexp {^clknet_leaf_\d+_(.*)$} [$clock_net getName] -> clock]} {
    continue
  }
  dict lappend scan_flops $clock $inst
}

foreach entry $eco_registers {
  lassign $entry cell clock
  set best ""
  foreach flop [dict get $scan_flops $clock] {
    if {$flop eq $cell || [chain_successor $flop] eq "NULL"} {
      continue
    }
    set gap [distance $cell $flop]
    if {$best eq "" || $gap < $best_gap} {
      set best $flop
      set best_gap $gap
    }
  }
  set next [chain_successor $best]
  [$cell findITerm SI] connect [[$best findITerm QN] getNet]
  [$cell findITerm SE] connect [[$best findITerm SE] getNet]
  $next disconnect
  $next connect [[$cell findITerm QN] getNet]
  dict lappend scan_flops $clock $cell
  puts [format "eco: %s goes into the chain after %s (%.1f um), before %s" [$cell getName] [$best getName] \
    [expr {$best_gap / 1000.0}] [[$next getInst] getName]]
}

# Find the nets whose pins changed
set touched {}
foreach cell $eco_cells {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach inst $eco_edited {
  set net [[$inst findITerm D] getNet]
  dict set touched [$net getName] $net
}
puts "eco: [dict size $touched] nets touched"

# Repair timing on the touched nets alone
# Every released cell and every other net is left as it is.
foreach inst [$block getInsts] {
  if {[dict exists $released_names [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M2-M7
estimate_parasitics -placement
report_corner_slack "edited"
# The released layouts keep about 25 ps of setup slack at SS and 4 to 8 ps of
# hold at FF, so the new paths are repaired to 25 ps and 10 ps, and none of
# them, the new chain hops included, becomes the worst.
repair_design
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# List what the ECO added
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $released_names [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    lappend added $inst
  }
}
puts "eco: [llength $added] cells added, [llength $removed] removed"

# Unroute the nets whose pins changed
set rerouted {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach inst $eco_edited {
  set net [[$inst findITerm D] getNet]
  dict set rerouted [$net getName] $net
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $rerouted] nets to route"

# Route the changed nets
global_route -congestion_report_file $reports/eco_congestion.rpt -verbose
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose
global_connect
check_supplies $block
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
detailed_route -check_only -output_drc $reports/eco_drc.rpt
puts "eco: [detailed_route_num_drvs] routing violations, [check_wiring] wiring faults"
check_antennas -report_file $reports/eco_antennas.rpt

# Give the released cells their statuses back
dict for {name status} $released_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] ne $status} {
    $inst setPlacementStatus $status
  }
}

# Write the ECO's final layout as the released final stage does
write_db $layout_dir/8_final.odb
write_def $layout_dir/8_final.def
set physical {}
foreach master [$block getMasters] {
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $layout_dir/8_final.v

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_slack "eco" $reports/eco_worst_paths.rpt
report_clock_arrivals $reports/eco_clock_tree.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
