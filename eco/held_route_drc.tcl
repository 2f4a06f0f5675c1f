# Violations and wiring faults of a final DEF, read in a fresh session

# HELD_DEF is read with the LEFs, HELD_REPORT gets the violations (default
# HELD_DEF with .drc.rpt), LAYOUT_THREADS threads (default 8). Ends in an error
# where anything is found.
set start [clock seconds]
source flow/layout_views.tcl
set threads 8
if {[info exists ::env(LAYOUT_THREADS)]} {
  set threads $::env(LAYOUT_THREADS)
}
set_thread_count $threads
set report [file rootname $::env(HELD_DEF)].drc.rpt
if {[info exists ::env(HELD_REPORT)]} {
  set report $::env(HELD_REPORT)
}
read_def $::env(HELD_DEF)
detailed_route -check_only -output_drc $report
set violations [detailed_route_num_drvs]
set wiring [check_wiring]
puts "held_route_drc: $::env(HELD_DEF): $violations violations, $wiring wiring faults in [expr {[clock seconds] - $start}] s"
if {$violations || $wiring} {
  error "held_route_drc: faults found"
}
