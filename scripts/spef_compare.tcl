# Worst path under one extraction

set set_dir $::env(HANDOFF_DIR)
set corner $::env(CHECK_CORNER)
set top callanderine_ltm

# Read the set with one extraction
source scripts/handoff_libraries.tcl
read_set $set_dir $top func $corner
read_spef $::env(COMPARE_SPEF)

# Report the worst register path, or the path through the given pins
set through {}
if {[info exists ::env(COMPARE_PINS)]} {
  set in [open $::env(COMPARE_PINS) r]
  set pins [split [string trim [read $in]] \n]
  close $in
  foreach pin [lrange $pins 1 end-1] {
    lappend through -through [get_pins $pin]
  }
  set path_args [list -from [get_pins [lindex $pins 0]] {*}$through -to [get_pins [lindex $pins end]]]
} else {
  set worst [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
  set path_args [list -to [$worst pin]]
}
sta::redirect_string_begin
report_checks -path_delay max {*}$path_args -fields {capacitance slew} -digits 3
set text [sta::redirect_string_end]
puts $text

# Record each point of the path with the net that it drives
set out [open $::env(COMPARE_FACTS) w]
set side launch
set points 0
foreach line [split $text \n] {
  if {[regexp {^\s+(\S+)\s+(\S+)\s+clock network delay} $line -> delay time]} {
    puts $out "clock\t$side\t$delay"
    set side capture
  } elseif {[regexp {^\s+(\S+)\s+\S+\s+clock reconvergence pessimism} $line -> delay]} {
    puts $out "crpr\t$delay"
  } elseif {[regexp {^\s+(\S+)\s+(\S+)\s+library setup time} $line -> delay]} {
    puts $out "setup\t$delay"
  } elseif {[regexp {^\s+(\S+)\s+slack} $line -> slack]} {
    puts $out "slack\t$slack"
  } elseif {$side eq "launch"} {
    continue
  } elseif {[regexp {^\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+ [v^] (\S+) \(} $line -> cap slew delay pin]} {
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    puts $out "drive\t$pin\t$net\t$cap\t$slew\t$delay"
    incr points
  } elseif {[regexp {^\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+ [v^] (\S+) \(} $line -> slew delay pin]} {
    puts $out "load\t$pin\t$slew\t$delay"
    incr points
  }
}
close $out
if {$points == 0} {
  error "no path point read from the report"
}
puts "spef compare: $points path points written to $::env(COMPARE_FACTS)"
