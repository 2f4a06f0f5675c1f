# Synthesis script

set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# Read the slow LVT cells, then the SRAM macros
# The first library sets the units, so the macros, which count in ns, come last.
foreach lib $::env(SYNTH_LIBERTY) {
  read_liberty $lib
}

# Bar every flop without a scan twin, so only DFFHQN remains for the scan swap.
# The scan flops themselves come in after the floorplan, and the weak cells
# stay barred as the platform bars them for layout.
set_dont_use {DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Read the RTL
read_rtl -top $top {*}$::env(SYNTH_RTL)

# Keep every module for a split of the cells by module
if {$::env(SYNTH_BY_MODULE) ne ""} {
  set_keep_hierarchy -all
}

# Keep registers by name and polarity
# Sign-off pairs the netlist with the RTL register by register, so constant,
# equal and complementary registers must all stay as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

# Name the reset ports
if {[llength $::env(SYNTH_RESETS)]} {
  set_reset_inputs $::env(SYNTH_RESETS)
}

# Read the functional constraints and the synthesis margin
foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc
}

# Keep the instantiated clock gates
# Without this, a gate whose enable is tied high could be swept away.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Turn load enables into clock gates
# Only the clock-gated revision sets the least bank width. Each bank gets the
# library's integrated gate on its own load condition, a synchronous reset
# included, and the gate's test enable is tied low for the scan stage to
# connect.
set gate_bits [expr {[info exists ::env(SYNTH_CLOCK_GATE_BITS)] ? $::env(SYNTH_CLOCK_GATE_BITS) : ""}]
if {$gate_bits ne ""} {
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE_CELL) -min_bits $gate_bits
}

# Build
synthesize -stages $out_dir/stages
if {$gate_bits ne ""} {
  write_hints $out_dir/hints
}

# Write the netlist and reports
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_cell_usage > $out_dir/modules.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

# Count cells, flops and areas
set cells 0
set buffers 0
set ties 0
set flops 0
set gates 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[get_property $cell is_buffer]} {
    incr buffers
  }
  if {[string match TIE* $name]} {
    incr ties
  }
  if {[string match DFF* $name] || [string match SDF* $name]} {
    incr flops
  }
  if {[string match ICG* $name]} {
    incr gates
  }
}
set logic [expr {$cells - $buffers - $ties}]
set summary [format "%s: %d cells (%d without buffers and ties), %d flops, %d clock gates, cell area %.1f um2, %d macros of %.1f um2" \
  $top $cells $logic $flops $gates $cell_area $macros $macro_area]
set channel [open $out_dir/summary.txt w]
puts $channel $summary
close $channel
puts "synthesis: $summary"
