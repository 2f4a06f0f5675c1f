# Procedures of the spare and ECO 2 stages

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

# Write the netlist without physical-only cells, as the released final stage does
proc write_final_netlist {block path} {
  set physical {}
  foreach master [$block getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $path
}

# Time the extracted layout at both corners
# The thinnest hold is given with the flow's port reference and with the
# sign-off's, which refers the scan port budget to the register nearest the
# mean arrival at FF alone.
proc report_final_timing {stage reports} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
  report_corner_slack $stage $reports/${stage}_worst_paths.rpt
  report_clock_arrivals $reports/${stage}_clock_tree.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  read_constraints $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  set flow_hold [worst_slack -min -scene ff]
  set reference [sign_off_port_reference clk ff]
  set_input_delay 0 -min -clock clk -reference_pin $reference [get_ports scan_in*]
  puts [format "%s: thinnest hold at FF %.1f ps with the flow's port reference, %.1f ps with the sign-off's" \
    $stage $flow_hold [worst_slack -min -scene ff]]
}
