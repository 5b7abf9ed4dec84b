# Flat netlist read-back

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
set reports $::env(FLAT_REPORTS)
set started [clock seconds]
set failures {}
file mkdir $reports

proc progress { message } {
  puts [format "flat_netlist %s %s %4d s  %s" $::mode $::corner [expr { [clock seconds] - $::started }] $message]
}

# Capture a report as text, also into a file
proc capture { file script } {
  sta::redirect_string_begin
  set status [catch { uplevel 1 $script } message]
  set text [sta::redirect_string_end]
  if { $status } {
    error $message
  }
  if { $file ne "" } {
    set channel [open $::reports/$file w]
    puts -nonewline $channel $text
    close $channel
  }
  return $text
}

# Read a figure from a report, or stop
proc parse { text pattern what } {
  if { ![regexp -line -- $pattern $text -> value] } {
    error "unparsed report: no $what in\n[string range $text 0 400]"
  }
  return $value
}

# Check every input
foreach name {FLAT_NETLIST FLAT_SDC FLAT_TOP_SPEF FLAT_PARTITION_SPEF} {
  if { ![file readable $::env($name)] } {
    error "missing input: $::env($name)"
  }
}

# Read the libraries of the corner
# The platform suppresses the kit's warning about timing groups on output ports.
suppress_msg 1212
set_cmd_units -time ps -capacitance fF
foreach library $::env(FLAT_LIBERTY) {
  if { ![file readable $library] } {
    error "missing input: $library"
  }
  read_liberty $library
}
progress "read [llength $::env(FLAT_LIBERTY)] libraries"

# Link the flat netlist
read_verilog $::env(FLAT_NETLIST)
link_design $top
set instances {}
foreach instance [get_cells *] {
  if { [get_property $instance ref_name] eq $partition } {
    if { [$instance is_leaf] } {
      error "$top links $partition as a leaf cell, not as the module of [file tail $::env(FLAT_NETLIST)]"
    }
    lappend instances [get_full_name $instance]
  }
}
if { [llength $instances] != $::env(FLAT_INSTANCES) } {
  error "$top links [llength $instances] instances of $partition, $::env(FLAT_INSTANCES) expected"
}
set leaves [sta::network_leaf_instance_count]
progress "linked $top with [llength $instances] instances of $partition ([join $instances { }]), $leaves leaf cells"

# Read the parasitics of each level
# The partition's file is read once for each instance.
proc read_parasitics { } {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $::instances {
    read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
  }
}

read_parasitics
progress "read parasitics of $top and of [llength $instances] partition instances"

# Read the flat constraints
read_sdc $::env(FLAT_SDC)
progress "read [file tail $::env(FLAT_SDC)]"

# Read the parasitics again
# Once the constraints have asked for a clock arrival, the timer keeps each net's reduced model, which a later
# set_load does not reach. A second read makes every load of the constraints count. The timing is updated
# first, because OpenSTA adds a second read to the first when nothing was timed between them.
capture "" { report_worst_slack -max }
read_parasitics
progress "read parasitics again after the constraints"

# Report setup and hold
set text [capture "" { report_worst_slack -max -digits 1 }]
set setup [parse $text {^worst slack max (\S+)} "worst setup slack"]
set text [capture "" { report_worst_slack -min -digits 1 }]
set hold [parse $text {^worst slack min (\S+)} "worst hold slack"]
set text [capture "" { report_tns -max -digits 1 }]
set setup_tns [parse $text {^tns max (\S+)} "setup TNS"]
set text [capture "" { report_tns -min -digits 1 }]
set hold_tns [parse $text {^tns min (\S+)} "hold TNS"]
foreach {figure value} [list "setup slack" $setup "hold slack" $hold] {
  if { ![string is double -strict $value] } {
    lappend failures "$figure is $value: no constrained path"
  } elseif { $value < 0 } {
    lappend failures "$figure $value ps"
  }
}
progress "setup WNS $setup ps (TNS $setup_tns), hold WNS $hold ps (TNS $hold_tns)"

