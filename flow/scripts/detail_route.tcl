# Detailed routing

source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_stage 5_1_grt
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

# Route
detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt -output_maze $build_dir/maze.log \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $build_dir/reports/5_2_antennas.rpt

# Fill the empty sites
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Save before extraction, which drops the router's patches
save_stage 5_2_route
save_picture 5_2_route

# Report with extracted parasitics
annotate_layout $build_dir/5_2_route.spef
report_stage 5_2_route
