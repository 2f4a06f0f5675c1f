# Flow checks

# Read an SDC in which every object query must match something
# A query that matches nothing is only a warning in the timer, so each query
# command is wrapped for the read and stops the run instead.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query strict_$query
    proc $query {args} "
      set found \[strict_$query {*}\$args\]
      if {\[llength \$found\] == 0 && \"-quiet\" ni \$args} {
        error \"$query \$args matches nothing in $file\"
      }
      return \$found
    "
  }
  catch {read_sdc $file} message options
  foreach query $queries {
    rename $query {}
    rename strict_$query $query
  }
  return -options $options $message
}

# Stop on an unconstrained endpoint, an unclocked register or a loop
proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints]} {
    error "the constraints leave endpoints unconstrained or registers unclocked"
  }
  puts "constraints: every endpoint constrained"
}

# Stop on an instance whose supply pin is not on a supply net
proc check_supplies {block} {
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins are not connected, such as [lrange $open 0 4]"
  }
  puts "supplies: every supply pin connected"
}

# Stop on a macro that is rotated or leaves the core
proc check_macros {block} {
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
      error "macro [$inst getName] is not upright: [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] leaves the core"
    }
  }
  puts "macros: upright and inside the core"
}
