# Timing view of one corner

source flow/corners.tcl
source flow/checks.tcl
read_db $layout_dir/8_final.odb
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set corner $::env(VIEW_CORNER)

# Apply the timer settings of the views
source $::env(VIEW_HOOK)

# Extract and write the model
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
puts [format "view %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
set top [[ord::get_db_block] getName]
write_timing_model -corner $corner -library_name ${top}_$corner -cell_name $top $::env(VIEWS_DIR)/${top}_$corner.lib
