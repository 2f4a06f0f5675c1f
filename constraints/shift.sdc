# Scan shift mode

# Clocks
# The tester runs both clock pins at 100 MHz in phase.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axil_clk -period 10000 [get_ports axil_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they take a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Hold every flop in shift and every clock gate open through its test enable
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival axil_clk]

# Scan chains
# The tester gets a fifth of the shift period on each side.
set_input_delay {*}$core_outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Functional ports
# Their paths stop at the scan muxes, but the ports keep the functional
# budgets so that no port is left untimed.
set_input_delay {*}$core_outside -max 380 [get_ports {s_axis_* rst_n}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_axis_* rst_n}]
set_output_delay {*}$core_outside -max 380 [get_ports m_axis_*]
set_output_delay {*}$core_outside -min 0 [get_ports m_axis_*]
set axil_inputs [get_ports {s_axil_* axil_rst_n} -filter "direction == input"]
set axil_outputs [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$axil_outside -max 940 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 940 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs
