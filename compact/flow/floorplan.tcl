# Compact floorplan with the pins in the released order

source compact/flow/ordered_pins.tcl
source flow/floorplan.tcl

# Write the pins for the later stages
# The placement stage holds every pin to the rectangles in this file.
set pins_file [open $layout_dir/1_floorplan_pins.lef w]
puts $pins_file "VERSION 5.8 ;\nMACRO [$block getName]"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts $pins_file "  PIN [$bterm getName]\n    USE SIGNAL ;\n    PORT"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $pins_file [format "      LAYER %s ;\n        RECT %.3f %.3f %.3f %.3f ;" [[$box getTechLayer] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  puts $pins_file "    END\n  END [$bterm getName]"
}
puts $pins_file "END [$block getName]\nEND LIBRARY"
close $pins_file
