# Pin regions by edge

set core_box [[ord::get_db_block] getCoreArea]
set core_uy [expr {[$core_box yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set pin_macros [find_macros [ord::get_db_block]]

# Pixel input north of the delay line, pixel output north of the level-1 memories
set dly_top [expr {[lindex [macro_box [dict get $pin_macros u_dly0]] 3] + 1.0}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $dly_top $core_uy] \
  -pin_names [get_ports s_axis_*]
set east_top [expr {[lindex [macro_box [dict get $pin_macros u_lvl_a]] 3] + 1.0}]
set_io_pin_constraint -region [format "right:%.3f-%.3f" $east_top $core_uy] \
  -pin_names [get_ports m_axis_*]

# Control port, clocks and resets on the north edge
set_io_pin_constraint -region "top:*" \
  -pin_names [get_ports {s_axil_* clk axil_clk rst_n axil_rst_n}]
