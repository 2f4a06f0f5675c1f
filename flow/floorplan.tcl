# Floorplan

source flow/platform.tcl
source flow/checks.tcl
read_verilog $::env(NETLIST)
link_design callanderine_ltm
read_constraints $::env(FUNC_SDC)
source $::env(OUTLINE)

# Size the die around the core
# Margins of 20 sites and 5 rows keep the die at the core's aspect of 1.25.
set margin_x 1.080
set margin_y 1.350
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]
set die_ux [expr {$core_ux + $margin_x}]
set die_uy [expr {$core_uy + $margin_y}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, %d rows" $die_ux $die_uy \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [llength [$block getRows]]]

# Find the macros by name
source flow/macros.tcl
set macro_inst [find_macros $block]
foreach name $macro_names {
  set master [[dict get $macro_inst $name] getMaster]
  set width($name) [expr {[$master getWidth] / double($dbu)}]
  set height($name) [expr {[$master getHeight] / double($dbu)}]
}

# Delay line against the west edge
# u_dly1 and u_dly2 stand back to back, so each channel holds the pins of one side.
# A channel is its rows plus a halo on each side, and one site more for the row cut to snap.
set channel_rows 14.0
set halo 1.0
set site_width 0.054
set channel [expr {$channel_rows + 2 * $halo + 2 * $site_width}]
set x $core_lx
set location(u_dly0) [list $x south MY]
set x [expr {$x + $width(u_dly0) + $channel}]
set location(u_dly1) [list $x south R0]
set x [expr {$x + $width(u_dly1)}]
set location(u_dly2) [list $x south MY]
set x [expr {$x + $width(u_dly2) + $channel}]
set location(u_win0) [list $x south MY]

# Level memories against the east edge, pins facing west
set x [expr {$core_ux - $width(u_lvl_b)}]
set location(u_lvl_b) [list $x south R0]
set location(u_lvl_a) [list $x [list above u_lvl_b] R0]

# Level-2 memory in the north band, a channel west of the level-1 column
# The corner above u_lvl_a keeps the output registers, whatever the core height.
set x [expr {$core_ux - $width(u_lvl_a) - $channel - $width(u_lvl_c)}]
set location(u_lvl_c) [list $x north R0]

# Place on the M4 track grid
# The macro pins sit 0.060 um above a multiple of 0.048 um from the origin, so the
# origin steps by the M4 pitch and is rounded into the core.
set pitch_m4 0.048

# Leave ten M4 pitches between stacked macros
# The lowest pin of a fakeram lies 0.048 um above its edge, and its wire then
# breaks M4 spacing to the obstruction of the macro below.
set stack_gap [expr {10 * $pitch_m4}]
foreach name {u_dly0 u_dly1 u_dly2 u_win0 u_lvl_b u_lvl_a u_lvl_c} {
  lassign $location($name) x where orientation
  switch [lindex $where 0] {
    south { set y [expr {ceil($core_ly / $pitch_m4) * $pitch_m4}] }
    north { set y [expr {floor(($core_uy - $height($name)) / $pitch_m4) * $pitch_m4}] }
    above { set y [expr {[lindex [macro_box [dict get $macro_inst [lindex $where 1]]] 3] + $stack_gap}] }
  }
  set inst [dict get $macro_inst $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "%-8s %-18s %-3s %8.3f %8.3f %8.3f %8.3f" $name [[$inst getMaster] getName] \
    [$inst getOrient] {*}[macro_box $inst]]
}

check_macros $block

# Cut rows under the macros and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Scan pins in pairs along the south edge
set m5 [[$block getTech] findLayer M5]
set pin_width [expr {[$m5 getWidth] / double($dbu)}]
set track_pitch 0.048
set track_offset 0.012
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
    incr chain_count
  }
}
set slot [expr {$core_width / $chain_count}]
for {set i 0} {$i < $chain_count} {incr i} {
  set center [expr {$core_lx + ($i + 0.5) * $slot}]
  foreach {port offset} [list scan_in\[$i\] -0.5 scan_out\[$i\] 0.5] {
    set x [expr {$track_offset + round(($center + $offset - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $port -layer M5 -location [list $x 0.1] -pin_size [list $pin_width 0.2] \
      -force_to_die_boundary
  }
}
set x [expr {$track_offset + round(($core_lx + $core_width / 2 + 0.25 * $slot - $track_offset) / $track_pitch) * $track_pitch}]
place_pin -pin_name scan_en -layer M5 -location [list $x 0.1] -pin_size [list $pin_width 0.2] \
  -force_to_die_boundary

# Other pins by edge
source flow/pin_regions.tcl
place_pins -hor_layers M4 -ver_layers M5

write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
