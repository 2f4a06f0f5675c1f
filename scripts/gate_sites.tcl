# Clock gate sites and subtrees

source flow/layout_views.tcl
read_def $::env(GATES_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report [open $::env(GATES_REPORT) w]

proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} {
    return $unit
  }
  return "(top)"
}

# Walk a gate's subtree down to its flops, counting buffer levels
proc subtree {net depth} {
  set flops {}
  set deepest $depth
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|CKBUF|HB)} $master]} {
      lassign [subtree [[$inst findITerm Y] getNet] [expr {$depth + 1}]] below level
      lappend flops {*}$below
      set deepest [expr {max($deepest, $level)}]
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      lappend flops $inst
    }
  }
  return [list $flops $deepest]
}

puts $report [format "%-44s %-18s %5s %5s %9s %9s %7s %s" gate unit flops depth x y span inside]
set gates 0
set inside_count 0
set depth_count [dict create]
set unit_gates [dict create]
set unit_inside [dict create]
set worst_span 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  lassign [subtree [[$inst findITerm GCLK] getNet] 0] flops depth
  lassign [$inst getLocation] gate_x gate_y
  set gate_x [expr {$gate_x / $dbu}]
  set gate_y [expr {$gate_y / $dbu}]

  # Take the bank's box, widened by 2.16 um across and four rows up and down, as the gate's column
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend xs [expr {$x / $dbu}]
    lappend ys [expr {$y / $dbu}]
  }
  set inside 0
  set span 0.0
  if {[llength $flops]} {
    set low_x [tcl::mathfunc::min {*}$xs]
    set high_x [tcl::mathfunc::max {*}$xs]
    set low_y [tcl::mathfunc::min {*}$ys]
    set high_y [tcl::mathfunc::max {*}$ys]
    set span [expr {max(abs($gate_x - $low_x), abs($gate_x - $high_x)) + max(abs($gate_y - $low_y), abs($gate_y - $high_y))}]
    set worst_span [expr {max($worst_span, $span)}]
    set inside [expr {$gate_x >= $low_x - 2.16 && $gate_x <= $high_x + 2.16 && $gate_y >= $low_y - 1.08 && $gate_y <= $high_y + 1.08}]
  }
  set unit [unit_of [[lindex [concat $flops $inst] 0] getName]]
  dict incr unit_gates $unit
  dict incr unit_inside $unit $inside
  dict incr depth_count $depth
  incr inside_count $inside
  puts $report [format "%-44s %-18s %5d %5d %9.3f %9.3f %7.1f %s" [$inst getName] $unit [llength $flops] $depth \
    $gate_x $gate_y $span [expr {$inside ? "yes" : "no"}]]
}

puts $report ""
puts $report [format "%-18s %6s %7s" unit gates inside]
dict for {unit count} $unit_gates {
  puts $report [format "%-18s %6d %7d" $unit $count [dict get $unit_inside $unit]]
}
set depths [lmap {depth count} [lsort -stride 2 -integer -index 0 $depth_count] {format "%d:%d" $depth $count}]
puts $report ""
puts $report "gates: $gates, $inside_count inside the box of the flops they drive (2.16 um and four rows around it), farthest flop [format %.1f $worst_span] um"
puts $report "subtree depth in buffers (depth:gates): [join $depths {, }]"
close $report
puts "gate sites: $gates gates, $inside_count inside their bank's box, depths [join $depths {, }]"
puts "gate sites: done"
