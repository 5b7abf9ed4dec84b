# Flat timing of both levels

set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set block $::env(FLAT_BLOCK)
set reports $::env(FLAT_REPORTS)
set with_parasitics [expr { $::env(FLAT_TOP_SPEF) ne "" }]
set ideal_clocks $::env(FLAT_IDEAL_CLOCKS)
set started [clock seconds]
set failures {}
file mkdir $reports

proc progress { message } {
  puts [format "flat_timing %s %4d s  %s" $::corner [expr { [clock seconds] - $::started }] $message]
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
foreach name {FLAT_TOP_NETLIST FLAT_BLOCK_NETLIST FLAT_SDC FLAT_BLOCK_SDC FLAT_TOP_SPEF FLAT_BLOCK_SPEF} {
  if { $::env($name) ne "" && ![file readable $::env($name)] } {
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

# Link the top with the partition netlist
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BLOCK_NETLIST)
link_design $top
set instances {}
foreach instance [get_cells *] {
  if { [get_property $instance ref_name] eq $block } {
    if { [$instance is_leaf] } {
      error "$top links $block as a leaf cell, not as the netlist [file tail $::env(FLAT_BLOCK_NETLIST)]"
    }
    lappend instances [get_full_name $instance]
  }
}
if { ![llength $instances] } {
  error "$top has no instance of $block"
}
progress "linked $top with [llength $instances] instances of $block: [join $instances { }]"

# Read the parasitics of each level
proc read_parasitics { } {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $::instances {
    read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
  }
}

if { $with_parasitics } {
  read_parasitics
  progress "read parasitics of $top and of [llength $instances] partition instances"
} else {
  progress "no parasitics read (development mode)"
}

# Read the top constraints
set ::clock_tree_built [expr { !$ideal_clocks }]
read_sdc $::env(FLAT_SDC)
if { !$ideal_clocks } {
  set_propagated_clock [all_clocks]
}

# Add the partition's memory derates
# The top's constraints derate only the memories of the top, so the partition's own derates on its memories
# are taken from its constraints, which give them only a typical view.
set derates 0
if { $::env(FLAT_BLOCK_SDC) ne "" } {
  set channel [open $::env(FLAT_BLOCK_SDC)]
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^\s*set_timing_derate\s.*get_lib_cells} $line] } {
      eval $line
      incr derates
    }
  }
  close $channel
}
progress "read [file tail $::env(FLAT_SDC)] and $derates memory derates, clocks [expr { $ideal_clocks ? {ideal} : {propagated} }]"

# Read the parasitics again
# Once the constraints have asked for a clock arrival, the timer keeps each net's reduced model, which a later
# set_load does not reach. A second read makes every load of the constraints count. The timing is updated
# first, because OpenSTA adds a second read to the first when nothing was timed between them.
if { $with_parasitics } {
  capture "" { report_worst_slack -max }
  read_parasitics
  progress "read parasitics again after the constraints"
}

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
progress "setup $setup ps (TNS $setup_tns), hold $hold ps (TNS $hold_tns)"