# Write the worst paths
capture setup_endpoints.rpt {
  report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
}
capture setup_paths.rpt {
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1
}
capture hold_endpoints.rpt {
  report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
}
capture hold_paths.rpt {
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1
}

# Count unannotated nets
# A driver without a load (an unused input port or a dangling output) has no extracted net, so it is listed
# apart and not counted.
proc has_load { pin } {
  set pins [$pin connected_pin_iterator]
  set loaded 0
  while { [$pins has_next] } {
    set other [$pins next]
    if { [$other is_load] && ([$other is_leaf] || [$other is_top_level_port]) } {
      set loaded 1
    }
  }
  $pins finish
  return $loaded
}

set text [capture parasitic_annotation.rpt { report_parasitic_annotation -report_unannotated }]
set listed [parse $text {^Found (\d+) unannotated drivers} "unannotated driver count"]
set partial [parse $text {^Found (\d+) partially unannotated drivers} "partially unannotated driver count"]
set unannotated 0
set unloaded 0
set section ""
foreach line [split $text "\n"] {
  if { [regexp {^Found \d+ (partially )?unannotated} $line -> partially] } {
    set section [expr { $partially eq "" ? "unannotated" : "partial" }]
  } elseif { $section eq "unannotated" && [regexp {^ (\S.*)$} $line -> name] } {
    set pin [sta::find_pin $name]
    if { $pin ne "NULL" && ![has_load $pin] } {
      incr unloaded
    } else {
      incr unannotated
    }
  }
}
if { $unannotated + $unloaded != $listed } {
  error "unparsed report: $listed unannotated drivers counted, [expr { $unannotated + $unloaded }] listed"
}
if { $unannotated || $partial } {
  lappend failures "$unannotated unannotated and $partial partially annotated nets"
}
set annotation "$unannotated unannotated, $partial partially annotated, $unloaded drivers without a load"
progress "parasitics: $annotation"

# Count unconstrained endpoints
# check_setup prints nothing for a clean design, and one warning line with the count otherwise. Only functional
# mode is held to none. In shift mode scan_en at 1 disables the clock arcs of the clock gates, so the registers
# behind them launch nothing and most scan inputs are left untimed, in the partition alone as well; the count is
# only reported there.
set text [capture unconstrained.rpt { check_setup -verbose -unconstrained_endpoints }]
set unconstrained 0
if { [string trim $text] ne "" } {
  set unconstrained [parse $text {(\d+) unconstrained endpoints?} "unconstrained endpoint count"]
}
if { $unconstrained && $mode eq "func" } {
  lappend failures "$unconstrained unconstrained endpoints"
}
progress "$unconstrained unconstrained endpoints"

# Write the summary
set verdict [expr { [llength $failures] ? "FAIL" : "PASS" }]
set channel [open $::env(FLAT_SUMMARY) w]
puts $channel "mode $mode"
puts $channel "corner $corner"
puts $channel "netlist [file tail $::env(FLAT_NETLIST)]"
puts $channel "constraints [file tail $::env(FLAT_SDC)]"
puts $channel "partition_instances [join $instances { }]"
puts $channel "leaf_cells $leaves"
puts $channel "setup_slack_ps $setup"
puts $channel "setup_tns_ps $setup_tns"
puts $channel "hold_slack_ps $hold"
puts $channel "hold_tns_ps $hold_tns"
puts $channel "annotation $annotation"
puts $channel "unconstrained_endpoints $unconstrained"
puts $channel "seconds [expr { [clock seconds] - $started }]"
foreach failure $failures {
  puts $channel "failure $failure"
}
puts $channel "result $verdict"
close $channel
progress "$verdict[expr { [llength $failures] ? ": [join $failures {; }]" : "" }]"
exit [expr { $verdict eq "PASS" ? 0 : 1 }]
