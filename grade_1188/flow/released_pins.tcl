# Released pins

# Put every signal pin on its rectangle in the first grade's abstract
# The grade swaps for the first grade in the SoC, so the stages that would
# choose pin places get this in place of the pin placer. Pins placed earlier,
# such as the scan pins, keep their place once it is seen to be the released
# one.
proc place_pins {args} {
  set block [ord::get_db_block]
  set tech [$block getTech]
  set dbu [$block getDbUnitsPerMicron]
  set abstract $::env(RELEASED_LEF)
  set channel [open $abstract]
  set pin ""
  set layer ""
  set use ""
  set rectangles [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
      set use ""
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> value]} {
      set use $value
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> value]} {
      set layer $value
    } elseif {$pin ne "" && $use eq "SIGNAL" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      dict lappend rectangles $pin [list $layer $x1 $y1 $x2 $y2]
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
  }
  close $channel

  set placed 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {![dict exists $rectangles $name]} {
      error "released pins: $name has no pin in $abstract"
    }
    set shapes [lsort [lmap shape [dict get $rectangles $name] {
      lassign $shape layer_name x1 y1 x2 y2
      list $layer_name {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    }]]
    set bpins [$bterm getBPins]
    if {[llength $bpins]} {
      set held [lsort [concat {*}[lmap bpin $bpins {
        lmap box [$bpin getBoxes] {
          list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }]]]
      if {$held ne $shapes} {
        error "released pins: $name stands at $held, the abstract has $shapes"
      }
      dict unset rectangles $name
      incr placed
      continue
    }
    foreach shape $shapes {
      lassign $shape layer_name x1 y1 x2 y2
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
      $bpin setPlacementStatus PLACED
    }
    dict unset rectangles $name
    incr placed
  }
  if {[dict size $rectangles]} {
    error "released pins: no port for [dict keys $rectangles]"
  }
  puts "released pins: $placed pins on their rectangles in $abstract"
}
