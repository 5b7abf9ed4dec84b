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

# Write the clock latency of the registers at this corner
# The timing model gives the top only the shortest and longest clock path inside, so the mean latency of the
# registers, from the clock pin with extracted parasitics, is written beside it for the top's tree to balance
# against. The registers are the sequential cells with a CLK pin other than the clock gates, which are no sinks
# of the tree; the memories have views of their own and are left out too.
set latencies {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] \
    || [$inst findITerm CLK] == "NULL" } {
    continue
  }
  lappend latencies [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}
if { ![llength $latencies] } {
  error "no register clock pins found for the clock latency of corner $corner"
}
set sorted [lsort -real $latencies]
set sum 0.0
foreach latency $latencies {
  set sum [expr { $sum + $latency }]
}
set stream [open $build_dir/$::env(DESIGN_NAME)_clock_$corner.txt w]
puts $stream "# Register clock latency from the clock pin (ps), corner $corner, extracted parasitics;\
  written by flow/scripts/abstract.tcl"
puts $stream [format "registers %d" [llength $latencies]]
puts $stream [format "mean %.1f" [expr { $sum / [llength $latencies] }]]
puts $stream [format "min %.1f" [lindex $sorted 0]]
puts $stream [format "max %.1f" [lindex $sorted end]]
close $stream

# Write the spread between the shortest and the longest clock-to-output path of each output
# The timing model has one clock-to-output arc for each output, and OpenSTA writes the longest path into it at every
# corner, so hold at the top would be timed from the slow path. The difference of the two arrivals, for a rising
# and a falling output, is written beside the model; scripts/finish_views.py lowers the arcs of the fast view by
# it, since the fast corner is where hold binds.
# The model is written without the constraints' timing derates, which the top applies to its arcs itself, so the
# spread is read without them too.
unset_timing_derate
set stream [open $build_dir/$::env(DESIGN_NAME)_$corner.min_shift.tsv w]
puts $stream "# Shortest minus longest clock-to-output arrival (ps), corner $corner, extracted parasitics;\
  written by flow/scripts/abstract.tcl"
puts $stream "# port\trise\tfall"
set shifted 0
set filtered 0
# Only paths launched by registers count, as in the model, which sets the input delays aside. A search from all
# registers takes seconds for each output, so the plain worst path is read first, and the filtered search is run
# only where that path starts at an input port.
set launch [all_registers -clock_pins]
proc port_arrival { port kind edge from } {
  set options [expr { $from == {} ? {} : [list -from $from] }]
  set ends [find_timing_paths -path_delay $kind {*}$options -${edge}_to $port -group_path_count 1]
  if { [llength $ends] != 1 } {
    return {}
  }
  set path_end [lindex $ends 0]
  set start [get_property $path_end startpoint]
  # An input port belongs to the top instance, which has no name.
  set register [expr { [get_full_name [$start instance]] != "" }]
  return [list [expr { [$path_end data_arrival_time] * 1e12 }] $register]
}
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set shifts {}
  foreach edge {rise fall} {
    set arrivals {}
    foreach kind {min max} {
      set found [port_arrival $port $kind $edge {}]
      if { [llength $found] && ![lindex $found 1] } {
        set found [port_arrival $port $kind $edge $launch]
        incr filtered
      }
      if { ![llength $found] } {
        break
      }
      lappend arrivals [lindex $found 0]
    }
    if { [llength $arrivals] == 2 } {
      lappend shifts [format %.3f [expr { [lindex $arrivals 0] - [lindex $arrivals 1] }]]
    } else {
      lappend shifts -
    }
  }
  if { $shifts != {- -} } {
    puts $stream "$name\t[join $shifts \t]"
    incr shifted
  }
}
close $stream
puts "Clock-to-output spread written for $shifted outputs, $filtered searches from the registers alone"

# Write the timing model of this corner
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $build_dir/$::env(DESIGN_NAME)_$corner.lib

# Write the layout abstract once
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $build_dir/$::env(DESIGN_NAME).lef
}
