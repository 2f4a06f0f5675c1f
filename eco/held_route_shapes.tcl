# Shapes of every net of a DEF as the database holds them, one a line

# HELD_DEF is read with the LEFs, and HELD_SHAPES gets one line a shape:
#   NET W LAYER X1 Y1 X2 Y2       a wire of a regular net, or a box of a special net
#   NET V VIA X Y                 a via and its origin
#   NET B LAYER X1 Y1 X2 Y2       a box of that via, where it lies
# Regular wiring is read through dbWireShapeItr and special wiring through
# its dbSBoxes, so a net that became special is comparable with its old self.
source flow/layout_views.tcl
read_def $::env(HELD_DEF)
set block [ord::get_db_block]
set out [open $::env(HELD_SHAPES) w]

proc via_lines {name via x y} {
  set lines [list "$name V [$via getName] $x $y"]
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    lappend lines "$name B $layer [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]"
  }
  return $lines
}

proc via_of {object} {
  set via [$object getTechVia]
  if {$via eq "NULL"} {
    set via [$object getBlockVia]
  }
  return $via
}

set counts [dict create regular 0 special 0 shapes 0]
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set name [$net getName]
  set lines {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict incr counts regular
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bbox [$via getBBox]
        set x [expr {[$shape xMin] - [$bbox xMin]}]
        set y [expr {[$shape yMin] - [$bbox yMin]}]
        lappend lines {*}[via_lines $name $via $x $y]
      } else {
        lappend lines "$name W [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
  set swires [$net getSWires]
  if {[llength $swires]} {
    dict incr counts special
  }
  foreach swire $swires {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [via_of $box]
        set bbox [$via getBBox]
        set x [expr {[$box xMin] - [$bbox xMin]}]
        set y [expr {[$box yMin] - [$bbox yMin]}]
        lappend lines {*}[via_lines $name $via $x $y]
      } else {
        lappend lines "$name W [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  dict incr counts shapes [llength $lines]
  if {[llength $lines]} {
    puts $out [join $lines "\n"]
  }
}
close $out
puts "shapes: [dict get $counts shapes] lines, [dict get $counts regular] nets with regular wiring, [dict get $counts special] with special wiring"
