# Port path slacks

# Open the facts file of a session
proc open_facts {path args} {
  set ::out [open $path w]
  foreach {kind value} $args {
    fact $kind $value
  }
}

proc fact {args} {
  puts $::out [join $args \t]
}

# Give the ports of an interface group
proc group_ports {group} {
  switch $group {
    pixel_in {return [get_ports s_axis_* -filter "direction == input"]}
    pixel_out {return [get_ports m_axis_* -filter "direction == output"]}
    axil_in {return [get_ports s_axil_* -filter "direction == input"]}
    axil_out {return [get_ports s_axil_* -filter "direction == output"]}
    reset_in {return [get_ports {rst_n axil_rst_n}]}
    scan_in {return [get_ports scan_in*]}
    scan_out {return [get_ports scan_out*]}
  }
  error "no port group $group"
}

# Record the worst setup and hold slack of every port of the groups
# A port with no timed path (an unread input, a constant output) is recorded
# as none, so that both timings must agree on it too.
proc record_port_slacks {label groups} {
  foreach group $groups {
    set ports [group_ports $group]
    if {[llength $ports] == 0} {
      error "no port in $group"
    }
    set side [expr {[string match *_in $group] ? "-from" : "-to"}]
    foreach {delay check} {max setup min hold} {
      set worst ""
      set timed 0
      foreach port $ports {
        set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -sort_by_slack]
        set name [get_full_name $port]
        if {[llength $ends] == 0} {
          fact port $group $check $name none -
          continue
        }
        set end [lindex $ends 0]
        set slack [sta::time_sta_ui [$end slack]]
        set endpoint [get_full_name [$end pin]]
        fact port $group $check $name [format %.3f $slack] $endpoint
        incr timed
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $name $endpoint]
        }
      }
      if {$worst eq ""} {
        error "no $check path through any port of $group"
      }
      lassign $worst slack name endpoint
      puts [format "%s: %-9s %-5s worst %8.2f ps at %s (path end %s), %d ports timed" \
        $label $group $check $slack $name $endpoint $timed]
    }
  }
}
