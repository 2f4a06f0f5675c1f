# Port reference of the sign-off

# Give the register clock pin nearest the mean arrival of a clock at one corner
# The sign-off times each corner in a session of its own and refers the port
# budgets to the register nearest that corner's mean. With two corners
# loaded, the flow's constraints take the register nearest the mean at both,
# whose early arrival at FF can differ by tens of ps, so hold repair on the
# ports needs the sign-off's pick.
proc sign_off_port_reference {clock scene} {
  set mean [mean_register_arrival $clock $scene]
  set best ""
  foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
    set lib_cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {[string match ICG* $lib_cell] || [string match fakeram* $lib_cell]} {
      continue
    }
    set time [clock_pin_arrival $pin $scene]
    if {$time eq ""} {
      continue
    }
    set gap [expr {abs($time - $mean)}]
    if {$best eq "" || $gap < $best_gap || ($gap == $best_gap && [get_full_name $pin] < [get_full_name $best])} {
      set best $pin
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "sign_off_port_reference: $clock has no register arrival at $scene"
  }
  puts [format "port reference: %s at %s, %.1f ps from the mean of %.1f ps" [get_full_name $best] $scene $best_gap $mean]
  return $best
}
