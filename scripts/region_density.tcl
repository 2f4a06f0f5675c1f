# Region density and routing use

source flow/layout_views.tcl
source flow/macros.tcl
read_db $::env(REGION_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set halo 1.0
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
  [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
lassign $core_box core_lx core_ly core_ux core_uy
set macros [find_macros $block]
foreach name $macro_names {
  set box($name) [macro_box [dict get $macros $name]]
}

# Find the engine's height from its registers
# The array runs from the top of u_win0's halo to one row over the highest
# lane register or curve broadcast copy.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
set engine_ly ""
set engine_uy ""
foreach inst [$block getInsts] {
  if {![regexp {lane\\?\[\d+\\?\]\.(?:[^.]+\.)*(window_q|r[123]_)|copies\\?\[\d+\\?\]\.broadcast_q} [$inst getName]] || \
      ![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set y [expr {[[$inst getBBox] yMax] / $dbu}]
  if {$engine_uy eq "" || $y > $engine_uy} {
    set engine_uy $y
  }
}
if {$engine_uy eq ""} {
  error "region density: no lane register in $::env(REGION_DB)"
}
set engine_uy [expr {$engine_uy + $row_height}]
set engine_ly [expr {[lindex $box(u_win0) 3] + $halo}]

# Regions
# Each is a box less the macros and halos inside it.
set strip_lx [expr {[lindex $box(u_dly2) 2] + $halo}]
set regions [list \
  "south band" [list $strip_lx $core_ly [expr {[lindex $box(u_lvl_b) 0] - $halo}] $engine_ly] \
  "engine" [list $strip_lx $engine_ly [expr {[lindex $box(u_lvl_a) 0] - $halo}] $engine_uy] \
  "control region" [list $strip_lx $engine_uy $core_ux $core_uy] \
  "north band" [list $core_lx [expr {[lindex $box(u_dly0) 3] + $halo}] $strip_lx $core_uy] \
  "west channel" [list [expr {[lindex $box(u_dly0) 2] + $halo}] $core_ly [expr {[lindex $box(u_dly1) 0] - $halo}] \
    [expr {[lindex $box(u_dly0) 3] + $halo}]]]

proc overlap {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {max(0.0, min($aux, $bux) - max($alx, $blx)) * max(0.0, min($auy, $buy) - max($aly, $bly))}]
}
proc inside {x y region} {
  lassign $region lx ly ux uy
  return [expr {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy}]
}

# Free area of each region
foreach {name region} $regions {
  lassign $region lx ly ux uy
  set free($name) [expr {($ux - $lx) * ($uy - $ly)}]
  foreach macro $macro_names {
    lassign $box($macro) mlx mly mux muy
    set keep_out [list [expr {$mlx - $halo}] [expr {$mly - $halo}] [expr {$mux + $halo}] [expr {$muy + $halo}]]
    set free($name) [expr {$free($name) - [overlap $region $keep_out]}]
  }
  set cells($name) 0.0
  set count($name) 0
  set wire($name) 0.0
}

# Sum the cells by their centre
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set bbox [$inst getBBox]
  set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $dbu}]
  set y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 / $dbu}]
  foreach {name region} $regions {
    if {[inside $x $y $region]} {
      set cells($name) [expr {$cells($name) + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
      incr count($name)
      break
    }
  }
}

# Route globally and sum the guides by region
# A guide's length along its layer's direction, against the tracks that
# M2 to M7 give over the region's free area, is the region's routing use.
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -allow_congestion
set capacity 0.0
foreach level {2 3 4 5 6 7} {
  set layer [[$block getTech] findLayer M$level]
  set capacity [expr {$capacity + $dbu / [$layer getPitch]}]
}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set gbox [$guide getBox]
    set layer [$guide getLayer]
    set dx [expr {([$gbox xMax] - [$gbox xMin]) / $dbu}]
    set dy [expr {([$gbox yMax] - [$gbox yMin]) / $dbu}]
    set length [expr {[$layer getDirection] eq "HORIZONTAL" ? $dx : $dy}]
    set x [expr {([$gbox xMin] + [$gbox xMax]) / 2.0 / $dbu}]
    set y [expr {([$gbox yMin] + [$gbox yMax]) / 2.0 / $dbu}]
    foreach {name region} $regions {
      if {[inside $x $y $region]} {
        set wire($name) [expr {$wire($name) + $length}]
        break
      }
    }
  }
}

# Report
puts [format "region density: %s, engine from %.2f to %.2f um" $::env(REGION_DB) $engine_ly $engine_uy]
puts [format "%-16s %-32s %9s %9s %7s %8s" region box_um free_um2 cells_um2 density routing]
foreach {name region} $regions {
  puts [format "%-16s %-32s %9.1f %9.1f %6.1f%% %7.1f%%" $name [join [lmap value $region {format %.1f $value}] " "] \
    $free($name) $cells($name) [expr {100.0 * $cells($name) / $free($name)}] \
    [expr {100.0 * $wire($name) / ($capacity * $free($name))}]]
}
puts "region density: done"
