# Timing excerpt for the run record

source flow/corners.tcl
source flow/checks.tcl
read_db $layout_dir/8_final.odb
set ::clock_tree_built 1
set parasitics $::env(EXCERPT_PARASITICS)
foreach corner {ss ff} {
  read_spef -corner $corner $parasitics/[string toupper $corner].spef
}
read_constraints $::env(EXCERPT_SDC)
set_propagated_clock [all_clocks]
set mode $::env(EXCERPT_MODE)

# Print one line a path
proc path_lines {title paths} {
  puts "excerpt: $title"
  if {![llength $paths]} {
    error "excerpt: no path for $title"
  }
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "  %8.1f ps  %s -> %s" [get_property $path slack] $start $end]
  }
}

# Worst paths of the mode
# The constraints count in ps, so slack prints in ps.
foreach corner {ss ff} {
  foreach delay {max min} {
    set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 5 -sort_by_slack]
    path_lines "$mode $corner $delay, five worst" [lrange $paths 0 4]
  }
}

# Crossings between the two clocks, register to register
set core_clock_pins [all_registers -clock [get_clocks clk] -clock_pins]
set axil_clock_pins [all_registers -clock [get_clocks axil_clk] -clock_pins]
set core_data_pins [all_registers -clock [get_clocks clk] -data_pins]
set axil_data_pins [all_registers -clock [get_clocks axil_clk] -data_pins]
foreach corner {ss ff} {
  foreach delay {max min} {
    path_lines "$mode $corner $delay, clk to axil_clk registers" \
      [find_timing_paths -corner $corner -path_delay $delay -from $core_clock_pins -to $axil_data_pins -group_path_count 3 -sort_by_slack]
    path_lines "$mode $corner $delay, axil_clk to clk registers" \
      [find_timing_paths -corner $corner -path_delay $delay -from $axil_clock_pins -to $core_data_pins -group_path_count 3 -sort_by_slack]
  }
}

# Hold at every macro input
set macro_inputs {}
foreach inst [get_cells -filter "ref_name =~ fakeram*" *] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![string match */clk [get_full_name $pin]]} {
      lappend macro_inputs $pin
    }
  }
}
foreach corner {ff ss} {
  set paths [find_timing_paths -corner $corner -path_delay min -to $macro_inputs -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  puts "excerpt: $mode $corner min, macro inputs [llength $macro_inputs]"
  path_lines "$mode $corner min, three worst macro inputs" [lrange $paths 0 2]
}
# Settling of scan_en
# Both modes hold scan_en by case analysis, so its own budget is measured here
# with the case lifted and the pin timed from clk with no outside delay.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock clk [get_ports scan_en]
  foreach corner {ss ff} {
    foreach delay {max min} {
      path_lines "$mode $corner $delay, scan_en with no outside delay" \
        [find_timing_paths -corner $corner -path_delay $delay -from [get_ports scan_en] -group_path_count 3 -sort_by_slack]
    }
  }
}
# Worst paths through the cells that an ECO added
# The added cells are those of the final database that the released final
# DEF does not place.
if {[info exists ::env(EXCERPT_RELEASED_DEF)]} {
  set released {}
  set def [open $::env(EXCERPT_RELEASED_DEF)]
  while {[gets $def line] >= 0} {
    if {[regexp {^\s*- (\S+) \S+ .*\+ (PLACED|FIXED)} $line -> name]} {
      dict set released $name 1
    }
  }
  close $def
  if {![dict size $released]} {
    error "excerpt: no placed component in $::env(EXCERPT_RELEASED_DEF)"
  }
  set eco_pins {}
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [dict exists $released [$inst getName]]} {
      continue
    }
    incr added
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {![get_property $pin is_register_clock]} {
        lappend eco_pins $pin
      }
    }
  }
  puts "excerpt: $mode, [dict size $released] released components, $added cells added, [llength $eco_pins] of their pins"
  if {!$added} {
    error "excerpt: no cell added to the released layout"
  }
  foreach {corner delay} {ss max ff min} {
    path_lines "$mode $corner $delay, five worst through added cells" \
      [lrange [find_timing_paths -corner $corner -path_delay $delay -through $eco_pins -group_path_count 5 -sort_by_slack] 0 4]
  }
}

# Paths into the clock gates' enables, and scan hops between gated and free flops
# OpenSTA passes no edge through a gate whose test enable is held at 1, so the
# shift mode is timed here with scan_en free, as the section above leaves it.
if {[info exists ::env(EXCERPT_GATES)]} {
  set block [ord::get_db_block]
  set enables {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend enables [get_pins [$inst getName]/ENA]
    }
  }
  puts "excerpt: $mode, [llength $enables] clock gate enables"
  if {$mode eq "func"} {
    foreach {corner delay} {ss max ss min ff max ff min} {
      path_lines "$mode $corner $delay, three worst into gate enables" \
        [lrange [find_timing_paths -corner $corner -path_delay $delay -to $enables -group_path_count 3 -sort_by_slack] 0 2]
    }
  }

  # Tell a flop behind a gate from one on a free leaf
  proc gated_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        return 0
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        return 1
      }
      set net [[$driver findITerm A] getNet]
    }
    return 0
  }

  # Walk back from a scan input through buffers to the flop that drives it
  proc scan_source {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set master [[$driver getMaster] getName]
      if {[string match SDF* $master]} {
        return $driver
      }
      if {![regexp {^(BUF|HB|INV)} $master]} {
        return ""
      }
      set net [[$driver findITerm A] getNet]
    }
    return ""
  }

  if {$mode eq "shift"} {
    set hops {}
    set flops 0
    foreach inst [$block getInsts] {
      if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
      }
      incr flops
      set source [scan_source [[$inst findITerm SI] getNet]]
      if {$source ne "" && [gated_clock $source] != [gated_clock $inst]} {
        lappend hops [get_pins [$inst getName]/SI]
      }
    }
    puts "excerpt: $mode, [llength $hops] of $flops scan hops between a gated and a free flop"
    if {![llength $hops]} {
      error "excerpt: no scan hop between a gated and a free flop"
    }
    foreach corner {ff ss} {
      path_lines "$mode $corner min, three worst hops between gated and free flops" \
        [lrange [find_timing_paths -corner $corner -path_delay min -to $hops -group_path_count 3 -sort_by_slack] 0 2]
    }
  }
}
puts "excerpt: done"
