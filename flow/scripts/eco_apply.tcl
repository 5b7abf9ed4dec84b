# Timing ECO on the routed database, second session: apply the planned swaps, then buffer what they left
#
# Each swap exchanges a cell for another threshold-voltage flavour of the same footprint and pins, so the
# placement and the wires stay as routed, with the router's patches. Where misses remain after the swaps, buffers
# are added: one beside the far registers of a clock net whose slew stays over the limit, and delay buffers ahead
# of each endpoint whose hold stays under the margin. Only then are the new cells legalized, with every old cell
# locked, and the nets that they touch routed again.
#
# The buffer phase runs only with ECO_BUFFERS=1 in the environment. Its first run on the top (run 25) stopped in
# detailed routing with DRT-1231 on a scan input beside a new buffer, whose net had kept its old wires; the nets of
# the cells next to each new one are now routed again too, which routed clean on the partition (run 29).

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_common.tcl
set ::clock_tree_built 1
load_stage 5_2_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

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

# Time the swapped design with the planning session's parasitics
# They describe the routed wires, which the swaps leave as they were. Reading a SPEF changes nothing in the
# database. Nets that the buffers below create have no parasitics until the layout is extracted again.
foreach corner $::session_corners {
  read_spef -corner $corner $build_dir/5_3_eco_plan.spef
}

# Location of a pin in microns
proc pin_location { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list [expr { double($x) / $::dbu }] [expr { double($y) / $::dbu }]]
}

# Hold endpoints under the margin at the fast corner, as pin names with their slack in ps
# An endpoint whose register is clocked from a new clock buffer's net gets the further margin.
proc hold_misses { } {
  set misses {}
  set widest [expr { $::hold_margin + $::clock_buffer_hold_extra }]
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $widest] {
    set slack [ps [$path_end slack]]
    set pin [$path_end pin]
    set margin $::hold_margin
    set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
    if { $clock_pin != "" && [string match eco_clock_net_* [get_full_name [get_nets -of_objects $clock_pin]]] } {
      set margin $widest
    }
    if { $slack < $margin } {
      lappend misses [get_full_name $pin] $slack
    }
  }
  return $misses
}

# Worst setup slack at the slow corner of the paths that end at a pin, in ps
proc setup_slack_at { name } {
  set ends [find_timing_paths -path_delay max -scenes slow -to [get_pins $name] -group_path_count 1]
  if { [llength $ends] == 0 } {
    return 1e6
  }
  return [ps [[lindex $ends 0] slack]]
}

# The pin ahead of which a hold buffer goes: the endpoint if its setup allows one, or else the load pin nearest
# to it on the worst hold path whose worst setup path (through that pin, slow corner) still has the room. Where
# the long and the short paths into an endpoint part, the buffer then delays only the short one. Empty if no pin
# on the path has the room.
set hold_room 30.0
proc hold_buffer_pin { name } {
  if { [setup_slack_at $name] >= $::hold_room } {
    return [get_pins $name]
  }
  set ends [find_timing_paths -path_delay min -scenes fast -to [get_pins $name] -group_path_count 1]
  if { [llength $ends] == 0 } {
    return ""
  }
  foreach pin [[[lindex $ends 0] path] pins] {
    set inst [$pin instance]
    if { $inst == "NULL" || [get_full_name $inst] == "" } {
      continue
    }
    set ref [get_property $inst ref_name]
    if { [get_property $pin direction] == "output" } {
      # The launching register, memory or partition ends the search.
      if { [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|fake|wau_)} $ref] } {
        break
      }
      continue
    }
    if { [regexp {^(fake|wau_)} $ref] } {
      continue
    }
    set through [get_property $pin slack_max]
    if { $through == "INF" || $through == "inf" || $through >= $::hold_room } {
      return $pin
    }
  }
  return ""
}

set clock_misses [slow_clock_pins [clock_pin_candidates] $clock_slew_limit]
set hold_left [hold_misses]
puts "ECO: after the swaps, [llength $clock_misses] register clock pins over $clock_slew_limit ps at typical,\
  [expr { [llength $hold_left] / 2 }] hold endpoints under $hold_margin ps"

