# Pins in the released order

# Edge of a pin shape on a block of the given size
proc pin_edge {box width height} {
  set edges {}
  if {[$box xMin] == 0} { lappend edges left }
  if {[$box xMax] == $width} { lappend edges right }
  if {[$box yMax] == $height} { lappend edges top }
  if {[$box yMin] == 0} { lappend edges bottom }
  if {[llength $edges] != 1} {
    error "ordered pins: a shape at [$box xMin] [$box yMin] touches [llength $edges] edges"
  }
  return [lindex $edges 0]
}

# Put every signal pin on its released edge, in the released order along it
# The derivative's edges are shorter, so an edge's released pins are mapped
# onto the derivative's region of that edge, kept at their released spacing
# where they fit and scaled down where they do not. Each pin is then snapped
# to its layer's tracks at least two tracks from the one before. An edge whose
# pins were placed earlier, as the scan pins are, is only checked for order.
proc place_pins {args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [$block getTech]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # Read the released abstract as a library cell
  read_lef $::env(PIN_ORDER_LEF)
  set abstract [[ord::get_db] findMaster [$block getName]]
  if {$abstract eq "NULL"} {
    error "ordered pins: no cell [$block getName] in $::env(PIN_ORDER_LEF)"
  }

  # Sort the released pins by edge and place along it
  set released [dict create]
  foreach mterm [$abstract getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set edge [pin_edge $box [$abstract getWidth] [$abstract getHeight]]
    set along [expr {$edge in {left right} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    dict lappend released $edge [list $along [$mterm getName] [[$box getTechLayer] getName] \
      [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
  }

  # Regions of the derivative's edges
  # The pixel input stays north of the delay line and the pixel output north
  # of the level-1 memories; the control port and scan take whole edges.
  set macros [find_macros $block]
  set dly_top [expr {[[[dict get $macros u_dly0] getBBox] yMax] + $dbu}]
  set east_top [expr {[[[dict get $macros u_lvl_a] getBBox] yMax] + $dbu}]
  set regions [dict create \
    left [list $dly_top [$core yMax]] \
    right [list $east_top [$core yMax]] \
    top [list [$core xMin] [$core xMax]] \
    bottom [list [$core xMin] [$core xMax]]]

  set pitch [expr {round(0.048 * $dbu)}]
  set offset [expr {round(0.012 * $dbu)}]
  set placed 0
  dict for {edge pins} $released {
    set pins [lsort -integer -index 0 $pins]
    set bterms [lmap pin $pins {$block findBTerm [lindex $pin 1]}]
    if {"NULL" in $bterms} {
      error "ordered pins: the block lacks a pin of the $edge edge"
    }
    set held [lmap bterm $bterms {llength [$bterm getBPins]}]

    # Check an edge placed earlier
    if {[lsearch -exact -not $held 0] >= 0} {
      if {0 in $held} {
        error "ordered pins: the $edge edge is placed in part"
      }
      set along [lmap bterm $bterms {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        expr {$edge in {left right} ? [$box yMin] : [$box xMin]}
      }]
      if {$along ne [lsort -integer $along] || [llength [lsort -unique $along]] != [llength $along]} {
        error "ordered pins: the $edge edge's placed pins are out of the released order"
      }
      puts "ordered pins: $edge edge, [llength $pins] pins placed earlier in the released order"
      incr placed [llength $pins]
      continue
    }

    # Map the released span onto the region
    lassign [dict get $regions $edge] low high
    set first [lindex $pins 0 0]
    set span [expr {max([lindex $pins end 0] - $first, 1)}]
    set room [expr {$high - $low - 4 * $pitch}]
    set scale [expr {min(1.0, double($room) / $span)}]
    set previous ""
    set start ""
    foreach pin $pins bterm $bterms {
      lassign $pin along name layer_name size_x size_y
      set want [expr {$low + 2 * $pitch + ($along - $first) * $scale}]
      set centre [expr {$offset + round(double($want - $offset) / $pitch) * $pitch}]
      if {$previous ne "" && $centre < $previous + 2 * $pitch} {
        set centre [expr {$previous + 2 * $pitch}]
      }
      if {$centre > $high} {
        error "ordered pins: $name lands past the $edge edge's region"
      }
      set previous $centre
      if {$start eq ""} {
        set start $centre
      }
      switch $edge {
        left   { set box [list 0 [expr {$centre - $size_y / 2}] $size_x [expr {$centre + $size_y / 2}]] }
        right  { set box [list [expr {[$die xMax] - $size_x}] [expr {$centre - $size_y / 2}] [$die xMax] [expr {$centre + $size_y / 2}]] }
        top    { set box [list [expr {$centre - $size_x / 2}] [expr {[$die yMax] - $size_y}] [expr {$centre + $size_x / 2}] [$die yMax]] }
        bottom { set box [list [expr {$centre - $size_x / 2}] 0 [expr {$centre + $size_x / 2}] $size_y] }
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $layer_name] {*}$box
      $bpin setPlacementStatus PLACED
    }
    puts [format "ordered pins: %s edge, %d pins from %.3f to %.3f um, scale %.3f" $edge [llength $pins] \
      [expr {$start / double($dbu)}] [expr {$previous / double($dbu)}] $scale]
    incr placed [llength $pins]
  }
  puts "ordered pins: $placed pins on their released edges in the released order"
}
