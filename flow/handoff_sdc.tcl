# Stand-alone mode constraints

source flow/corners.tcl
source flow/checks.tcl
source flow/reports.tcl
read_db $layout_dir/8_final.odb
set ::clock_tree_built 1
set mode $::env(HANDOFF_MODE)
set written $::env(HANDOFF_SDC)

# Extract before the constraints are read, so that the mean arrivals see the wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_constraints $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

# Write the constraints with literal numbers and pins
set raw $written.raw
write_sdc -map_hpins -digits 4 $raw

# Drop the writer's stamp, the slow library named on the port drivers and the
# copies of each line that the three corners' libraries bring
# A driver tied to the SS library would be timed slow at every corner, so the
# cell is left to the library of the corner being timed.
set in [open $raw r]
set lines {}
set seen [dict create]
while {[gets $in line] >= 0} {
  if {[regexp {^# (generated-by|libraries):} $line]} {
    continue
  }
  regsub {^(set_driving_cell) -library \S+ } $line {\1 } line
  if {![string match "#*" $line] && [dict exists $seen $line]} {
    continue
  }
  dict set seen $line 1
  lappend lines $line
}
close $in
file delete $raw

set out [open $written w]
puts $out "# Written by make handoff"
puts $out "#"
puts $out "# The port budgets count from the mean clock arrival at the registers. Each is"
puts $out "# written against the clock pin of the register that lies nearest that mean at"
puts $out "# SS, TT and FF together (-reference_pin), so one file serves every corner and"
puts $out "# any timer adds the arrival at that pin for the corner it times. Times are in"
puts $out "# ps and loads in fF, the units of the ASAP7 libraries."
puts $out "#"
puts $out [join $lines \n]
close $out

# Report each reference pin against the mean at every corner
set pins [dict create]
foreach line $lines {
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set pins $clock $pin 1
  }
}
if {[dict size $pins] == 0} {
  error "handoff sdc $mode: no port budget with a reference pin in $written"
}
dict for {clock names} $pins {
  foreach pin [dict keys $names] {
    foreach scene [get_scenes] {
      set scene_name [get_name $scene]
      set mean [mean_register_arrival $clock $scene_name]
      set time [clock_pin_arrival [get_pins $pin] $scene_name]
      puts [format "handoff sdc %s: %s at %s, mean %.2f ps, %s %.2f ps (%+.2f)" \
        $mode $clock $scene_name $mean $pin $time [expr {$time - $mean}]]
    }
  }
}
puts "handoff sdc $mode: wrote $written"
