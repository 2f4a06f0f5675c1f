# Route the changed nets of a metal-only ECO around held special nets

set start [clock seconds]
source flow/layout_views.tcl
set threads 8
if {[info exists ::env(LAYOUT_THREADS)]} {
  set threads $::env(LAYOUT_THREADS)
}
set_thread_count $threads
set layers M2-M5
if {[info exists ::env(HELD_LAYERS)]} {
  set layers $::env(HELD_LAYERS)
}
set report [file rootname $::env(HELD_OUT)].drc.rpt
if {[info exists ::env(HELD_REPORT)]} {
  set report $::env(HELD_REPORT)
}

read_def $::env(HELD_DEF)
set block [ord::get_db_block]

# The changed nets must be the only regular nets, and unrouted
set changed {}
set file [open $::env(HELD_NETS)]
foreach line [split [read $file] "\n"] {
  set name [string trim [lindex [split $line "#"] 0]]
  if {$name ne ""} {
    lappend changed $name
  }
}
close $file
set faults 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "held_route: net $name is not in the design"
    incr faults
  } elseif {[$net isSpecial] || [$net getWire] ne "NULL"} {
    puts "held_route: net $name is special or already wired"
    incr faults
  }
}
set regular 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr regular
  }
}
if {$regular != [llength $changed]} {
  puts "held_route: $regular regular nets, but [llength $changed] changed nets"
  incr faults
}
if {$faults} {
  error "held_route: the scratch DEF does not match HELD_NETS"
}

# Every held shape, to see after routing that none moved
proc held_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        lappend shapes "[$net getName] [$box getViaXY] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return $shapes
}
set held_before [held_shapes $block]
puts "held_route: [llength $changed] nets to route, [llength $held_before] held shapes, layers $layers, $threads threads"

# Route the changed nets alone
# No Liberty is read, so the routers run without timing.
set_routing_layers -signal $layers -clock $layers
global_route -critical_nets_percentage 0 -verbose
detailed_route -output_drc $report -verbose 1

# Count what is left
detailed_route -check_only -output_drc $report
set violations [detailed_route_num_drvs]
set wiring [check_wiring]
set unrouted 0
foreach name $changed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    puts "held_route: net $name has no wiring"
    incr unrouted
  }
}
set moved [expr {[held_shapes $block] ne $held_before}]
puts "held_route: [expr {[llength $changed] - $unrouted}] of [llength $changed] nets routed, $violations violations, $wiring wiring faults, held shapes [expr {$moved ? "MOVED" : "unchanged"}]"

write_def $::env(HELD_OUT)
puts "held_route: wrote $::env(HELD_OUT) in [expr {[clock seconds] - $start}] s"
if {$unrouted || $violations || $wiring || $moved} {
  error "held_route: routing left faults"
}
