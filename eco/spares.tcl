# Spare cells on the compact derivative's final database

source flow/corners.tcl
source flow/checks.tcl
source flow/reports.tcl
source eco/layout_procs.tcl
read_db $::env(RELEASED_ODB)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set reports $layout_dir/reports
file mkdir $reports
set chain_limit 500

# Lock every released cell
# The released statuses come back before the layout is written.
set released_names [dict create]
foreach inst [$block getInsts] {
  dict set released_names [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}

# Time the scan ports as the sign-off does
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set flow_hold [worst_slack -min -scene ff]
set reference [sign_off_port_reference clk ff]
set_input_delay 0 -min -clock clk -reference_pin $reference [get_ports scan_in*]
puts [format "spares: released hold at FF %.1f ps with the flow's port reference, %.1f ps with %s as the sign-off takes it" \
  $flow_hold [worst_slack -min -scene ff] [get_full_name $reference]]

# Place the spare modules
# The list gives every cell a free site of the released rows once the fill
# is gone, so no released cell moves.
remove_fillers
set spare_cells {}
set modules [dict create]
proc spare_module {index region x y} {
  dict set ::modules $index [list $region $x $y]
}
proc spare_cell {module name master x y orient} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "spares: cannot add $name ($master)"
  }
  $cell setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $cell setLocation $x $y
  $cell setPlacementStatus FIRM
  lappend ::spare_cells [list $module $cell]
}
source $::env(SPARE_LIST)
puts "spares: [dict size $modules] modules, [llength $spare_cells] cells"
check_placement -verbose

# Tie every input low through the module's tie cell
set spare_flops {}
foreach entry $spare_cells {
  lassign $entry module cell
  dict lappend members $module $cell
}
dict for {module cells} $members {
  set tie [lsearch -inline -glob [lmap cell $cells {$cell getName}] *_tie_0]
  if {$tie eq ""} {
    error "spares: module $module has no tie cell"
  }
  set tie_net [odb::dbNet_create $block spare_${module}_low]
  [[$block findInst $tie] findITerm L] connect $tie_net
  foreach cell $cells {
    if {[regexp {^SDFH} [[$cell getMaster] getName]]} {
      [$cell findITerm D] connect $tie_net
      lappend spare_flops $cell
      continue
    }
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
  }
}

# Find the free-running leaves of each clock
# A leaf is free-running when its path to the port passes no clock gate.
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc free_running_port {net {through_gates 0}} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {$through_gates && [regexp {^ICG} $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
      continue
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops == 0 || [driver_iterm $net] eq "NULL"} {
    continue
  }
  set port [free_running_port $net]
  if {$port ne ""} {
    dict lappend leaves $port $net
  }
}
dict for {port nets} $leaves {
  puts "spares: $port has [llength $nets] free-running leaves"
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Clock each spare flop from the nearest free-running leaf of its clock
# axil_clk has free-running leaves only around the slave and the register
# file, so a module farther from them keeps its clk flops alone.
set axil_reach 30000
set kept_flops {}
foreach cell $spare_flops {
  set port [expr {[string match *_flop_axil_* [$cell getName]] ? "axil_clk" : "clk"}]
  set best ""
  foreach net [dict get $leaves $port] {
    set gap [distance $cell [[driver_iterm $net] getInst]]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$port eq "axil_clk" && $best_gap > $axil_reach} {
    puts [format "spares: %s dropped, its nearest free-running leaf is %.1f um away" [$cell getName] [expr {$best_gap / 1000.0}]]
    set spare_cells [lsearch -all -inline -not -exact -index 1 $spare_cells $cell]
    odb::dbInst_destroy $cell
    continue
  }
  [$cell findITerm CLK] connect $best
  lappend kept_flops $cell
  dict set leaf_of [$cell getName] [$best getName]
  puts [format "spares: %s joins %s at %.1f um" [$cell getName] [$best getName] [expr {$best_gap / 1000.0}]]
}
set spare_flops $kept_flops

# Trace the chains from their scan_in ports
# A hop runs from QN through buffers and inverters to the next SI.
proc hop_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $iterm $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach next [hop_loads [[$inst findITerm Y] getNet]] {
        lappend found [list $iterm [lindex $next 1]]
      }
    }
  }
  return $found
}

