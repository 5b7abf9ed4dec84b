# Final database and views

source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_stage 5_3_eco
set_propagated_clock [all_clocks]

# Write the layout and the netlist
set results $::env(RESULTS_DIR)
file mkdir $results
write_db $build_dir/final.odb.partial
file rename -force $build_dir/final.odb.partial $build_dir/final.odb
write_def $results/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $build_dir/final.v
