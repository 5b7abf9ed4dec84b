# Clock insertion delay and skew

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set parasitics $::env(CLOCK_PARASITICS)
set started [clock seconds]

proc progress { message } {
  puts [format "clock_report %s %s %4d s  %s" $::level $::corner [expr { [clock seconds] - $::started }] $message]
}

# Check every input
set inputs [concat $::env(CLOCK_LIBERTY) $::env(CLOCK_SDC) $::env(CLOCK_DB) $::env(CLOCK_NETLIST) \
  $::env(CLOCK_LEF)]
if { [string match *.spef $parasitics] } {
  lappend inputs $parasitics
}
foreach input $inputs {
  if { ![file readable $input] } {
    error "missing input: $input"
  }
}

# Read the libraries of the corner
suppress_message STA 1212
set_cmd_units -time ps -capacitance fF
foreach library $::env(CLOCK_LIBERTY) {
  read_liberty $library
}

# Read the design
# read_db replaces the whole database, so the LEF views are read only for a netlist.
if { $::env(CLOCK_DB) ne "" } {
  read_db $::env(CLOCK_DB)
  set source $::env(CLOCK_DB)
} else {
  foreach lef $::env(CLOCK_LEF) {
    read_lef $lef
  }
  read_verilog $::env(CLOCK_NETLIST)
  link_design $level
  set source $::env(CLOCK_NETLIST)
}
set block [ord::get_db_block]
if { [$block getName] ne $level } {
  error "$source holds [$block getName], not $level"
}
progress "read $source"

# Read or estimate the parasitics
if { [string match *.spef $parasitics] } {
  read_spef $parasitics
} elseif { $parasitics eq "estimate" } {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
progress "parasitics: [expr { $parasitics eq "" ? "none" : $parasitics }]"

# Read the constraints with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Drop the derates
# The constraints derate every cell and net for OCV. Without them the figures are the tree's own delays.
unset_timing_derate
progress "read [file tail $::env(CLOCK_SDC)]"

# Time the design
report_worst_slack -max -digits 1

# Find the edge on which a sink pin captures
proc active_edge { pin } {
  set edge rise
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while { [$edges has_next] } {
    set arc [$edges next]
    if { [$arc role] in {"Reg Clk to Q" "Latch En to Q" setup hold} } {
      set edge [[lindex [$arc timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $edge
}

# Find the latest arrival of each clock at a pin, against the clock's own edge
proc arrivals { pin edge } {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark] } {
      continue
    }
    set time [expr { [$path arrival] - [[sta::find_clock $clock] time [expr { $mark eq "^" ? "rise" : "fall" }]] }]
    if { ![dict exists $found $clock] || $time > [lindex [dict get $found $clock] 0] } {
      dict set found $clock [list $time $path]
    }
  }
  $paths finish
  return $found
}

# Collect the sinks
# Sinks are the clock pins of registers, including those behind clock gates, and the clock pins of macros.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if { [get_property [$pin liberty_port] is_register_clock] } {
    dict set sinks [get_full_name $pin] $pin
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if { [$pin liberty_port] ne "NULL" && [get_property [$pin liberty_port] is_clock] } {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
}
progress "[dict size $sinks] clock pins of registers and macros"

# Measure each sink
# A sink's stages are the cells on its clock path. A stage that is neither a buffer nor an inverter counts as
# a clock gate.
set measured {}
set unclocked {}
set tree_cells {}
set sink_file [open $::env(CLOCK_SINKS) w]
puts $sink_file "clock\tkind\tgated\tstages\tlatency_ps\tpin"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source_pin [lindex [$clock sources] 0]
  set source_arrival 0.0
  set at_source [arrivals $source_pin rise]
  if { [dict exists $at_source $name] } {
    set source_arrival [lindex [dict get $at_source $name] 0]
  }
  dict set measured $name source [get_full_name $source_pin]
  dict set measured $name source_ps [sta::time_sta_ui $source_arrival]
}
set latencies {}
dict for {label pin} $sinks {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  set kind [expr { [$master isBlock] ? "macro" : "register" }]
  set found [arrivals $pin [active_edge $pin]]
  if { ![dict size $found] } {
    lappend unclocked $label
    puts $sink_file [format "-\t%s\t-\t-\t-\t%s" $kind $label]
    continue
  }
  dict for {name entry} $found {
    lassign $entry time path
    set stages 0
    set gated 0
    foreach step [$path pins] {
      if { ![$step is_driver] || [$step is_top_level_port] } {
        continue
      }
      incr stages
      set cell [[$step instance] liberty_cell]
      if { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
        dict set tree_cells [get_full_name [$step instance]] 1
      } else {
        set gated 1
      }
    }
    set latency [expr { [sta::time_sta_ui $time] - [dict get $measured $name source_ps] }]
    dict lappend latencies [list $name $kind] $latency
    if { $kind eq "register" } {
      dict lappend latencies [list $name [expr { $gated ? "gated" : "free" }]] $latency
    }
    puts $sink_file [format "%s\t%s\t%d\t%d\t%.1f\t%s" $name $kind $gated $stages $latency $label]
  }
}
close $sink_file
progress "measured [expr { [dict size $sinks] - [llength $unclocked] }] sinks, [llength $unclocked] without a clock"

# Summarize each clock
proc spread { values } {
  if { ![llength $values] } {
    return [list 0 - - - -]
  }
  set sorted [lsort -real $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list [llength $values] [format %.1f $low] [format %.1f $mean] [format %.1f $high] \
    [format %.1f [expr { $high - $low }]]]
}

set failures {}
set report [open $::env(CLOCK_REPORT) w]
puts $report "level $level"
puts $report "corner $corner"
puts $report "input $source"
puts $report "parasitics [expr { $parasitics eq "" ? "none" : $parasitics }]"
puts $report "arrivals late (max) at each pin, without the constraints' OCV derates"
puts $report "tree_cells [dict size $tree_cells]"
puts $report [format "%-8s %-10s %7s %8s %8s %8s %8s" clock sinks count min mean max skew]
dict for {name figures} $measured {
  foreach kind {register gated free macro} {
    set values($kind) [expr { [dict exists $latencies [list $name $kind]] ? [dict get $latencies [list $name $kind]] : {} }]
    lassign [spread $values($kind)] count low mean high skew
    puts $report [format "%-8s %-10s %7d %8s %8s %8s %8s" $name $kind $count $low $mean $high $skew]
  }
  lassign [spread [concat $values(register) $values(macro)]] total low mean high skew
  puts $report [format "%-8s %-10s %7d %8s %8s %8s %8s" $name all $total $low $mean $high $skew]
  puts $report "$name source [dict get $figures source] arrival [format %.1f [dict get $figures source_ps]] ps"
  if { !$total } {
    lappend failures "clock $name has no sinks"
  }
}
puts $report "unclocked [llength $unclocked]"
foreach label [lrange $unclocked 0 19] {
  puts $report "unclocked_pin $label"
}
if { ![dict size $tree_cells] } {
  puts $report "tree none: no buffer or inverter drives a clock sink, so the clocks are ideal in this database"
}
foreach failure $failures {
  puts $report "failure $failure"
}
set verdict [expr { [llength $failures] ? "FAIL" : "PASS" }]
puts $report "seconds [expr { [clock seconds] - $started }]"
puts $report "result $verdict"
close $report
progress "$verdict[expr { [llength $failures] ? ": [join $failures {; }]" : "" }]"
exit [expr { $verdict eq "PASS" ? 0 : 1 }]
