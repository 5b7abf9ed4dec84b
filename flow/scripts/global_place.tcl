# Global placement

source [file dirname [info script]]/load.tcl
load_stage 2_4_pin_place
source $::env(FASTROUTE_TCL)

# Give tie cells one load each
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# Keep the scan enable out of placement's timing and buffering
# Placement would buffer its thousands of loads as one long chain. It gets a tree of its own once the flip-flops
# are placed. The scan ports' nets are kept unbuffered too, because the chains are stitched to them.
set scan_nets [get_nets {scan_en scan_in* scan_out*}]
set_dont_touch $scan_nets
set_false_path -from [get_ports scan_en]

# Place for timing and routability
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven
unset_path_exceptions -from [get_ports scan_en]
unset_dont_touch $scan_nets

# Stitch the scan chains by placement
source [file dirname [info script]]/scan.tcl
scan_stitch $build_dir/scan_chains.json
scan_enable_tree scan_en

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design -verbose
global_connect

# Stop on unmatched constraints, unconstrained endpoints, illegal macros and unconnected supplies
check_flow_integrity 0

report_stage 3_1_global_place
save_stage 3_1_global_place
