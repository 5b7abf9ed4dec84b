# Timing ECO, third session: route the nets of the buffer round

source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_stage 5_3_eco_unrouted
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file delete -force $build_dir/5_3_eco_route_again

# Read the round's nets
set nets [dict create]
set stream [open $build_dir/5_3_eco_round.txt]
foreach name [split [string trim [read $stream]] \n] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    close $stream
    error "ECO: net $name of the round is not in the database"
  }
  dict set nets $name $net
}
close $stream
puts "ECO: routing [dict size $nets] nets"

# Route
file delete -force $build_dir/reports/5_3_eco_drc.rpt
utl::teeStringBegin
set failed [catch { detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1 } \
  message]
set text [utl::teeStringEnd]

# Where a pin has no access point, add its net to the round and ask for another session
# A pin whose net kept its wires can be left without an access point (DRT-1231), which stops the route. Every
# net of the round loses its wires again, since the stopped route may have left some, and the database is saved
# unrouted for the next session.
if { $failed } {
  if { ![regexp {Pin (\S+) does not have access point} $text -> stuck] } {
    error "ECO: detailed route stopped: $message"
  }
  # The router prints the database's name of the instance, then the pin after the last slash.
  set slash [string last / $stuck]
  set inst [$block findInst [string range $stuck 0 [expr { $slash - 1 }]]]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {\\ {}} [string range $stuck 0 [expr { $slash - 1 }]]]]
  }
  if { $inst == "NULL" } {
    error "ECO: detailed route stopped at $stuck, an instance not found: $message"
  }
  set net [[$inst findITerm [string range $stuck [expr { $slash + 1 }] end]] getNet]
  if { $net == "NULL" } {
    error "ECO: detailed route stopped at $stuck, a pin without a net: $message"
  }
  dict set nets [$net getName] $net

  # Take in the cells of the same master in the same column too
  # Both stops of run 41's first two sessions were at scan flops of one master at one x, one cell after the other.
  set column [lindex [$inst getLocation] 0]
  set master [$inst getMaster]
  foreach other [$block getInsts] {
    if { [$other getMaster] == $master && [lindex [$other getLocation] 0] == $column } {
      foreach iterm [$other getITerms] {
        set other_net [$iterm getNet]
        if { $other_net != "NULL" && ![$other_net isSpecial] } {
          dict set nets [$other_net getName] $other_net
        }
      }
    }
  }
  set destroyed 0
  dict for {name round_net} $nets {
    if { [$round_net getWire] != "NULL" } {
      odb::dbWire_destroy [$round_net getWire]
      incr destroyed
    }
  }
  set stream [open $build_dir/5_3_eco_round.txt w]
  puts $stream [join [dict keys $nets] \n]
  close $stream
  save_stage 5_3_eco_unrouted
  set stream [open $build_dir/5_3_eco_route_again w]
  puts $stream $stuck
  close $stream
  puts "ECO: $stuck had no access point; [$net getName] joins the round, $destroyed wires removed, route again"
  exit
}

# Stop on any marker left
set stream [open $build_dir/reports/5_3_eco_drc.rpt]
set markers [regexp -all {violation type:} [read $stream]]
close $stream
if { $markers } {
  error "ECO: detailed route left $markers markers (reports/5_3_eco_drc.rpt)"
}
puts "ECO: routed with no marker"

# Fill the empty sites
check_antennas -report_file $build_dir/reports/5_3_eco_antennas.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Save before extraction, which drops the router's patches
save_stage 5_3_eco
save_picture 5_3_eco

# Report with extracted parasitics
annotate_layout $build_dir/5_3_eco.spef
report_stage 5_3_eco
