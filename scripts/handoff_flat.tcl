# Flat timing of the hand-off set

set set_dir $::env(HANDOFF_DIR)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set facts $::env(CHECK_FACTS)
set top callanderine_ltm

# Read the set
# The parasitics come after the constraints, because a load set later is not
# seen by nets that were already reduced.
source scripts/handoff_libraries.tcl
read_set $set_dir $top $mode $corner
read_spef $set_dir/$top.spef
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Stop on a loaded net that the parasitics miss
# Unused outputs of adders and SRAMs drive nets with no load and no wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  error "cannot read the parasitic annotation report"
}
set loaded 0
foreach line [lrange [split $text \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "cannot find the unannotated driver $name"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr loaded
    puts "handoff flat $mode $corner: $name drives a loaded net without parasitics"
  }
}
if {$loaded > 0} {
  error "$loaded loaded nets have no parasitics in $set_dir/$top.spef"
}
puts "handoff flat $mode $corner: $unannotated drivers without parasitics, none of them loaded"

source scripts/handoff_ports.tcl
open_facts $facts corner $corner mode $mode

# Give the worst slack of a side with the clock that captures it
proc worst {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no $side path to time"
  }
  set end [lindex $ends 0]
  set clock [$end target_clk]
  return [list [sta::time_sta_ui [$end slack]] [get_name $clock] [sta::time_sta_ui [$clock period]]]
}

# Worst setup and hold of the mode
foreach {side check} {max setup min hold} {
  lassign [worst $side] slack clock period
  puts [format "handoff flat %s %s: worst %s %.2f ps, captured by %s (period %.0f ps)" \
    $mode $corner $check $slack $clock $period]
  fact worst $check [format %.3f $slack] $clock [format %.3f $period]
}

# Port paths of the groups that the mode budgets
record_port_slacks "handoff flat $mode $corner" $::env(CHECK_GROUPS)

# Clock arrivals at each reference pin, early and late
set sdc [open $set_dir/${top}_$mode.sdc r]
set references [dict create]
foreach line [split [read $sdc] \n] {
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}
close $sdc
dict for {clock pins} $references {
  foreach pin [dict keys $pins] {
    sta::redirect_string_begin
    report_arrival -digits 4 [get_pins $pin]
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rise arrival of $clock at $pin"
    }
    puts [format "handoff flat %s %s: %s reaches %s at %.2f ps early, %.2f ps late" $mode $corner $clock $pin $early $late]
    fact reference $clock $pin $early $late
  }
}
fact end
close $out
