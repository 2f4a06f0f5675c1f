# Compact bit-slice placement of the lane registers

source flow/platform.tcl
read_db $layout_dir/3_scan_swap.odb
source flow/macros.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_inst [find_macros $block]

# Collect the lane registers and the broadcast copies
# Flat names look like u_engine.lane\[7\].u_lane.r2_f\[3\]$_DFF_P_ in the database.
# The curve broadcast and the R2 center may have one copy for each window row.
set bit_pattern {(?:\\?\[(\d+)\\?\])?(?:\$[^.]*)?$}
set lane_pattern "lane\\\\?\\\[(\\d+)\\\\?\\\]\\.(?:\[^.\]+\\.)*(window_q|r\[123\]_\[A-Za-z0-9_\]+)$bit_pattern"
set copy_pattern "(?:copies|r2_g_copies)\\\\?\\\[(\\d+)\\\\?\\\]\\.(broadcast_q|r2_g_q)$bit_pattern"
set lane_count 25
set lanes [dict create]
set register_bits [dict create]
set copies [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $lane_pattern $name -> lane register bit]} {
    dict lappend register_bits "$lane $register" [list [expr {$bit eq "" ? 0 : $bit}] $inst]
    dict set lanes $lane $register 1
  } elseif {[regexp $copy_pattern $name -> copy register bit]} {
    dict lappend copies $copy [list $register [expr {$bit eq "" ? 0 : $bit}] $inst]
  }
}
if {[dict size $lanes] != $lane_count} {
  error "found [dict size $lanes] lanes, expected $lane_count"
}
if {[dict size $copies] == 0} {
  error "found no curve broadcast register"
}

# Order the registers of a lane by stage, west to east
proc stage_of {register} {
  if {$register eq "window_q"} {
    return 0
  }
  return [string index $register 1]
}
proc by_stage {a b} {
  set order [expr {[stage_of $a] - [stage_of $b]}]
  if {$order != 0} {
    return $order
  }
  return [string compare $a $b]
}

# Index the rows and what already stands on them
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_ly [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Engine array between the west block and the level-1 memories
# The array stands on the south band with u_win0 and the window generators,
# and the control region takes the height above it up to the north pins.
# The strip beside u_lvl_a keeps its pin registers and hold buffers. The bands
# take whole rows up to the halo of u_lvl_c, which keeps the engine's density
# near two thirds in the narrower tiles.
set memory_strip 12.0
set halo 1.0
lassign [macro_box [dict get $macro_inst u_win0]] - - - win_uy
lassign [macro_box [dict get $macro_inst u_dly2]] - - dly_ux
lassign [macro_box [dict get $macro_inst u_lvl_a]] lvl_lx
lassign [macro_box [dict get $macro_inst u_lvl_c]] - lvl_c_ly
set array_lx [expr {$dly_ux + $halo}]
set array_ux [expr {$lvl_lx - $halo - $memory_strip}]
set array_ly [expr {$core_ly + ceil(($win_uy + $halo - $core_ly) / $row_height - 1e-6) * $row_height}]
set band_rows [expr {int(floor(($lvl_c_ly - $halo - $array_ly) / 5 / $row_height + 1e-6))}]
set band_height [expr {$band_rows * $row_height}]
set array_uy [expr {$array_ly + 5 * $band_height}]
set tile_width [expr {($array_ux - $array_lx) / 5}]

# Put a cell on the free site nearest to x in the row at y, searching outwards
proc place_on_row {inst x y} {
  global rows taken dbu site_width
  set width [[$inst getMaster] getWidth]
  set site [expr {round($site_width * $dbu)}]
  set row_y [expr {round($y * $dbu)}]
  if {![dict exists $rows $row_y]} {
    error "no row at y $y for [$inst getName]"
  }
  set want [expr {round($x * $dbu)}]
  for {set step 0} {$step < 200} {incr step} {
    foreach sign {1 -1} {
      set candidate [expr {$want + $sign * $step * $site}]
      foreach segment [dict get $rows $row_y] {
        lassign $segment lx ux orient
        set left [expr {$lx + (($candidate - $lx) / $site) * $site}]
        if {$left < $lx || $left + $width > $ux} {
          continue
        }
        set free 1
        if {[dict exists $taken $row_y]} {
          foreach span [dict get $taken $row_y] {
            if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
              set free 0
              break
            }
          }
        }
        if {$free} {
          $inst setOrient $orient
          $inst setLocation $left $row_y
          $inst setPlacementStatus FIRM
          dict lappend taken $row_y [list $left [expr {$left + $width}]]
          return [list [expr {$left / double($dbu)}] [expr {$row_y / double($dbu)}]]
        }
      }
    }
  }
  error "no free site near $x $y for [$inst getName]"
}

# Snap a y in microns down to a row boundary
proc row_floor {y} {
  global row_height core_ly
  return [expr {$core_ly + floor(($y - $core_ly) / $row_height + 1e-6) * $row_height}]
}

set report [open $layout_dir/slice_sites.rpt w]
puts $report [format "%-4s %-2s %-2s %-12s %-4s %10s %10s  %s" lane u v register bit x_um y_um instance]

