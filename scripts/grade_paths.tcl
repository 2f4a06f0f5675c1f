# Failing path classes of a layout at another grade's clocks
#
# Reads a final database with the sign-off's parasitics of the same layout, a
# placed database with parasitics estimated from placement (no
# PATHS_PARASITICS), or a synthesized netlist with ideal clocks and no wires
# (PATHS_NETLIST), and the
# constraints named in PATHS_SDC, then sorts every endpoint with less than
# PATHS_MARGIN ps of setup slack at SS (and every hold miss at FF) into classes
# by start and end register, with indices folded to '*'. The constraints count
# in ps, so slack prints in ps.

source flow/corners.tcl
source flow/checks.tcl
if {[info exists ::env(PATHS_NETLIST)]} {
  read_verilog $::env(PATHS_NETLIST)
  link_design $::env(PATHS_TOP)
  read_constraints $::env(PATHS_SDC)
} elseif {![info exists ::env(PATHS_PARASITICS)]} {
  read_db $::env(PATHS_DB)
  read_constraints $::env(PATHS_SDC)
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_db $::env(PATHS_DB)
  set ::clock_tree_built 1
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(PATHS_PARASITICS)/[string toupper $corner].spef
  }
  read_constraints $::env(PATHS_SDC)
  set_propagated_clock [all_clocks]
}
set margin $::env(PATHS_MARGIN)

# A register or port name with its indices and the flop suffix folded
proc path_class_name {pin} {
  set name [get_full_name $pin]
  regsub {/[A-Z]+$} $name {} name
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

proc report_classes {title paths limit} {
  array set count {}
  array set worst {}
  set total 0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack >= $limit} {
      continue
    }
    incr total
    if {$slack < 0} {
      incr failing
    }
    set key "[path_class_name [get_property $path startpoint]] -> [path_class_name [get_property $path endpoint]]"
    if {![info exists count($key)]} {
      set count($key) [list 0 0]
      set worst($key) $slack
    }
    lassign $count($key) below fails
    incr below
    if {$slack < 0} {
      incr fails
    }
    set count($key) [list $below $fails]
    if {$slack < $worst($key)} {
      set worst($key) $slack
    }
  }
  puts "paths: $title: $total endpoints below $limit ps, $failing failing"
  puts [format "paths:   %8s  %6s  %6s  %s" worst failing below class]
  foreach key [lsort -command [list compare_worst [array get worst]] [array names worst]] {
    lassign $count($key) below fails
    puts [format "paths:   %8.1f  %6d  %6d  %s" $worst($key) $fails $below $key]
  }
}

proc compare_worst {pairs a b} {
  array set worst $pairs
  if {$worst($a) < $worst($b)} { return -1 }
  if {$worst($a) > $worst($b)} { return 1 }
  return [string compare $a $b]
}

set setup [find_timing_paths -corner ss -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $margin -sort_by_slack]
report_classes "ss setup" $setup $margin
set hold [find_timing_paths -corner ff -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]
report_classes "ff hold" $hold 0
puts "paths: worst setup [format %.1f [get_property [lindex $setup 0] slack]] ps"
puts "paths: done"