# Write the worst paths
capture setup_endpoints.rpt {
  report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
}
capture setup_paths.rpt {
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
capture hold_endpoints.rpt {
  report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
}
capture hold_paths.rpt {
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# Time the paths across the partition boundary
# Every pin of a partition instance is a hierarchical pin of the flat design. A pin whose net reaches the clock
# pin of a cell is left out, so only data paths count.
proc carries_clock { pin } {
  set pins [$pin connected_pin_iterator]
  set clock 0
  while { [$pins has_next] } {
    set other [$pins next]
    if { [$other is_leaf] && [sta::is_clock $other] } {
      set clock 1
    }
  }
  $pins finish
  return $clock
}

set boundary {}
set boundary_setup INF
set boundary_hold INF
set channel [open $reports/boundary_paths.rpt w]
foreach instance $instances {
  foreach direction {input output} {
    set pins {}
    foreach pin [get_pins $instance/*] {
      if { [get_property $pin direction] eq $direction && ![carries_clock $pin] } {
        lappend pins $pin
      }
    }
    if { ![llength $pins] } {
      continue
    }
    foreach {side delay} {setup max hold min} {
      set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
      set slack INF
      if { [llength $ends] } {
        set worst [lindex $ends 0]
        set slack [format %.1f [sta::time_sta_ui [$worst slack]]]
        puts $channel "$instance $direction pins, worst $side path"
        sta::redirect_string_begin
        sta::report_path_end $worst
        puts $channel [sta::redirect_string_end]
      }
      dict set boundary $instance $direction $side $slack
      if { [string is double -strict $slack] } {
        set name boundary_$side
        if { ![string is double -strict [set $name]] || $slack < [set $name] } {
          set $name $slack
        }
      }
    }
  }
}
close $channel
progress "boundary setup $boundary_setup ps, hold $boundary_hold ps"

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

if { $with_parasitics } {
  set text [capture parasitic_annotation.rpt { report_parasitic_annotation -report_unannotated }]
  set listed [parse $text {^Found (\d+) unannotated drivers} "unannotated driver count"]
  set partial [parse $text {^Found (\d+) partially unannotated drivers} "partially unannotated driver count"]
  set unannotated 0
  set unloaded {}
  set section ""
  foreach line [split $text "\n"] {
    if { [regexp {^Found \d+ (partially )?unannotated} $line -> partially] } {
      set section [expr { $partially eq "" ? "unannotated" : "partial" }]
    } elseif { $section eq "unannotated" && [regexp {^ (\S.*)$} $line -> name] } {
      set pin [sta::find_pin $name]
      if { $pin ne "NULL" && ![has_load $pin] } {
        lappend unloaded $name
      } else {
        incr unannotated
      }
    }
  }
  if { $unannotated + [llength $unloaded] != $listed } {
    error "unparsed report: $listed unannotated drivers counted, [expr { $unannotated + [llength $unloaded] }] listed"
  }
  if { $unannotated || $partial } {
    lappend failures "$unannotated unannotated and $partial partially annotated nets"
  }
  set annotation "$unannotated unannotated, $partial partially annotated, [llength $unloaded] drivers without a load"
} else {
  set annotation "not checked, no parasitics read"
}
progress "parasitics: $annotation"

# Count unconstrained endpoints
# check_setup prints nothing for a clean design, and one warning line with the count otherwise.
set text [capture unconstrained.rpt { check_setup -verbose -unconstrained_endpoints }]
set unconstrained 0
if { [string trim $text] ne "" } {
  set unconstrained [parse $text {(\d+) unconstrained endpoints?} "unconstrained endpoint count"]
}
progress "$unconstrained unconstrained endpoints"

# Write the summary
set elapsed [expr { [clock seconds] - $started }]
set verdict [expr { [llength $failures] ? "FAIL" : "PASS" }]
set mode "sign-off inputs"
if { !$with_parasitics || $ideal_clocks } {
  set mode "development ([join [concat [expr { $with_parasitics ? {} : {{no parasitics}} }] \
    [expr { $ideal_clocks ? {{ideal clocks}} : {} }]] {, }])"
}
set channel [open $::env(FLAT_SUMMARY) w]
puts $channel "corner $corner"
puts $channel "mode $mode"
puts $channel "parasitics [expr { $with_parasitics ? {read} : {none} }]"
puts $channel "clocks [expr { $ideal_clocks ? {ideal} : {propagated} }]"
puts $channel "top_netlist $::env(FLAT_TOP_NETLIST)"
puts $channel "partition_netlist $::env(FLAT_BLOCK_NETLIST)"
puts $channel "top_spef $::env(FLAT_TOP_SPEF)"
puts $channel "partition_spef $::env(FLAT_BLOCK_SPEF)"
puts $channel "partition_instances [join $instances { }]"
puts $channel "setup_slack_ps $setup"
puts $channel "setup_tns_ps $setup_tns"
puts $channel "hold_slack_ps $hold"
puts $channel "hold_tns_ps $hold_tns"
puts $channel "boundary_setup_slack_ps $boundary_setup"
puts $channel "boundary_hold_slack_ps $boundary_hold"
dict for {instance directions} $boundary {
  dict for {direction sides} $directions {
    puts $channel "boundary $instance $direction setup [dict get $sides setup] hold [dict get $sides hold]"
  }
}
puts $channel "annotation $annotation"
puts $channel "unconstrained_endpoints $unconstrained"
puts $channel "seconds $elapsed"
foreach failure $failures {
  puts $channel "failure $failure"
}
puts $channel "result $verdict"
close $channel
progress "$verdict[expr { [llength $failures] ? ": [join $failures {; }]" : "" }]"
exit [expr { $verdict eq "PASS" ? 0 : 1 }]
