# Late ECO, second session: make the planned changes on the timing ECO's database and route the moved clock pins
#
# The first session makes the changes of build/LEVEL/late_eco_changes.tcl on 5_3_eco.odb: threshold-voltage swaps,
# which keep every wire, clock pins moved to another net of the same clock subtree, whose two nets lose their
# wires and are routed again, and delay buffers ahead of scan inputs. A route that stops on a pin without an access point (DRT-1231) adds that pin's net
# to the nets to route, saves the database unrouted as 5_4_late_eco_unrouted.odb and asks make for another
# session, as the timing ECO's routing does (eco_route.tcl).

source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
set block_file $build_dir/5_4_late_eco_unrouted.odb
set round_file $build_dir/5_4_late_eco_round.txt
set again_file $build_dir/5_4_late_eco_route_again
set retry [file exists $block_file]
load_stage [expr { $retry ? "5_4_late_eco_unrouted" : "5_3_eco" }]
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
file delete -force $again_file

set nets [dict create]
if { !$retry } {
  set swapped 0
  proc late_swap { name master target } {
    if { [llength [get_cells -quiet $name]] != 1 } {
      error "Late ECO: no instance $name"
    }
    set inst [sta::sta_to_db_inst [get_cells $name]]
    if { [[$inst getMaster] getName] != $master } {
      error "Late ECO: $name is [[$inst getMaster] getName], the plan expected $master"
    }
    set new [$::db findMaster $target]
    set old [$::db findMaster $master]
    if { $new == "NULL" || [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] } {
      error "Late ECO: no master $target of the size of $master"
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$target] 0]
    incr ::swapped
  }
  proc late_move { register from to } {
    if { [llength [get_cells -quiet $register]] != 1 } {
      error "Late ECO: no instance $register"
    }
    set inst [sta::sta_to_db_inst [get_cells $register]]
    set iterm [$inst findITerm CLK]
    if { [[$iterm getNet] getName] != $from } {
      error "Late ECO: the clock pin of $register is on [[$iterm getNet] getName], the plan expected $from"
    }
    set target [$::block findNet $to]
    if { $target == "NULL" } {
      error "Late ECO: no net $to"
    }
    $iterm disconnect
    $iterm connect $target
    dict set ::nets $from [$::block findNet $from]
    dict set ::nets $to $target
  }
  set buffers {}
  proc late_hold_buffers { pin count } {
    lappend ::buffers [list $pin $count]
  }
  source $build_dir/late_eco_changes.tcl
  puts "Late ECO: $swapped swaps, [dict size $nets] nets of moved clock pins, [llength $buffers] scan inputs to\
    delay"
  if { [dict size $nets] == 0 && [llength $buffers] == 0 } {
    save_stage 5_4_late_eco
    save_picture 5_4_late_eco
    annotate_layout $build_dir/5_4_late_eco.spef
    report_stage 5_4_late_eco
    exit
  }

  # Place the delay buffers beside their scan inputs, with every other cell locked
  # Each new cell keeps two sites from its neighbours, and the nets of the cells within 2 um of it are routed
  # again, as in the timing ECO, since a new cell can take the access points of its neighbours' pins.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  remove_fillers
  global_route -start_incremental
  set count 0
  foreach buffer $buffers {
    lassign $buffer pin_name number
    for { set n 0 } { $n < $number } { incr n } {
      set pin [get_pins $pin_name]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      if { !$found } {
        error "Late ECO: no location for $pin_name"
      }
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0] -load_pins $pin \
        -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
        -buffer_name late_hold_buffer_$count -net_name late_hold_net_$count
      incr count
    }
    puts "Late ECO: $number delay buffers ahead of $pin_name"
  }
  set new_cells {}
  foreach inst [$block getInsts] {
    if { ![dict exists $before [$inst getName]] } {
      lappend new_cells $inst
    } elseif { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  if { [llength $new_cells] != $count } {
    error "Late ECO: $count buffers inserted, but [llength $new_cells] new cells found"
  }
  if { $count } {
    set_placement_padding -instances [get_cells [lmap inst $new_cells { $inst getName }]] -left 2 -right 2
    detailed_placement
  }
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "LOCKED" && ![[$inst getMaster] isBlock] } {
      $inst setPlacementStatus PLACED
    }
  }
  set reach [expr { 2 * [$block getDbUnitsPerMicron] }]
  foreach new $new_cells {
    set box [$new getBBox]
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if { [$other xMax] + $reach < [$box xMin] || [$other xMin] - $reach > [$box xMax] \
          || [$other yMax] + $reach < [$box yMin] || [$other yMin] - $reach > [$box yMax] \
          || [[$inst getMaster] isBlock] } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && ![$net isSpecial] } {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
} else {
  set stream [open $round_file]
  foreach name [split [string trim [read $stream]] \n] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      close $stream
      error "Late ECO: net $name is not in the database"
    }
    dict set nets $name $net
  }
  close $stream
}
puts "Late ECO: routing [dict size $nets] nets"

# Route
file delete -force $build_dir/reports/5_4_late_eco_drc.rpt
utl::teeStringBegin
set failed [catch { detailed_route -output_drc $build_dir/reports/5_4_late_eco_drc.rpt -droute_end_iter 64 \
  -verbose 1 } message]
set text [utl::teeStringEnd]

# Where a pin has no access point, add its net to the nets to route and ask for another session
if { $failed } {
  if { ![regexp {Pin (\S+) does not have access point} $text -> stuck] } {
    error "Late ECO: detailed route stopped: $message"
  }
  set slash [string last / $stuck]
  set inst [$block findInst [string range $stuck 0 [expr { $slash - 1 }]]]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {\\ {}} [string range $stuck 0 [expr { $slash - 1 }]]]]
  }
  if { $inst == "NULL" } {
    error "Late ECO: detailed route stopped at $stuck, an instance not found: $message"
  }
  set net [[$inst findITerm [string range $stuck [expr { $slash + 1 }] end]] getNet]
  if { $net == "NULL" } {
    error "Late ECO: detailed route stopped at $stuck, a pin without a net: $message"
  }
  dict set nets [$net getName] $net
  dict for {name round_net} $nets {
    if { [$round_net getWire] != "NULL" } {
      odb::dbWire_destroy [$round_net getWire]
    }
  }
  set stream [open $round_file w]
  puts $stream [join [dict keys $nets] \n]
  close $stream
  save_stage 5_4_late_eco_unrouted
  set stream [open $again_file w]
  puts $stream $stuck
  close $stream
  puts "Late ECO: $stuck had no access point; [$net getName] joins the nets to route, route again"
  exit
}

set stream [open $build_dir/reports/5_4_late_eco_drc.rpt]
set markers [regexp -all {violation type:} [read $stream]]
close $stream
if { $markers } {
  error "Late ECO: detailed route left $markers markers (reports/5_4_late_eco_drc.rpt)"
}
puts "Late ECO: routed with no marker"
check_antennas -report_file $build_dir/reports/5_4_late_eco_antennas.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Save before extraction, which drops the router's patches
save_stage 5_4_late_eco
save_picture 5_4_late_eco
annotate_layout $build_dir/5_4_late_eco.spef
report_stage 5_4_late_eco
