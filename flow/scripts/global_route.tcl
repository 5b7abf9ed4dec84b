# Global routing

source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_stage 4_1_cts
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

# Route
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints $::env(SDC_FILE)
report_stage 5_1_grt_before_repair

# Repair slew, setup and hold with global routing parasitics, then route the changes
# A level may set a slew margin, because the extracted layout can show more slew than these estimates.
set design_args {}
if { [info exists ::env(SLEW_MARGIN)] } {
  lappend design_args -slew_margin $::env(SLEW_MARGIN)
}
proc repair_and_reroute { design_args } {
  repair_design {*}$design_args
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
  tighten_input_hold
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0
  restore_input_hold
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::build_dir/reports/5_1_congestion_repair.rpt
}
repair_and_reroute $design_args

# Repair again on the new routes
# Hold buffers, legalization and the rerouted nets took 20 ps of setup in run 32 after the first repair had met its
# margin, so the estimate is read again and the repair runs once more before detailed routing.
estimate_parasitics -global_routing
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage 5_1_grt_first_repair
repair_and_reroute $design_args
global_connect
check_placement -verbose

# Report
estimate_parasitics -global_routing
report_stage 5_1_grt
report_vt_share
write_guides $build_dir/route.guide
save_stage 5_1_grt
