# Port path slacks

# Record the worst setup and hold slack of every port of the four interfaces
# A port with no timed path (an unread input, a constant output) is recorded
# as none, so that both timings must agree on it too.
proc record_port_slacks {label} {
  set groups [list \
    pixel_in -from [get_ports s_axis_* -filter "direction == input"] \
    pixel_out -to [get_ports m_axis_* -filter "direction == output"] \
    axil_in -from [get_ports s_axil_* -filter "direction == input"] \
    axil_out -to [get_ports s_axil_* -filter "direction == output"]]
  foreach {group side ports} $groups {
    if {[llength $ports] == 0} {
      error "no port in $group"
    }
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
