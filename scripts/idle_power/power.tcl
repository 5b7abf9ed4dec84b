# Standard-cell power of one activity window

# Read the typical corner and both levels
foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design wau_top
read_sdc $::env(POWER_SDC)

# Read the parasitics of the final layout, the partition's once for each copy
if { $::env(POWER_SPEF_TOP) != "" } {
  read_spef $::env(POWER_SPEF_TOP)
  foreach partition [get_cells -filter "ref_name == wau_partition" *] {
    read_spef -path [get_full_name $partition] $::env(POWER_SPEF_PARTITION)
  }
}

# Annotate the window's activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# Sum the power of kit cells and of macros
set scene [sta::cmd_scene]
set cells_mw 0.0
set macros_mw 0.0
set cells 0
set macros 0
set others 0
foreach inst [get_cells -hierarchical *] {
  if { [get_property $inst is_hierarchical] } {
    continue
  }
  set ref [get_property $inst ref_name]
  set milliwatts [expr { 1e3 * [lindex [sta::instance_power $inst $scene] 3] }]
  if { [string match *_ASAP7_75t_* $ref] } {
    set cells_mw [expr { $cells_mw + $milliwatts }]
    incr cells
  } elseif { $ref in $::env(POWER_MACROS) } {
    set macros_mw [expr { $macros_mw + $milliwatts }]
    incr macros
  } else {
    incr others
  }
}
puts [format "POWER cells %d %.6f" $cells $cells_mw]
puts [format "POWER macros %d %.6f" $macros $macros_mw]
puts [format "POWER others %d" $others]