set buffers {}
set buffer_phase [expr { [info exists ::env(ECO_BUFFERS)] && $::env(ECO_BUFFERS) == 1 }]
if { !$buffer_phase } {
  puts "ECO: buffer phase off (ECO_BUFFERS is not 1)"
}
set slew_left [slew_violator_nets slow $::signal_slew_limit]
puts "ECO: [llength $slew_left] nets over $::signal_slew_limit ps of slew at the slow corner"
if { $buffer_phase && ([llength $clock_misses] || [llength $hold_left] || [llength $slew_left]) } {
  # Snapshot the placement, then make room: the fillers go, and the router's state is read
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  # Clock slew: a buffer beside the registers of a clock net whose slew is over the limit, driving them alone
  # The registers within 5 ps of the limit go with them. Partitions' clock pins get the root buffer, registers
  # a buffer of the same kind as the net's driver.
  set by_net [dict create]
  foreach pin [clock_pin_candidates] {
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set over [dict create]
  foreach pin $clock_misses {
    dict set over [get_full_name [get_nets -of_objects $pin]] 1
  }
  set count 0
  foreach net [dict keys $over] {
    set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]
    lassign [pin_location $driver] dx dy

    # Group the pins around the first pin of each group
    set groups {}
    foreach pin [dict get $by_net $net] {
      lassign [pin_location $pin] x y
      set joined 0
      for { set i 0 } { $i < [llength $groups] } { incr i } {
        lassign [lindex $groups $i] gx gy members
        if { abs($x - $gx) + abs($y - $gy) <= $::clock_group_reach } {
          lset groups $i [list $gx $gy [concat $members [list $pin]]]
          set joined 1
          break
        }
      }
      if { !$joined } {
        lappend groups [list $x $y [list $pin]]
      }
    }

    foreach group $groups {
      set pins [lindex $group 2]
      set cell [get_property [$driver instance] ref_name]
      set sx 0.0
      set sy 0.0
      foreach pin $pins {
        if { [regexp {^wau_} [get_property [$pin instance] ref_name]] } {
          set cell $::env(CTS_ROOT_BUFFER)
        }
        lassign [pin_location $pin] x y
        set sx [expr { $sx + $x }]
        set sy [expr { $sy + $y }]
      }
      set x [expr { $sx / [llength $pins] }]
      set y [expr { $sy / [llength $pins] }]
      # Registers far from the net's driver get the buffer half way, so that neither wire is long: a buffer
      # beside them (run 30's trial) would still see the long wire's slew at its input.
      if { abs($x - $dx) + abs($y - $dy) > $::clock_buffer_reach } {
        set x [expr { ($x + $dx) / 2.0 }]
        set y [expr { ($y + $dy) / 2.0 }]
      }
      set name eco_clock_buffer_$count
      insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name eco_clock_net_$count
      lappend buffers $name
      puts "ECO: $cell $name at ([format %.1f $x], [format %.1f $y]) drives [llength $pins] clock pins of $net"
      incr count
    }
  }

  # Signal slew: a buffer half way along each net whose driver or loads are over the slew limit at the slow
  # corner, less a margin, driving all its loads
  # Run 30 left 10 nets over 320 ps at SS, each a single inverter or buffer in the spine driving a partition pin
  # about 170 um away; the setup through them had over 300 ps to spare.
  set slew_nets [slew_violator_nets slow $::signal_slew_limit]
  set count 0
  foreach net_name $slew_nets {
    set net [get_nets $net_name]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if { $driver == "" } {
      puts "ECO: slew on $net_name left: the net is driven by a port"
      continue
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if { [llength [get_pins -quiet -of_objects $net -filter "name == CLK"]] } {
      puts "ECO: slew on $net_name left: a clock net"
      continue
    }
    set sx 0.0
    set sy 0.0
    foreach pin $loads {
      lassign [pin_location $pin] x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
    lassign [pin_location $driver] dx dy
    set x [expr { ($sx / [llength $loads] + $dx) / 2.0 }]
    set y [expr { ($sy / [llength $loads] + $dy) / 2.0 }]
    set name eco_slew_buffer_$count
    insert_buffer -buffer_cell [lindex [get_lib_cells */$::slew_buffer_cell] 0] -load_pins $loads \
      -location [list $x $y] -buffer_name $name -net_name eco_slew_net_$count
    lappend buffers $name
    puts "ECO: $::slew_buffer_cell $name at ([format %.1f $x], [format %.1f $y]) drives [llength $loads] loads of\
      $net_name, driven by [get_full_name $driver] at [format %.1f [slew_ps $driver slow]] ps at the slow corner"
    incr count
  }

  # Hold: delay buffers ahead of each endpoint under the margin, one a round for up to 20 rounds, while its setup
  # allows
  # A buffer costs about 25 ps of setup at the slow corner, so it goes only where the setup through the pin has
  # 30 ps; an endpoint whose hold path has no such pin is left.
  set hold_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
  set count 0
  set left_for_setup [dict create]
  # The bitmap memory's read address is fed by a tree of and-or gates whose short branches each need their own
  # buffer: run 30's trial took its hold from -19.0 ps to -3.2 ps in eight rounds, one branch a round.
  for { set round 0 } { $round < 20 } { incr round } {
    set misses [hold_misses]
    if { [llength $misses] == 0 } {
      break
    }
    set added 0
    foreach {name slack} $misses {
      if { [dict exists $left_for_setup $name] } {
        continue
      }
      # An output port of the level has its hold budget outside; it is reported, not buffered here.
      if { [string first / $name] < 0 } {
        dict set left_for_setup $name $slack
        continue
      }
      set pin [hold_buffer_pin $name]
      if { $pin == "" } {
        dict set left_for_setup $name $slack
        continue
      }
      set buffer eco_hold_buffer_$count
      puts "ECO: hold at $name, [format %.2f $slack] ps: a buffer ahead of [get_full_name $pin]"
      insert_buffer -buffer_cell $hold_cell -load_pins $pin -location [pin_location $pin] \
        -buffer_name $buffer -net_name eco_hold_net_$count
      lappend buffers $buffer
      incr count
      incr added
    }
    puts "ECO: hold round $round, [expr { [llength $misses] / 2 }] endpoints under $hold_margin ps, $added buffers"
    if { $added == 0 } {
      break
    }
  }
  dict for {name slack} $left_for_setup {
    puts "ECO: hold at $name left at [format %.2f $slack] ps: an output port, or no setup room for a buffer on its path"
  }

  # Legalize the new cells only
  # Each new cell keeps two sites from its neighbours: in run 30 of the top a new buffer abutting a scan flop left
  # its SI pin without an access point (DRT-1231), which stopped the detailed route.
  # insert_buffer appends a number to the name that it is given, so the new cells are found by the snapshot.
  set new_cells {}
  foreach inst [$block getInsts] {
    if { ![dict exists $before [$inst getName]] } {
      lappend new_cells [$inst getName]
    } elseif { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  if { [llength $new_cells] != [llength $buffers] } {
    error "ECO: [llength $buffers] buffers inserted, but [llength $new_cells] new cells found"
  }
  set_placement_padding -instances [get_cells $new_cells] -left 2 -right 2
  detailed_placement
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "LOCKED" && ![[$inst getMaster] isBlock] } {
      $inst setPlacementStatus PLACED
    }
  }

  # Route again every net on a new or moved cell
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] $net
      }
    }
  }
  # A new cell can take the access points of its neighbours' pins, so their nets are routed again as well
  set new_boxes {}
  foreach inst [$block getInsts] {
    if { ![dict exists $before [$inst getName]] } {
      lappend new_boxes [$inst getBBox]
    }
  }
  set reach [expr { 2 * $dbu }]
  set bins [dict create]
  set bin [expr { 10 * $dbu }]
  foreach box $new_boxes {
    for { set bx [expr { ([$box xMin] - $reach) / $bin }] } { $bx <= ([$box xMax] + $reach) / $bin } { incr bx } {
      for { set by [expr { ([$box yMin] - $reach) / $bin }] } { $by <= ([$box yMax] + $reach) / $bin } { incr by } {
        dict lappend bins "$bx,$by" $box
      }
    }
  }
  foreach inst [$block getInsts] {
    if { ![dict exists $before [$inst getName]] || [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set key "[expr { ([$box xMin] + [$box xMax]) / 2 / $bin }],[expr { ([$box yMin] + [$box yMax]) / 2 / $bin }]"
    if { ![dict exists $bins $key] } {
      continue
    }
    foreach other [dict get $bins $key] {
      if { [$box xMax] + $reach >= [$other xMin] && [$box xMin] - $reach <= [$other xMax] &&
           [$box yMax] + $reach >= [$other yMin] && [$box yMin] - $reach <= [$other yMax] } {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { $net != "NULL" && ![$net isSpecial] } {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
  }

  set destroyed 0
  dict for {name net} $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "ECO: [llength $buffers] buffers added, [dict size $nets] nets to route, $destroyed wires removed"
  global_route -end_incremental

  # Hand the round to a routing session of its own (eco_route.tcl)
  # A route stopped by a pin without an access point (DRT-1231) left the router's markers of that session behind:
  # in the clean run's partition, 154 markers that 60 iterations never touched, none of which a fresh check of the
  # saved database found. Each route therefore starts in a new session from this database.
  set stream [open $build_dir/5_3_eco_round.txt w]
  dict for {name net} $nets {
    puts $stream $name
  }
  close $stream
  save_stage 5_3_eco_unrouted
  puts "ECO: [dict size $nets] nets left for routing in 5_3_eco_unrouted.odb"
  exit
}

# Nothing to route: the swapped database is the stage's result
file delete -force $build_dir/5_3_eco_unrouted.odb $build_dir/5_3_eco_round.txt
save_stage 5_3_eco
save_picture 5_3_eco

# Report with extracted parasitics
annotate_layout $build_dir/5_3_eco.spef
report_stage 5_3_eco
