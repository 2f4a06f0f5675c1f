# ECO 2 on the spare cells of the base

source flow/platform.tcl
read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set out_dir $::env(ECO2_DIR)

# Net of an edit list entry
# pin:INST/PIN and old:pin:INST/PIN name the base's net on that pin, as it
# stood before any edit; net:NAME is a net of the ECO, made on first use;
# port:NAME the net behind the port's input buffer, since no logic may meet
# a port directly.
set old_nets [dict create]
proc eco2_net {spec} {
  set block [ord::get_db_block]
  set old [regsub {^old:} $spec {} spec]
  set kind [lindex [split $spec :] 0]
  set name [join [lrange [split $spec :] 1 end] :]
  if {$kind eq "net"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    return $net
  }
  if {$kind eq "port"} {
    set loads [[[$block findBTerm $name] getNet] getITerms]
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
      error "eco2: port $name has no input buffer of its own"
    }
    return [[$buffer findITerm Y] getNet]
  }
  if {$kind ne "pin"} {
    error "eco2: cannot read $spec"
  }
  if {[dict exists $::old_nets $name]} {
    return [dict get $::old_nets $name]
  }
  set iterm [eco2_iterm $name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco2: $spec has no net"
  }
  dict set ::old_nets $name $net
  return $net
}

proc eco2_iterm {name} {
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco2: no instance for $name"
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

# Reconnect one pin, noting both nets as changed
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed [$net getName] $net
}

# Edit list procedures
set changed [dict create]
set used {}
proc eco2_gate {spare connections} {
  set cell [[ord::get_db_block] findInst $spare]
  if {$cell eq "NULL" || ![string match spare_* $spare]} {
    error "eco2: $spare is no spare cell"
  }
  foreach {pin spec} $connections {
    set net [eco2_net $spec]
    reconnect [$cell findITerm $pin] $net
  }
  lappend ::used $spare
}

proc eco2_flop {spare data} {
  set cell [[ord::get_db_block] findInst $spare]
  if {$cell eq "NULL" || ![string match spare_*_flop_* $spare]} {
    error "eco2: $spare is no spare flop"
  }
  reconnect [$cell findITerm D] [eco2_net $data]
  dict set ::changed [[[$cell findITerm QN] getNet] getName] [[$cell findITerm QN] getNet]
  lappend ::used $spare
}

proc eco2_rewire {pin spec} {
  set net [eco2_net $spec]
  reconnect [eco2_iterm [string range $pin [string length pin:] end]] $net
}

# Note every pin's net before the edits
# An old: entry must see the net that the pin held in the base, whatever
# edit came first.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      dict set old_nets "[$inst getName]/[[$iterm getMTerm] getName]" [$iterm getNet]
    }
  }
}
set cells_before [llength [$block getInsts]]
source $::env(ECO2_EDITS)
puts "eco2: [llength $used] spare cells used, [dict size $changed] nets changed"
if {[llength [$block getInsts]] != $cells_before} {
  error "eco2: the edits changed the number of cells"
}

# Leave no net without a driver
# A spare input had a tie cell of its own, so a tie net that lost its load
# keeps only its tie cell, with no wiring, as an unused output would.
set freed 0
set unloaded [open $out_dir/unloaded_nets.txt w]
dict for {name net} $changed {
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 0 &&
      [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict unset changed $name
    puts $unloaded $name
    incr freed
  }
}
close $unloaded
puts "eco2: $freed tie cells left driving no load"
dict for {name net} $changed {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$drivers != 1 && [llength [$net getBTerms]] == 0} {
    error "eco2: net $name has $drivers drivers"
  }
  if {$loads == 0} {
    puts "eco2: net $name drives nothing after the edits"
  }
}

# Write the patched layout and the changed nets
# The changed nets lose their wiring, which the held routing gives back.
set list [open $out_dir/changed_nets.txt w]
dict for {name net} [lsort -stride 2 -index 0 $changed] {
  puts $list $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $list
write_def $out_dir/patched.def
puts "eco2: wrote the patched layout with [dict size $changed] nets to route"
