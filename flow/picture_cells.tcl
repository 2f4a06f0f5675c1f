# Cell table for the unit picture

source flow/layout_views.tcl
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set table [open $::env(PICTURE_CELLS) w]

# Write the units and the die
puts $table "dbu [$block getDefUnits]"
set die [$block getDieArea]
puts $table "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Write the pin directions of every master in use
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  puts $table "master $name [$master getType]"
  foreach mterm [$master getMTerms] {
    puts $table "pin $name [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
  }
}

# Write every instance but the fill
# An instance that drives a clock net is flagged, so that the picture can
# leave the clock tree neutral.
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    incr fillers
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  set box [$inst getBBox]
  puts $table "inst [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $clock"
}
puts $table "fillers $fillers"

# Write the block pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $table "port [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName]\
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
puts $table "end"
close $table
puts "picture cells: wrote $::env(PICTURE_CELLS), $fillers fillers left out"
