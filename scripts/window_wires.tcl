# Window register wires

source flow/layout_views.tcl
read_def $::env(WINDOW_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set limit 25.0

# Decode a net's routed wire into segments and vias
# A node is x,y,layer. A path that starts on another path's segment joins it
# there, so segments are split at every node that lies on them.
proc wire_graph {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set segments {}
  set vias {}
  set nodes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      set node [list $x $y $layer]
      lappend nodes $node
      if {$last ne ""} {
        lappend segments [list $layer {*}[lrange $last 0 1] $x $y]
      }
      set last $node
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      if {$op == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      lassign $last x y
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      lappend vias [list $x $y $bottom $top]
      lappend nodes [list $x $y $bottom] [list $x $y $top]
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
      set last [list $x $y $layer]
    }
  }

  # Split segments at the nodes on them and join the pieces
  set edges [dict create]
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    set cuts [list [list $x1 $y1] [list $x2 $y2]]
    foreach node $nodes {
      lassign $node x y node_layer
      if {$node_layer eq $layer && $x >= min($x1, $x2) && $x <= max($x1, $x2) && \
          $y >= min($y1, $y2) && $y <= max($y1, $y2) && ($x1 == $x2 || $y1 == $y2)} {
        lappend cuts [list $x $y]
      }
    }
    set axis [expr {$x1 == $x2 ? 1 : 0}]
    set cuts [lsort -unique -integer -index $axis $cuts]
    for {set i 1} {$i < [llength $cuts]} {incr i} {
      lassign [lindex $cuts [expr {$i - 1}]] ax ay
      lassign [lindex $cuts $i] bx by
      set length [expr {abs($bx - $ax) + abs($by - $ay)}]
      dict lappend edges [list $ax $ay $layer] [list [list $bx $by $layer] $length]
      dict lappend edges [list $bx $by $layer] [list [list $ax $ay $layer] $length]
    }
  }
  foreach via $vias {
    lassign $via x y bottom top
    dict lappend edges [list $x $y $bottom] [list [list $x $y $top] 0]
    dict lappend edges [list $x $y $top] [list [list $x $y $bottom] 0]
  }
  return $edges
}

# List the nodes that lie on a pin's shapes
proc pin_nodes {iterm edges} {
  set found {}
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set rect [$box getBox]
      $transform apply $rect
      dict for {node -} $edges {
        lassign $node x y node_layer
        if {$node_layer eq $layer && $x >= [$rect xMin] && $x <= [$rect xMax] && \
            $y >= [$rect yMin] && $y <= [$rect yMax]} {
          lappend found $node
        }
      }
    }
  }
  return $found
}

# Shortest distances from a set of nodes, and the edge that reached each node
proc wire_distances {edges sources} {
  set distance [dict create]
  set previous [dict create]
  set queue {}
  foreach node $sources {
    dict set distance $node 0
    lappend queue [list 0 $node]
  }
  while {[llength $queue] > 0} {
    set queue [lsort -integer -index 0 $queue]
    lassign [lindex $queue 0] here node
    set queue [lrange $queue 1 end]
    if {$here > [dict get $distance $node]} {
      continue
    }
    foreach edge [dict get $edges $node] {
      lassign $edge next length
      set there [expr {$here + $length}]
      if {![dict exists $distance $next] || $there < [dict get $distance $next]} {
        dict set distance $next $there
        dict set previous $next $node
        lappend queue [list $there $next]
      }
    }
  }
  return [list $distance $previous]
}

# Measure the wire from a driver pin to the first-stage pins of its net
# Buffers that repair put in the way are followed to the pins behind them. The
# scan input of the next flop in the chain is no part of the first stage.
proc first_stage_wire {driver} {
  set net [$driver getNet]
  set edges [wire_graph $net]
  if {[dict size $edges] == 0} {
    return [list 0.0 0.0 0 "no routed wire"]
  }
  lassign [wire_distances $edges [pin_nodes $driver $edges]] distance previous
  set tree [dict create]
  set total 0
  set longest 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set reach ""
    foreach node [pin_nodes $iterm $edges] {
      if {[dict exists $distance $node] && ($reach eq "" || [dict get $distance $node] < [dict get $distance $reach])} {
        set reach $node
      }
    }
    if {$reach eq ""} {
      return [list 0.0 0.0 $sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not reached"]
    }
    set behind 0
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lassign [first_stage_wire [$inst findITerm Y]] behind_total behind_longest behind_sinks fault
      if {$fault ne ""} {
        return [list 0.0 0.0 $sinks $fault]
      }
      if {$behind_sinks == 0} {
        continue
      }
      set total [expr {$total + $behind_total}]
      set behind $behind_longest
      incr sinks $behind_sinks
    } else {
      incr sinks
    }
    set longest [expr {max($longest, [dict get $distance $reach] + $behind)}]
    for {set node $reach} {[dict exists $previous $node]} {set node [dict get $previous $node]} {
      set parent [dict get $previous $node]
      if {![dict exists $tree "$parent $node"]} {
        dict set tree "$parent $node" 1
        set total [expr {$total + [dict get $distance $node] - [dict get $distance $parent]}]
      }
    }
  }
  return [list $total $longest $sinks ""]
}

# Check every window register
set report_file $::env(WINDOW_REPORT)
set report [open $report_file w]
puts $report [format "%-4s %-4s %10s %10s %6s %10s %10s  %s" lane bit x_um y_um sinks wire_um path_um status]
set count 0
set failed 0
set longest_wire 0.0
foreach inst [$block getInsts] {
  if {![regexp {lane\\?\[(\d+)\\?\]\.(?:[^.]+\.)*window_q\\?\[(\d+)\\?\]} [$inst getName] -> lane bit]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [first_stage_wire [$inst findITerm QN]] total longest sinks fault
  set wire [expr {$total / $dbu}]
  set status pass
  if {$fault ne "" || $sinks == 0 || $wire > $limit} {
    set status FAIL
    incr failed
    if {$fault ne ""} {
      puts "window wires: FAIL lane $lane bit $bit, $fault"
    } else {
      puts [format "window wires: FAIL lane %d bit %d, %.2f um of wire to %d first-stage pins" $lane $bit $wire $sinks]
    }
  }
  puts $report [format "%-4d %-4d %10.3f %10.3f %6d %10.2f %10.2f  %s" $lane $bit \
    [expr {$x / $dbu}] [expr {$y / $dbu}] $sinks $wire [expr {$longest / $dbu}] $status]
  set longest_wire [expr {max($longest_wire, $wire)}]
  incr count
  if {$count % 50 == 0} {
    puts "window wires: $count registers measured"
  }
}
close $report

# Summary
if {$count == 0} {
  error "window wires: no window register found in $::env(WINDOW_DEF)"
}
puts [format "window wires: %d registers, longest %.2f um, limit %.1f um, report in %s" \
  $count $longest_wire $limit $report_file]
if {$failed > 0} {
  error "window wires: $failed of $count registers fail"
}
puts "window wires: PASS"
