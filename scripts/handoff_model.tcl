# Block model timing in a wrapper

set set_dir $::env(HANDOFF_DIR)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set facts $::env(CHECK_FACTS)
set flat_facts $::env(CHECK_FLAT_FACTS)
set work $::env(CHECK_WORK)
set top callanderine_ltm

# Read the port driver's library and the block's model
source scripts/handoff_libraries.tcl
read_kit_library INVBUF LVT $corner
read_liberty $set_dir/${top}_$corner.lib
read_verilog $::env(CHECK_WRAPPER)
link_design ${top}_wrapper

# Read the reference pins' clock arrivals from the flat timing of this corner
set arrivals [dict create]
set in [open $flat_facts r]
while {[gets $in line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "reference"} {
    lassign $fields - clock pin early late
    dict set arrivals $pin [dict create min $early max $late]
  }
}
close $in
if {[dict size $arrivals] == 0} {
  error "no reference pin arrival in $flat_facts"
}

# Fold each reference pin's arrival into the port budgets
# The flat timing counts an input's budget from the clock's arrival at the
# reference pin, late for setup and early for hold, and an output's budget back
# from it. The model's checks and arcs count from its own clock pin, so each
# input budget grows by that arrival and each output budget shrinks by it.
# The lines that name the block's inner cells are left out. The global derates
# stay, because the model's clock-to-output arcs are written without them.
set sdc [open $set_dir/${top}_$mode.sdc r]
set lines {}
set folded 0
foreach line [split [read $sdc] \n] {
  if {[regexp {^current_design|get_lib_cells|get_cells|get_pins|get_nets} $line] && ![regexp {reference_pin} $line]} {
    continue
  }
  if {[regexp {^set_(input|output)_delay (\S+) (.*) -(min|max) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
      $line -> direction value before side middle pin after]} {
    if {![dict exists $arrivals $pin]} {
      error "no arrival for the reference pin $pin"
    }
    set arrival [dict get $arrivals $pin $side]
    set value [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    set line [format "set_%s_delay %.4f %s -%s %s%s" $direction $value $before $side $middle $after]
    incr folded
  }
  lappend lines $line
}
close $sdc
if {$folded == 0} {
  error "no port budget with a reference pin in $set_dir/${top}_$mode.sdc"
}
set wrapper_sdc $work/wrapper_${mode}_$corner.sdc
set file [open $wrapper_sdc w]
puts $file [join $lines \n]
close $file
read_sdc $wrapper_sdc
puts "handoff model $mode $corner: $folded port budgets folded into $wrapper_sdc"

source scripts/handoff_ports.tcl
open_facts $facts corner $corner mode $mode

# Port paths of the groups that the mode budgets
record_port_slacks "handoff model $mode $corner" $::env(CHECK_GROUPS)
fact end
close $out
