# Control clock delay

# Add or take out buffers at the control clock's root until the mean arrival
# at its registers lies within half a buffer of the core clock's at SS
# Every path between the two clocks already carries their 25 ps at the pins,
# so the trees must not add a difference of their own. On a routed design
# each change is routed and extracted at once, so that the next round sees it.
proc match_control_clock {clock_buffer stage} {
  global platform
  set block [ord::get_db_block]
  set core_mean [mean_register_arrival clk ss]
  set control_mean [mean_register_arrival axil_clk ss]
  set step 20.0
  for {set round 0} {$round < 12} {incr round} {
    set lag [expr {$core_mean - $control_mean}]
    puts [format "clock match: clk %.1f ps, axil_clk %.1f ps at ss" $core_mean $control_mean]
    if {abs($lag) < $step / 2} {
      return
    }
    if {$stage eq "routed"} {
      global_route -start_incremental
      remove_fillers
    }
    if {$lag > 0} {
      insert_buffer -net [[$block findBTerm axil_clk] getNet] -buffer_cell $clock_buffer \
        -buffer_name axil_clk_delay -net_name axil_clk_delayed
    } else {
      set delays {}
      foreach inst [$block getInsts] {
        if {[string match axil_clk_delay* [$inst getName]]} {
          lappend delays [$inst getName]
        }
      }
      if {[llength $delays] == 0} {
        puts "clock match: no delay buffer left to take out"
        return
      }
      remove_buffers [lindex [lsort $delays] 0]
    }
    detailed_placement
    if {$stage eq "routed"} {
      filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
      global_connect
      global_route -end_incremental
      detailed_route
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    } else {
      estimate_parasitics -placement
    }
    set previous $control_mean
    set control_mean [mean_register_arrival axil_clk ss]
    set step [expr {max(abs($control_mean - $previous), 1.0)}]
  }
}
