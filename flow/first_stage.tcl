# Lane first stage

set block [ord::get_db_block]

# Box around a lane's window and R1 columns
# The box reaches 4.5 um above and below the register stack, which keeps it
# inside the lane's 13 um band.
set reach [expr {round(4.5 * [$block getDbUnitsPerMicron])}]
set lane_pattern {lane\\?\[(\d+)\\?\]\.(?:[^.]+\.)*(window_q|r1_[A-Za-z0-9_]+)}
set columns [dict create]
set window_nets [dict create]
foreach inst [$block getInsts] {
  if {![regexp $lane_pattern [$inst getName] -> lane register]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend columns $lane [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$register eq "window_q"} {
    dict lappend window_nets $lane [[$inst findITerm QN] getNet]
  }
}

# Walk forward from the window registers to the next registers
proc first_stage_cone {nets} {
  set cone [dict create]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} {
          continue
        }
        if {[dict exists $cone $inst]} {
          continue
        }
        dict set cone $inst 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $cone]
}

# Pull every first-stage cell that global placement left outside the box
# The curve broadcast enters the array from the north, so the placer drags the
# segment select of the southern bands up to 20 um away from its lane. The
# legalizer then finds sites inside or beside the box.
set moved 0
set cells 0
dict for {lane boxes} $columns {
  set lx [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set ly [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $reach}]
  set ux [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set uy [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $reach}]
  foreach inst [first_stage_cone [dict get $window_nets $lane]] {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set new_x [expr {min(max($x, $lx), $ux - [$master getWidth])}]
    set new_y [expr {min(max($y, $ly), $uy - [$master getHeight])}]
    if {$new_x != $x || $new_y != $y} {
      $inst setLocation $new_x $new_y
      incr moved
    }
    incr cells
  }
}
puts "first stage: $cells cells in [dict size $columns] lanes, $moved pulled onto their lane"
