# Global and detailed routing

source flow/corners.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/clock_match.tcl
read_db $layout_dir/6_cts.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]
set reports $layout_dir/reports
file mkdir $reports
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Keep signals and clocks on M2 to M7
# M8 and M9 carry only the supply mesh. M1 holds the cell pins and rails and
# gives the global router no tracks.
set_routing_layers -signal M2-M7 -clock M2-M7

# Route globally and judge the overflow
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack "global route"

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
source flow/first_stage.tcl
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slack "global route repaired" $reports/route_global_paths.rpt

# Fill the rows before detailed routing
# Fill that goes in after routing can break spacing to the wires. Each flavor
# needs fillers of its own implant beside it.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose
global_connect
check_supplies $block

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set extraction [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics {*}$extraction -for_timing
report_corner_slack "detailed route"

# Match the two trees again on extracted wires
# The core tree has more wire on non-default rules than the control tree, and
# comes out about 20 ps faster once routed than the M5 estimate said.
match_control_clock BUFx12_ASAP7_75t_L routed

# Repair on extracted wires
# Hold at FF comes out a few ps worse on extracted wires than on the global
# routes, so the routed design is repaired once more and routed again. Cells
# stay where they are, so that no first-stage cell leaves its lane.
repair_routed_timing -hold_margin 3 -extract_args $extraction -repair_args -skip_cell_moves

# Route once more after the last extraction, which drops the router's patches
detailed_route

# Count what the router left
detailed_route -check_only -output_drc $reports/route_drc.rpt
puts "routing: [detailed_route_num_drvs] violations, [check_wiring] wiring faults"
check_antennas -report_file $reports/route_antennas.rpt
global_connect
check_supplies $block

# Write the routed design
write_db $layout_dir/7_route.odb
write_def $layout_dir/7_route.def

# Time the extracted design at both corners
extract_parasitics {*}$extraction -for_timing
report_corner_slack "routed" $reports/route_worst_paths.rpt
report_clock_arrivals $reports/route_clock_tree.rpt
