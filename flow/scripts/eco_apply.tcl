# Timing ECO on the routed database, second session: apply the planned swaps
#
# Each swap exchanges a cell for another threshold-voltage flavour of the same footprint and pins, so the
# placement and the wires stay as routed, with the router's patches.

source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_stage 5_2_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

set applied 0
proc eco_swap { name master target } {
  set inst [get_cells -quiet $name]
  if { [llength $inst] != 1 } {
    error "ECO: no instance $name"
  }
  set current [get_property $inst ref_name]
  if { $current != $master } {
    error "ECO: $name is $current, the plan expected $master"
  }
  set new [$::db findMaster $target]
  if { $new == "NULL" } {
    error "ECO: no master $target"
  }
  set old [$::db findMaster $master]
  if { [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] } {
    error "ECO: $master and $target differ in size"
  }
  replace_cell $inst [lindex [get_lib_cells */$target] 0]
  if { [get_property $inst ref_name] != $target } {
    error "ECO: $name could not take $target"
  }
  incr ::applied
}
source $build_dir/eco_changes.tcl
puts "ECO: $applied swaps applied"

save_stage 5_3_eco
save_picture 5_3_eco

# Report with extracted parasitics
annotate_layout $build_dir/5_3_eco.spef
report_stage 5_3_eco