set chain_of [dict create]
set chain_size [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  set count 0
  while {$net ne "NULL"} {
    set loads [hop_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set flop [lindex $loads 0 1]
    dict set chain_of [$flop getName] $chain
    incr count
    set net [[$flop findITerm QN] getNet]
  }
  dict set chain_size $chain $count
}
puts "spares: [dict size $chain_size] chains, [dict size $chain_of] flops, longest [tcl::mathfunc::max {*}[dict values $chain_size]]"

# Stitch each spare flop into the chain of its area
# It goes in after the nearest flop of its clock whose chain goes on and has
# room, so it is never a chain's first flop and no chain port moves. The
# spare's SI takes the net that fed the next flop's SI, which may also carry
# function, and the next SI moves to the spare's QN, so every buffer of the
# hop stays where it was.
set candidates [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $chain_of [$inst getName]]} {
    continue
  }
  dict lappend candidates [free_running_port [[$inst findITerm CLK] getNet] 1] $inst
}
set stitched {}
foreach cell $spare_flops {
  set port [expr {[string match *_flop_axil_* [$cell getName]] ? "axil_clk" : "clk"}]
  set best ""
  foreach flop [dict get $candidates $port] {
    if {[dict get $chain_size [dict get $chain_of [$flop getName]]] >= $chain_limit} {
      continue
    }
    set loads [hop_loads [[$flop findITerm QN] getNet]]
    if {[llength $loads] != 1} {
      continue
    }
    set gap [distance $cell $flop]
    if {$best eq "" || $gap < $best_gap} {
      set best $flop
      set best_gap $gap
      set best_next [lindex $loads 0 1]
    }
  }
  if {$best eq ""} {
    error "spares: no chain of $port has room for [$cell getName]"
  }
  set chain [dict get $chain_of [$best getName]]
  set next_name [$best_next getName]
  set output [odb::dbNet_create $block [$cell getName]_QN]
  set next_si [$best_next findITerm SI]
  [$cell findITerm QN] connect $output
  [$cell findITerm SI] connect [$next_si getNet]
  [$cell findITerm SE] connect [[$best_next findITerm SE] getNet]
  $next_si disconnect
  $next_si connect $output
  dict set chain_of [$cell getName] $chain
  dict set after [$cell getName] [$best getName]
  dict incr chain_size $chain
  dict lappend candidates $port $cell
  lappend stitched $cell
  puts [format "spares: %s goes into chain %d after %s (%.1f um), before %s" [$cell getName] $chain [$best getName] \
    [expr {$best_gap / 1000.0}] $next_name]
}
puts "spares: longest chain [tcl::mathfunc::max {*}[dict values $chain_size]] flops"

# Find the nets whose pins changed
set touched [dict create]
foreach entry $spare_cells {
  foreach iterm [[lindex $entry 1] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "spares: [dict size $touched] nets touched"

# Repair hold on the new chain hops and the scan ports
# Every released cell and every other net is left as it is, so the repair
# can only add buffers. The scan ports are timed as the sign-off does, and
# their first hop is opened to the repair too.
proc hop_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
      lappend found $next {*}[hop_nets $next]
    }
  }
  return $found
}

set repair_nets $touched
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    foreach net [hop_nets [$bterm getNet]] {
      dict set repair_nets [$net getName] $net
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $released_names [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $repair_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M2-M7
estimate_parasitics -placement
report_corner_slack "spares, placed"
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# List what the stage added
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $released_names [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    lappend added $inst
  }
}
set buffers [llength [lsearch -all -not -glob [lmap inst $added {$inst getName}] spare_*]]
puts "spares: [llength $added] cells added besides tie cells, $buffers of them repair buffers"

# Unroute the nets whose pins changed
set rerouted [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "spares: [dict size $rerouted] nets to route"

# Route the changed nets and fill the rows again
global_route -congestion_report_file $reports/spares_congestion.rpt -verbose
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose
global_connect
check_supplies $block
detailed_route -output_drc $reports/spares_drc.rpt -verbose 1
detailed_route -check_only -output_drc $reports/spares_drc.rpt
puts "spares: [detailed_route_num_drvs] routing violations, [check_wiring] wiring faults"
check_antennas -report_file $reports/spares_antennas.rpt

# Give the released cells their statuses back
set changed 0
dict for {name entry} $released_names {
  lassign $entry status master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  if {[$inst getPlacementStatus] ne $status} {
    $inst setPlacementStatus $status
  }
  if {[[$inst getMaster] getName] ne $master && ![string match FILLER* $master]} {
    incr changed
    puts "spares: [$inst getName] changed master from $master to [[$inst getMaster] getName]"
  }
}
if {$changed} {
  error "spares: $changed released cells changed master"
}

# Write the spare report
# Each module's cells with their places, and each flop's leaf and chain, for
# the ECOs that will use them.
set report [open $layout_dir/spare_cells.rpt w]
puts $report "# Spare cells of the base, written by eco/spares.tcl"
puts $report [format "%-6s %-8s %-26s %-22s %9s %9s  %s" module region cell master x_um y_um "leaf and chain"]
foreach entry $spare_cells {
  lassign $entry module cell
  lassign [$cell getLocation] x y
  set name [$cell getName]
  set note ""
  if {[dict exists $leaf_of $name]} {
    set note "[dict get $leaf_of $name], chain [dict get $chain_of $name] after [dict get $after $name]"
  }
  puts $report [format "%-6s %-8s %-26s %-22s %9.3f %9.3f  %s" $module [lindex [dict get $modules $module] 0] $name \
    [[$cell getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $note]
}
close $report
puts "spares: [llength $spare_cells] spare cells in [dict size $modules] modules, [llength $spare_flops] of them flops"

# Write the base's final layout and time it
write_db $layout_dir/8_final.odb
write_def $layout_dir/8_final.def
write_final_netlist $block $layout_dir/8_final.v
report_final_timing spares $reports
