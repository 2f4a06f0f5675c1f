# Placement with the released pins

source grade_1188/flow/released_pins.tcl
source flow/place.tcl
