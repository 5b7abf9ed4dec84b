# Final database and views
# The stage reads the last ECO stage of its level (FINISH_FROM, set by the Makefile).

source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_stage $::env(FINISH_FROM)
set_propagated_clock [all_clocks]

# Write the layout and the netlist
set results $::env(RESULTS_DIR)
file mkdir $results
write_db $build_dir/final.odb.partial
file rename -force $build_dir/final.odb.partial $build_dir/final.odb
write_def $results/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $build_dir/final.v
