# Functional mode of the 1.1875 GHz grade

# Clocks
create_clock -name clk -period 842 [get_ports clk]
create_clock -name axil_clk -period 1684 [get_ports axil_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The SoC delivers the two clock pins up to 25 ps apart either way, so every
# path between the clocks carries that skew on top of its uncertainty.
set_clock_uncertainty -from clk -to axil_clk -setup 55
set_clock_uncertainty -from clk -to axil_clk -hold 33
set_clock_uncertainty -from axil_clk -to clk -setup 55
set_clock_uncertainty -from axil_clk -to clk -hold 33

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they take a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Scan shift is off in this mode
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
# Every port faces a register of a neighbouring block or of the scan tester
# through a short wire, so a small LVT buffer drives each input and each
# output sees about one such buffer and its wire.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival axil_clk]

# Pixel input
set_input_delay {*}$core_outside -max 380 [get_ports s_axis_*]
set_input_delay {*}$core_outside -min 0 [get_ports s_axis_*]

# Pixel output
set_output_delay {*}$core_outside -max 380 [get_ports m_axis_*]
set_output_delay {*}$core_outside -min 0 [get_ports m_axis_*]

# AXI4-Lite slave
set axil_inputs [get_ports s_axil_* -filter "direction == input"]
set axil_outputs [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$axil_outside -max 940 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 940 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs

# Resets
# Each reset comes from a flop of its own domain and gets half of its clock period.
set_input_delay {*}$core_outside -max 421 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$axil_outside -max 842 [get_ports axil_rst_n]
set_input_delay {*}$axil_outside -min 0 [get_ports axil_rst_n]

# Scan ports
# The chains are idle here, but scan_out is driven by real flops once stitched,
# so both get half a core period to leave no port untimed.
set_input_delay {*}$core_outside -max 421 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 421 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
