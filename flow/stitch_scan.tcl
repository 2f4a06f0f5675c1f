# Scan stitch by location

set block [ord::get_db_block]
set chain_limit 500

# Find the net's driving instance pin, or the port that drives it
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none {}]
}

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind ne "pin"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Tell a flop that samples a port through buffers only
proc samples_port {inst} {
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return 1
    }
    if {$kind ne "pin" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return 0
}

# Sort the scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "cannot trace the clock of [$inst getName] to a port"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $x $y $inst]
}

# Share the chains out by flop count
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName]]} {
    set x [[[lindex [$bterm getBPins] 0] getBBox] xMin]
    lappend chain_ports [list $x [lindex [regexp -inline {\d+} [$bterm getName]] 0]]
  }
}
set chain_total [llength $chain_ports]
set chains_of [dict create]
set used 0
dict for {port flops} $domains {
  set count [expr {([llength $flops] + $chain_limit - 1) / $chain_limit}]
  dict set chains_of $port $count
  incr used $count
}
if {$used > $chain_total} {
  error "$used chains of at most $chain_limit flops are needed, $chain_total exist"
}
for {} {$used < $chain_total} {incr used} {
  set longest ""
  set most 0.0
  dict for {port flops} $domains {
    set length [expr {double([llength $flops]) / [dict get $chains_of $port]}]
    if {$length > $most} {
      set most $length
      set longest $port
    }
  }
  dict incr chains_of $longest
}

# Cut each domain into strips by x, and run up the west half of a strip and down the east half
set chains {}
dict for {port flops} $domains {
  set flops [lsort -integer -index 0 $flops]
  set count [dict get $chains_of $port]
  set total [llength $flops]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set order [concat [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]
    set members [lmap entry $order {lindex $entry 2}]

    # A synchronizer's first stage must not end a chain, so it moves to the front.
    set tail [lindex $members end]
    if {[samples_port $tail]} {
      set members [linsert [lrange $members 0 end-1] 0 $tail]
    }
    lappend chains [list [lindex $order 0 0] $port $members]
  }
}

# Match chains to scan pins west to east
set chains [lsort -integer -index 0 $chains]
set chain_ports [lsort -integer -index 0 $chain_ports]

# Wire each chain from scan_in through SI and QN to scan_out
set report [open $layout_dir/scan_chains.rpt w]
puts $report [format "%-5s %-9s %5s  %-40s %s" chain clock flops first last]
set tie_net [$block findNet scan_tie_lo]
foreach chain $chains port_entry $chain_ports {
  lassign $chain - clock members
  set index [lindex $port_entry 1]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $source
  }
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source
    set source [[$inst findITerm QN] getNet]
  }

  # Replace the tie on scan_out, keeping its port buffer
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set out_net [$scan_out getNet]
  lassign [net_driver $out_net] kind driver
  if {$kind eq "pin" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $source
  } else {
    if {$kind eq "pin"} {
      $driver disconnect
    }
    $scan_out connect $source
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
  }
  puts $report [format "%-5d %-9s %5d  %-40s %s" $index $clock [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report

# Remove ties left without loads
foreach inst [$block getInsts] {
  if {![regexp {^TIE} [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
  }
}

# Summary
dict for {port flops} $domains {
  puts [format "scan: %s %d flops in %d chains" $port [llength $flops] [dict get $chains_of $port]]
}
puts "chains in $layout_dir/scan_chains.rpt"
