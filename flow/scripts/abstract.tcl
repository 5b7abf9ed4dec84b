# Partition abstract

source [file dirname [info script]]/load.tcl
set corner $::env(SESSION_CORNERS)
read_libraries
read_db $build_dir/final.odb
set_flow_environment

# Read the constraints without their driving cells
# The timing model would count the driving cell of an input into every arc from it, and the top times its own
# drivers into the model.
set ::clock_tree_built 1
rename set_driving_cell constraint_driving_cell
proc set_driving_cell { args } { }
read_constraints $::env(SDC_FILE)
rename set_driving_cell {}
rename constraint_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Annotate the extracted parasitics after the constraints, whose loads would otherwise be timed without them
annotate_layout $build_dir/abstract_$corner.spef

# Write the timing model of this corner
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $build_dir/$::env(DESIGN_NAME)_$corner.lib

# Write the layout abstract once
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $build_dir/$::env(DESIGN_NAME).lef
}
