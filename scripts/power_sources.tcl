# Supply feed points

source flow/layout_views.tcl
read_def $::env(POWER_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die xMax] / $dbu}]
set height [expr {[$die yMax] / $dbu}]

# Collect the centre lines of each net's M9 straps
foreach name {VDD VSS} {
  set straps($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($name) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set straps($name) [lsort -real -unique $straps($name)]
}

# Put one point a bump on the nearest strap of its net
# The bumps of each rail stand 50 um apart, and the two rails are offset by
# half a pitch in both directions, as on the SoC's bump grid.
set pitch 50.0
foreach {name offset} {VDD 25.0 VSS 50.0} {
  set points {}
  for {set y $offset} {$y < $height} {set y [expr {$y + $pitch}]} {
    for {set x $offset} {$x < $width} {set x [expr {$x + $pitch}]} {
      set nearest [lindex $straps($name) 0]
      foreach strap $straps($name) {
        if {abs($strap - $x) < abs($nearest - $x)} {
          set nearest $strap
        }
      }
      lappend points [format {["M9", %.3f, %.3f]} $nearest $y]
    }
  }
  puts "sources.$name = \[[join $points {, }]\]"
}
