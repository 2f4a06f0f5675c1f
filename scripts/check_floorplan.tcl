# Floorplan and scan check

source flow/layout_views.tcl
source flow/macros.tcl
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

# Rules
set aspect 1.25
set target_utilization [expr {[info exists ::env(CHECK_UTILIZATION)] ? $::env(CHECK_UTILIZATION) : 53.0}]
set utilization_tolerance 1.5
set halo 1.0
set channel_rows 14.0
set chain_limit 500
set chain_count 32
set top_signal_layer M7
set pin_edges {
  left   {s_axis_*}
  right  {m_axis_*}
  top    {s_axil_* clk axil_clk rst_n axil_rst_n}
  bottom {scan_*}
}

proc result {ok what} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $what"
  } else {
    incr failed
    puts "FAIL $what"
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

puts "check: $::env(CHECK_DEF)"

# Outline aspect
set die [$block getDieArea]
set core [$block getCoreArea]
set die_aspect [expr {double([$die dy]) / [$die dx]}]
set core_aspect [expr {double([$core dy]) / [$core dx]}]
result [expr {abs($die_aspect - $aspect) < 0.002 && abs($core_aspect - $aspect) < 0.002}] \
  [format "outline aspect: die %.4f, core %.4f, want %.2f" $die_aspect $core_aspect $aspect]

# Utilization
# Before placement the flops are still DFFHQN, so their growth to SDFH is added as the outline was sized.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set placed_cells 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  if {[$inst isPlaced]} {
    incr placed_cells
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set scan_growth [expr {$scan_growth + [um [$scan_master getWidth]] * [um [$scan_master getHeight]] - $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / $core_area}]
set stage [expr {$placed_cells == 0 ? "floorplan" : "placement"}]
if {$stage eq "floorplan"} {
  result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "utilization at the floorplan: %.2f%%, want %.0f%% within %.1f points" \
      $utilization $target_utilization $utilization_tolerance]
} else {
  puts [format "note: utilization of the placed design %.2f%% with %d cells, taps and fillers left out" $utilization $cells]
}