# Place each broadcast copy across the top of the first band that it serves
# Lane k takes copy (k div 5) * copies / 5, so copy c first serves band ceil(5 c / copies).
set copy_count [dict size $copies]
set band_top [dict create]
for {set u 0} {$u < 5} {incr u} {
  dict set band_top $u [row_floor [expr {$array_uy - $u * $band_height}]]
}
dict for {copy entries} $copies {
  set u [expr {(5 * $copy + $copy_count - 1) / $copy_count}]
  set entries [lsort -index 0 [lsort -index 1 -integer $entries]]
  set pitch [expr {[[[lindex $entries 0 2] getMaster] getWidth] / double($dbu) + $site_width}]
  set per_row [expr {int(($array_ux - $array_lx) / $pitch)}]
  set top [dict get $band_top $u]
  set index 0
  foreach entry $entries {
    lassign $entry register bit inst
    set x [expr {$array_lx + ($index % $per_row) * $pitch}]
    set y [expr {$top - (1 + $index / $per_row) * $row_height}]
    lassign [place_on_row $inst $x $y] site_x site_y
    puts $report [format "%-4s %-2s %-2s %-12s %-4d %10.3f %10.3f  %s" \
      - $u - $register $bit $site_x $site_y [$inst getName]]
    incr index
  }
  set broadcast_rows [expr {($index + $per_row - 1) / $per_row}]
  dict set band_top $u [expr {$top - ($broadcast_rows + 1) * $row_height}]
  puts [format "broadcast copy %d: %d flops in %d rows on top of band %d" $copy $index $broadcast_rows $u]
}

# Place the lane tiles
# Window row u = k div 5 runs north to south and window column v = k mod 5 west to east.
# Columns of one stage stand side by side and the stages share out the free width.
# A one-bit register stands under the shortest column of its stage, which
# saves two columns in the narrower tiles.
set placed 0
set widest_tile 0.0
dict for {lane registers} $lanes {
  set registers [dict map {register -} $registers {dict get $register_bits "$lane $register"}]
  set u [expr {$lane / 5}]
  set v [expr {$lane % 5}]
  set tile_lx [expr {$array_lx + $v * $tile_width}]
  set band_uy [dict get $band_top $u]
  set band_ly [expr {$array_uy - ($u + 1) * $band_height}]
  set names [lsort -command by_stage [dict keys $registers]]

  # Measure the stages
  set stages [dict create]
  foreach register $names {
    set bits [dict get $registers $register]
    if {[llength $bits] > 1} {
      set width [expr {[[[lindex $bits 0 1] getMaster] getWidth] / double($dbu) + $site_width}]
      dict lappend stages [stage_of $register] [list $width [llength $bits] $register]
    }
  }
  foreach register $names {
    set bits [dict get $registers $register]
    set stage [stage_of $register]
    if {[llength $bits] > 1} {
      continue
    }
    if {![dict exists $stages $stage]} {
      set width [expr {[[[lindex $bits 0 1] getMaster] getWidth] / double($dbu) + $site_width}]
      dict lappend stages $stage [list $width 1 $register]
      continue
    }
    set columns [dict get $stages $stage]
    set shortest 0
    for {set index 1} {$index < [llength $columns]} {incr index} {
      if {[lindex $columns $index 1] < [lindex $columns $shortest 1]} {
        set shortest $index
      }
    }
    lassign [lindex $columns $shortest] width height
    dict set stages $stage [lreplace $columns $shortest $shortest \
      [concat [list $width [expr {$height + 1}]] [lrange [lindex $columns $shortest] 2 end] $register]]
  }
  set used 0.0
  set most_bits 0
  dict for {stage columns} $stages {
    foreach column $columns {
      set used [expr {$used + [lindex $column 0]}]
      set most_bits [expr {max($most_bits, [lindex $column 1])}]
    }
  }
  set widest_tile [expr {max($widest_tile, $used)}]
  if {$used > $tile_width} {
    error [format "lane %d needs %.2f um of columns in a %.2f um tile" $lane $used $tile_width]
  }
  set gap [expr {($tile_width - $used) / ([dict size $stages] + 1)}]

  # Stack each column's bits from the middle of the band, north to south
  set top [row_floor [expr {($band_uy + $band_ly + $most_bits * $row_height) / 2}]]
  set x [expr {$tile_lx + $gap}]
  dict for {stage columns} $stages {
    foreach column $columns {
      set width [lindex $column 0]
      set row 0
      foreach register [lrange $column 2 end] {
        foreach entry [lsort -integer -index 0 [dict get $registers $register]] {
          lassign $entry bit inst
          set y [expr {$top - ($row + 1) * $row_height}]
          lassign [place_on_row $inst $x $y] site_x site_y
          puts $report [format "%-4d %-2d %-2d %-12s %-4d %10.3f %10.3f  %s" \
            $lane $u $v $register $bit $site_x $site_y [$inst getName]]
          incr placed
          incr row
        }
      }
      set x [expr {$x + $width}]
    }
    set x [expr {$x + $gap}]
  }
}
close $report

# Summary
puts [format "engine array %.2f %.2f to %.2f %.2f um, tiles %.2f x %.2f um, bands of %d rows" \
  $array_lx $array_ly $array_ux $array_uy $tile_width $band_height $band_rows]
puts [format "lane registers: %d lanes, %d flops, widest tile %.2f um of columns" \
  [dict size $lanes] $placed $widest_tile]
dict for {register -} [dict get $lanes 0] {
  puts [format "  %-12s %2d bits" $register [llength [dict get $register_bits "0 $register"]]]
}
puts "sites in $layout_dir/slice_sites.rpt"

write_db $layout_dir/4_slices.odb
write_def $layout_dir/4_slices.def
