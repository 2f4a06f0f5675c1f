# Window wire bad input

source flow/layout_views.tcl
read_def $::env(WINDOW_DEF)
set block [ord::get_db_block]

# Move one window register 40 um east
# Its cell name ends in the register kind that synthesis gave it, which
# differs between plain and enabled registers.
set name {u_remap_engine.lane[12].u_lane.window_q[5]}
set inst NULL
foreach candidate [$block getInsts] {
  if {[string first $name [string map {\\ {}} [$candidate getName]]] == 0} {
    set inst $candidate
    break
  }
}
if {$inst eq "NULL"} {
  error "window wires: no register $name to move"
}
set pin [$inst findITerm QN]
lassign [$pin getAvgXY] - old_x old_y
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 40000}] $y

# Take the middle of the moved pin's first M1 shape
foreach box [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] {
  if {[[$box getTechLayer] getName] eq "M1"} {
    set rect [$box getBox]
    [$inst getTransform] apply $rect
    set new_x [expr {([$rect xMin] + [$rect xMax]) / 2}]
    set new_y [expr {([$rect yMin] + [$rect yMax]) / 2}]
    break
  }
}

# Find where the routed wire enters the old pin on M1
set net [$pin getNet]
set decoder [odb::dbWireDecoder]
$decoder begin [$net getWire]
set layer ""
set entry ""
while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
  if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
    set layer [[$decoder getLayer] getName]
  } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
    set layer [[$decoder getLayer] getName]
  } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
    lassign [$decoder getPoint] px py
    set distance [expr {abs($px - $old_x) + abs($py - $old_y)}]
    if {$layer eq "M1" && ($entry eq "" || $distance < [lindex $entry 2])} {
      set entry [list $px $py $distance]
    }
  }
}
lassign $entry old_x old_y

# Run an M1 wire from the moved pin back to that point, so the net stays whole
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[$block getTech] findLayer M1] ROUTED
$encoder addPoint $new_x $new_y
$encoder addPoint $old_x $new_y
$encoder addPoint $old_x $old_y
$encoder end

write_def $::env(WINDOW_BAD_DEF)
puts "window wires: moved $name by 40 um into $::env(WINDOW_BAD_DEF)"
