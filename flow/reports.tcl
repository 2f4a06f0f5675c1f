# Stage reports

# Give the rise arrival at a clock pin, midway between early and late
proc clock_pin_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Give the mean arrival at a clock's registers, clock gates and macros left out
proc mean_register_arrival {clock scene} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set lib_cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {[string match ICG* $lib_cell] || [string match fakeram* $lib_cell]} {
      continue
    }
    set time [clock_pin_arrival $pin $scene]
    if {$time ne ""} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Print latency and skew of every clock at every corner, for registers and macros apart
# Clock gates are left out, because their own latency is set by the registers behind them.
proc report_clock_arrivals {{file ""}} {
  set lines {}
  lappend lines [format "%-9s %-6s %-9s %6s %8s %8s %8s %8s" clock corner sinks count min mean max skew]
  set macro_lines {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[string match fakeram* [get_property [get_lib_cells -of_objects $cell] name]]} {
        lappend macros $pin
      } elseif {![string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
        lappend registers $pin
      }
    }
    foreach scene [get_scenes] {
      set scene_name [get_name $scene]
      foreach {kind pins} [list registers $registers macros $macros] {
        set times {}
        foreach pin $pins {
          set time [clock_pin_arrival $pin $scene_name]
          if {$time ne ""} {
            lappend times $time
          }
        }
        if {[llength $times] == 0} {
          continue
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend lines [format "%-9s %-6s %-9s %6d %8.1f %8.1f %8.1f %8.1f" \
          $clock_name $scene_name $kind [llength $times] $low $mean $high [expr {$high - $low}]]
        if {$kind eq "registers"} {
          set register_mean($clock_name,$scene_name) $mean
        } else {
          foreach pin $pins time $times {
            lappend macro_lines [format "%-9s %-6s %-60s %8.1f %+8.1f" $clock_name $scene_name \
              [get_full_name $pin] $time [expr {$time - $register_mean($clock_name,$scene_name)}]]
          }
        }
      }
    }
  }
  lappend lines "" [format "%-9s %-6s %-60s %8s %8s" clock corner "macro clock pin" arrival "to mean"]
  set lines [concat $lines $macro_lines]
  foreach line $lines {
    puts $line
  }
  if {$file ne ""} {
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
  }
}

# Print setup and hold at each corner, and keep the worst paths
proc report_corner_slack {stage {file ""}} {
  foreach scene {ss ff} {
    puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $stage $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  if {$file ne ""} {
    report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 >> $file
  }
}