# Lane registers inside the engine's region
# The region runs east of u_dly2 to the level-1 memories, and from the top of
# u_win0 to the lower of the delay line's top and u_lvl_c's halo.
if {$stage eq "placement"} {
  set macros [find_macros $block]
  set grow [expr {round($halo * $dbu)}]
  set engine_lx [expr {[[[dict get $macros u_dly2] getBBox] xMax] + $grow}]
  set engine_ux [expr {[[[dict get $macros u_lvl_a] getBBox] xMin] - $grow}]
  set engine_ly [expr {[[[dict get $macros u_win0] getBBox] yMax] + $grow}]
  set engine_uy [expr {min([[[dict get $macros u_dly0] getBBox] yMax], [[[dict get $macros u_lvl_c] getBBox] yMin] - $grow)}]
  set lane_registers 0
  set outside {}
  foreach inst [$block getInsts] {
    if {![regexp {lane\\?\[\d+\\?\]\.(?:[^.]+\.)*(window_q|r[123]_)} [$inst getName]] || \
        ![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    incr lane_registers
    set box [$inst getBBox]
    if {[$box xMin] < $engine_lx || [$box xMax] > $engine_ux || [$box yMin] < $engine_ly || [$box yMax] > $engine_uy} {
      lappend outside [$inst getName]
    }
  }
  result [expr {$lane_registers > 0 && [llength $outside] == 0}] [format \
    "lane registers inside the engine region %.2f %.2f %.2f %.2f: %d of %d outside %s" [um $engine_lx] [um $engine_ly] \
    [um $engine_ux] [um $engine_uy] [llength $outside] $lane_registers [lrange $outside 0 2]]
}

# Macros upright, inside the die and on the grid
set macros [find_macros $block]
dict for {name inst} $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set grid [$tech getManufacturingGrid]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  result [expr {$orient in {R0 MY}}] "macro $name upright: $orient"
  result [expr {$inside && $on_grid}] [format "macro %s inside the core on the grid: %.3f %.3f %.3f %.3f" \
    $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Halos and narrow gaps free of cells
# A gap between two macros is either a channel with rows of the full width or holds no cell.
set keep_outs {}
dict for {name inst} $macros {
  set box [$inst getBBox]
  set grow [expr {round($halo * $dbu) - 1}]
  lappend keep_outs [list "halo of $name" [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
set least_gap [expr {round(($channel_rows + 2 * $halo) * $dbu)}]
dict for {name inst} $macros {
  set a [$inst getBBox]
  set nearest ""
  dict for {other other_inst} $macros {
    set b [$other_inst getBBox]
    set gap [expr {[$b xMin] - [$a xMax]}]
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {$gap >= 0 && $overlap_y > 0 && ($nearest eq "" || $gap < [lindex $nearest 1])} {
      set nearest [list $other $gap $b]
    }
  }
  if {$nearest eq ""} {
    continue
  }
  lassign $nearest other gap b
  if {$gap < $least_gap} {
    lappend keep_outs [list "gap $name to $other" [$a xMax] [expr {max([$a yMin], [$b yMin])}] \
      [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
  } else {
    result 1 [format "channel %s to %s: %.3f um" $name $other [um $gap]]
  }
}
foreach keep_out $keep_outs {
  lassign $keep_out what lx ly ux uy
  set inside {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy} {
      lappend inside [$inst getName]
    }
  }
  result [expr {[llength $inside] == 0}] "$what free of cells: [llength $inside] [lrange $inside 0 2]"
}

# Pin sides and layers
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set wrong_side {}
set too_high {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  set edge ""
  foreach {side patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend too_high $name
      }
      set at [switch $edge {
        left   { expr {[$box xMin] == [$die xMin]} }
        right  { expr {[$box xMax] == [$die xMax]} }
        top    { expr {[$box yMax] == [$die yMax]} }
        bottom { expr {[$box yMin] == [$die yMin]} }
        default { expr 0 }
      }]
      if {!$at} {
        lappend wrong_side "$name ([expr {$edge eq "" ? "no side listed" : "not $edge"}])"
      }
    }
  }
}
result [expr {[llength $unplaced] == 0}] "pins placed: [llength $unplaced] without a place [lrange $unplaced 0 3]"
result [expr {[llength $wrong_side] == 0}] "pin sides: [llength $wrong_side] off their edge [lrange $wrong_side 0 3]"
result [expr {[llength $too_high] == 0}] "signal pins at $top_signal_layer or below: [llength $too_high] above [lrange $too_high 0 3]"

# Routing layers in the flow's settings
set settings {}
foreach script [glob flow/*.tcl] {
  set text [read [set file [open $script]]]
  close $file
  foreach {- low high} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(M\d)-(M\d)} $text] {
    lappend settings [list $script $high]
  }
  foreach {- layers} [regexp -all -inline {place_pins[^\n]*-(?:hor|ver)_layers\s+(M\d)} $text] {
    lappend settings [list $script $layers]
  }
}
set over {}
foreach setting $settings {
  if {[[$tech findLayer [lindex $setting 1]] getRoutingLevel] > $top_level} {
    lappend over $setting
  }
}
result [expr {[llength $settings] > 0 && [llength $over] == 0}] \
  "flow routes signals at $top_signal_layer or below: [llength $settings] settings, [llength $over] above"

# Scan chains
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [list pin $iterm]
    }
  }
  return [list none {}]
}

proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind ne "pin"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

if {$stage eq "floorplan"} {
  puts "note: scan chains are stitched after global placement, so they are checked there"
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
# Follow a net through repair buffers and inverters to the scan inputs and scan outputs it reaches
proc chain_loads {net} {
  set inputs {}
  set outputs {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend outputs [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SI"} {
          lappend inputs [$iterm getInst]
        } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
          lappend further [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return [list $inputs $outputs]
}

set chained 0
set chains 0
set longest 0
set chain_faults {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName]]} {
    continue
  }
  incr chains
  set net [$bterm getNet]
  set length 0
  set domains {}
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    lassign [chain_loads $net] inputs outputs
    if {[llength $inputs] > 1} {
      lappend chain_faults "[$bterm getName] forks after $length flops"
    }
    if {[llength $inputs] == 0} {
      set ended [expr {[llength $outputs] == 1}]
      break
    }
    set flop [lindex $inputs 0]
    incr length
    lappend domains [clock_port [$flop findITerm CLK]]
    set net [[$flop findITerm QN] getNet]
  }
  incr chained $length
  set longest [expr {max($longest, $length)}]
  set domains [lsort -unique $domains]
  if {!$ended} {
    lappend chain_faults "[$bterm getName] does not reach one scan_out"
  }
  if {$length == 0 || $length > $chain_limit} {
    lappend chain_faults "[$bterm getName] holds $length flops"
  }
  if {[llength $domains] != 1 || [lindex $domains 0] eq ""} {
    lappend chain_faults "[$bterm getName] crosses clock domains: $domains"
  }
}
result [expr {$chains == $chain_count}] "scan chains: $chains, want $chain_count"
result [expr {$scan_flops > 0 && $chained == $scan_flops}] "scan flops in chains: $chained of $scan_flops, longest $longest"
result [expr {[llength $chain_faults] == 0}] \
  "chains within $chain_limit flops and one clock domain: [llength $chain_faults] faults [lrange $chain_faults 0 3]"

# Clock gate test enables
# Shift must clock every flop, so each gate's test enable comes from scan_en
# through buffers and an even number of inverters.
proc net_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [expr {$inversions % 2 ? "~$driver" : $driver}]
    }
    if {$kind ne "pin"} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set gates 0
set gates_off {}
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  if {[net_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    lappend gates_off [$inst getName]
  }
}
result [expr {[llength $gates_off] == 0}] \
  "clock gate test enables on scan_en: [expr {$gates - [llength $gates_off]}] of $gates, off [lrange $gates_off 0 3]"

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
