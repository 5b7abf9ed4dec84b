# Late ECO on the timed database, first session: clock arrival of port registers, and input paths against the
# flat view's reference
#
# Two misses can remain after the timing ECO, since that ECO reads neither:
#
# - A register on a port path whose clock arrives far from the mean clock arrival of the level's registers
#   (the specification's port skew: 5% of the period at every corner). The clock tree's late-gate step looks for
#   port registers by the functional paths of the flow's constraints, so a scan chain's first register, whose
#   only port path is its scan input, is not among them. In run 44 such a register sat two buffer levels under
#   its clock gate, 72 ps after the mean at SS.
# - An input path with too little setup slack for the flat view. Port budgets count from the mean clock arrival of
#   the registers. Timed alone, a level sees only its own registers, while the flat view across both levels
#   counts the partitions' registers too, whose clock arrives later, so every input path of the flat view starts
#   later by the difference. In run 44 the enable of a clock gate fed from query_valid read +9.8 ps alone and
#   -6.0 ps flat at SS.
#
# A late port register is moved up its own clock subtree: its clock pin goes to the net above its buffer, one
# level at a time, to at most the clock gate's output or the first net not driven by a buffer, until its arrival
# is within the aim of the mean at every corner. It stays behind the same clock gate, so its function is
# unchanged. The move is kept only where the register's own setup and hold keep their margins after the earlier
# clock, or where the only hold paths short of the margin end at scan inputs, which then get delay buffers. An
# input path short of the offset is mended by threshold-voltage swaps, the clock gate at its end first,
# as in the timing ECO.
#
# This session extracts the database, as the timing ECO's plan does, and writes its changes as a script,
# build/LEVEL/late_eco_changes.tcl. The second session (late_eco_route.tcl) makes them on the timing ECO's
# database and routes the nets of the moved clock pins and the new buffers; swaps change no wire.

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_common.tcl
set ::clock_tree_built 1

# Read the constraints after the extracted parasitics
# The port budgets take their reference register when the constraints are read, which with estimated wires is
# another register than with extracted ones.
read_libraries
read_db $build_dir/5_3_eco.odb
set_flow_environment
annotate_layout $build_dir/5_4_late_eco_plan.spef
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Aims in ps: a port register more than 45 ps from the mean (the specification allows 5% of the period, 47.15 ps
# at 1.06 GHz; this extraction reads the same as sign-off's) is moved to within 35 ps. A moved register keeps the
# timing ECO's setup margin, and its hold margin plus the further margin of a net timed before it is routed
# again.
set port_limit [eco_aim LATE_PORT_SKEW_LIMIT 45.0]
set port_aim [eco_aim LATE_PORT_SKEW_AIM 35.0]
set move_hold_margin [expr { $hold_margin + $clock_buffer_hold_extra }]
puts "Late ECO aims: port registers over $port_limit ps moved to within $port_aim ps of the mean, setup\
  $setup_margin ps, hold of moved registers $move_hold_margin ps"

set changes {}

# Mean clock arrival of the level's registers, and each register's, in ps, for each corner
# The arrival of a register is midway between its early and late arrival of the active edge, from the same
# procedures that the constraints' port budgets use (sourced by the constraints). Clock gates and blocks are no
# sinks and are left out.
proc register_arrivals { clock } {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if { ![dict exists $all $clock] } {
    error "Late ECO: no register clock pins of $clock"
  }
  set arrivals [dict create]
  dict for {pin corners} [dict get $all $clock] {
    dict for {corner seconds} $corners {
      dict set arrivals [get_full_name $pin] $corner [ps $seconds]
    }
  }
  return $arrivals
}

proc mean_arrivals { arrivals } {
  set sums [dict create]
  set count [dict size $arrivals]
  dict for {pin corners} $arrivals {
    dict for {corner value} $corners {
      set sum [expr { [dict exists $sums $corner] ? [dict get $sums $corner] : 0.0 }]
      dict set sums $corner [expr { $sum + $value }]
    }
  }
  return [dict map {corner sum} $sums { expr { $sum / $count } }]
}

# Mid arrival of any clock pin, in ps for each corner
proc pin_arrival { pin } {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set result [dict create]
  dict for {clock corners} $found {
    dict for {corner seconds} $corners {
      dict set result $corner [ps $seconds]
    }
  }
  return $result
}

# Registers on port paths: the paths from the data inputs and to the outputs, and the registers that a port
# reaches through buffers alone
# The kit's flow libraries time no scan input, so a scan chain's ends are found by their nets. The clocks, the
# reset inputs, which pass synchronizers, and the scan enable, which functional mode holds, are left out, as in
# the clock tree's late-gate step.
proc buffered_registers { net forward } {
  set found {}
  foreach iterm [$net getITerms] {
    if { $forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(SDF|DFF)} $master] } {
      if { [[$iterm getMTerm] getName] in {D SI Q QN} } {
        lappend found [string map {\\ {}} [$inst getName]]
      }
    } elseif { [regexp {^(BUF|HB|INV)} $master] } {
      foreach other [$inst getITerms] {
        if { ($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] != "NULL" } {
          lappend found {*}[buffered_registers [$other getNet] $forward]
        }
      }
    }
  }
  return $found
}

proc port_registers { } {
  set registers [dict create]
  set left_out {rst_n cfg_rst_n scan_en}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend left_out [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if { [lsearch -exact $left_out [get_full_name $port]] < 0 } {
      lappend inputs $port
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [lsearch -exact $left_out [$bterm getName]] < 0 && [$bterm getNet] != "NULL" } {
      foreach name [buffered_registers [$bterm getNet] [expr { [$bterm getIoType] == "INPUT" }]] {
        dict set registers $name 1
      }
    }
  }
  foreach path_end [find_timing_paths -path_delay max -from $inputs -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach cell [get_cells -quiet -of_objects [$path_end pin]] {
      dict set registers [get_full_name $cell] 1
    }
  }
  foreach path_end [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1000000 \
      -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
    foreach cell [get_cells -quiet -of_objects [lindex [[$path_end path] pins] 0]] {
      dict set registers [get_full_name $cell] 1
    }
  }
  return [dict keys $registers]
}

# Worst slack of the paths from or to a register, in ps: setup at the slow corner, hold at the fast one
proc register_slack { name kind direction } {
  set scene [expr { $kind == "max" ? "slow" : "fast" }]
  set cell [get_cells $name]
  if { $direction == "from" } {
    set ends [find_timing_paths -path_delay $kind -scenes $scene -from $cell -group_path_count 1]
  } else {
    set ends [find_timing_paths -path_delay $kind -scenes $scene \
      -to [get_pins -of_objects $cell -filter "direction == input"] -group_path_count 1]
  }
  if { [llength $ends] == 0 } {
    return 1e6
  }
  return [ps [[lindex $ends 0] slack]]
}

# Port registers against the mean
set moved 0
set left {}
set registers [port_registers]
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set arrivals [register_arrivals $clock_name]
  set means [mean_arrivals $arrivals]
  set over 0
  foreach register $registers {
    set pin_name $register/CLK
    if { ![dict exists $arrivals $pin_name] } {
      continue
    }
    set worst 0.0
    dict for {corner value} [dict get $arrivals $pin_name] {
      set worst [expr { max($worst, $value - [dict get $means $corner]) }]
    }
    if { $worst <= $port_limit } {
      continue
    }
    incr over
    puts [format "Late ECO: port register %s of %s, %.1f ps after the mean" $register $clock_name $worst]

    # Walk up the register's own subtree: the nets above each buffer, up to a clock gate's output or a net that
    # no buffer drives
    set iterm [[sta::sta_to_db_inst [get_cells $register]] findITerm CLK]
    set start_net [$iterm getNet]
    set net $start_net
    set chosen ""
    set chosen_arrival {}
    while { 1 } {
      set driver ""
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] } {
          set driver $other
        }
      }
      if { $driver == "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
        break
      }
      set above [[[$driver getInst] findITerm A] getNet]
      if { $above == "NULL" } {
        break
      }
      # The arrival at the pin after the move is taken as that of the driver of the net above, since the new
      # wire is short beside the buffer's delay; the route and the extraction that follow time it in full.
      set above_driver ""
      foreach other [$above getITerms] {
        if { [$other isOutputSignal] } {
          set above_driver $other
        }
      }
      if { $above_driver == "" } {
        break
      }
      set estimate [pin_arrival [get_pins [[$above_driver getInst] getName]/[[$above_driver getMTerm] getName]]]
      set fits 1
      dict for {corner value} $estimate {
        set deviation [expr { $value - [dict get $means $corner] }]
        if { abs($deviation) > $port_aim } {
          set fits 0
        }
      }
      set net $above
      if { $fits } {
        set chosen $above
        set chosen_arrival $estimate
        break
      }
    }
    if { $chosen == "" } {
      lappend left $register
      puts "Late ECO: $register left: no net above it in its subtree reaches the aim"
      continue
    }

    # Keep the move only where the register's setup in and hold out keep their margins
    # A scan input whose hold falls under the margin gets delay buffers ahead of it instead: the chain's next
    # register usually shares the moved register's leaf, and shift runs at 10 ns, so its setup has room. Each
    # buffer is counted at 10 ps at the fast corner, under the 12 to 15 ps that the timing ECO's hold buffers read.
    set current [dict get $arrivals $pin_name]
    set earlier_slow [expr { [dict get $current slow] - [dict get $chosen_arrival slow] }]
    set earlier_fast [expr { [dict get $current fast] - [dict get $chosen_arrival fast] }]
    set setup_in [expr { [register_slack $register max to] - $earlier_slow }]
    set hold_out 1e6
    set scan_buffers {}
    foreach path_end [find_timing_paths -path_delay min -scenes fast -from [get_cells $register] \
        -group_path_count 1000 -endpoint_path_count 1] {
      set after [expr { [ps [$path_end slack]] - $earlier_fast }]
      set end [get_full_name [$path_end pin]]
      if { $after < $move_hold_margin && [string match */SI $end] } {
        set count [expr { int(ceil(($move_hold_margin - $after) / 10.0)) }]
        lappend scan_buffers [list $end $count]
        puts [format "Late ECO: scan input %s at %.1f ps of hold after the move: %d delay buffers" $end $after \
          $count]
      } else {
        set hold_out [expr { min($hold_out, $after) }]
      }
    }
    puts [format "Late ECO: %s now at %s ps, %s at %s ps" $register \
      [dict map {corner value} $current { format %.1f $value }] [$chosen getName] \
      [dict map {corner value} $chosen_arrival { format %.1f $value }]]
    if { $setup_in < $setup_margin || $hold_out < $move_hold_margin } {
      lappend left $register
      puts [format "Late ECO: %s left: moved to %s it would keep %.1f ps of setup and %.1f ps of hold" \
        $register [$chosen getName] $setup_in $hold_out]
      continue
    }
    $iterm disconnect
    $iterm connect $chosen
    lappend changes [list move $register [$start_net getName] [$chosen getName]]
    foreach buffer $scan_buffers {
      lappend changes [list hold_buffers {*}$buffer]
    }
    incr moved
    puts [format "Late ECO: %s clocked from %s instead of %s, %.1f ps earlier at SS; setup in %.1f ps, hold out\
      %.1f ps after the move (estimates)" $register [$chosen getName] [$start_net getName] $earlier_slow \
      $setup_in $hold_out]
  }
  puts "Late ECO: clock $clock_name, $over port registers over $port_limit ps"
}

# The flat view's reference: the mean clock arrival over the level's registers and the registers of its blocks
# Each block's view gives the count and mean latency of its registers from its clock pin at the slow corner,
# written by the abstract step; that latency is the late arrival, so its mid value is scaled by the derates'
# mean over the late derate.
set offset 0.0
set blocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match wau_* [[$inst getMaster] getName]] } {
    lappend blocks $inst
  }
}
if { [llength $blocks] } {
  set arrivals [register_arrivals clk]
  set means [mean_arrivals $arrivals]
  set top_count [dict size $arrivals]
  set view $::env(PARTITION_DIR)/[[[lindex $blocks 0] getMaster] getName]_clock_slow.txt
  set stream [open $view]
  set text [read $stream]
  close $stream
  if { ![regexp {registers (\d+)} $text -> block_count] || ![regexp {mean ([0-9.]+)} $text -> block_latency] } {
    error "Late ECO: no register count and mean latency in $view"
  }
  set block_mid [expr { $block_latency * 1.0 / 1.05 }]
  set sum [expr { [dict get $means slow] * $top_count }]
  foreach inst $blocks {
    set pin [get_pins [$inst getName]/clk]
    set sum [expr { $sum + $block_count * ([dict get [pin_arrival $pin] slow] + $block_mid) }]
  }
  set flat_mean [expr { $sum / ($top_count + [llength $blocks] * $block_count) }]
  set offset [expr { $flat_mean - [dict get $means slow] }]
  puts [format "Late ECO: flat reference at SS %.1f ps against the level's %.1f ps: input paths start %.1f ps\
    later in the flat view" $flat_mean [dict get $means slow] $offset]
}

# Input paths short of the offset: swap the clock gate at the end, then the slowest cell, one flavour faster
set flavours {R L SL}
proc faster { inst } {
  set master [get_property $inst ref_name]
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour] || $flavour == "SL" } {
    return ""
  }
  set target $stem[lindex $::flavours [expr { [lsearch $::flavours $flavour] + 1 }]]
  if { [get_lib_cells -quiet */$target] == {} } {
    return ""
  }
  return $target
}
set swaps 0
set aim [expr { $offset + $setup_margin }]
if { $offset > 0.0 } {
  set data_inputs {}
  foreach port [all_inputs] {
    if { [get_full_name $port] ni {clk cfg_clk} } {
      lappend data_inputs $port
    }
  }
  for { set round 0 } { $round < 20 } { incr round } {
    set progress 0
    set short [find_timing_paths -path_delay max -scenes slow -from $data_inputs -group_path_count 100 \
      -endpoint_path_count 1 -slack_max $aim]
    foreach path_end $short {
      set slack [ps [$path_end slack]]
      if { $slack >= $aim } {
        continue
      }
      set end [$path_end pin]
      set candidates {}
      if { [string match ICG* [get_property [$end instance] ref_name]] } {
        lappend candidates [$end instance]
      }
      set best ""
      set best_slew -1
      foreach pin [[$path_end path] pins] {
        if { [get_property $pin direction] != "output" || [$pin instance] == "NULL" \
            || [get_full_name [$pin instance]] == "" } {
          continue
        }
        if { [faster [$pin instance]] != "" && [get_property $pin slew_max] > $best_slew } {
          set best [$pin instance]
          set best_slew [get_property $pin slew_max]
        }
      }
      if { $best != "" } {
        lappend candidates $best
      }
      foreach inst $candidates {
        set target [faster $inst]
        if { $target == "" } {
          continue
        }
        set master [get_property $inst ref_name]
        set hold_before [worst min]
        replace_cell $inst [lindex [get_lib_cells */$target] 0]
        if { [worst min] < min($hold_before, $hold_margin) } {
          replace_cell $inst [lindex [get_lib_cells */$master] 0]
          continue
        }
        lappend changes [list swap [get_full_name $inst] $master $target]
        incr swaps
        incr progress
        puts [format "Late ECO: input path to %s at %.1f ps against %.1f ps: %s from %s to %s" \
          [get_full_name $end] $slack $aim [get_full_name $inst] $master $target]
        break
      }
    }
    if { !$progress } {
      break
    }
  }
  foreach path_end [find_timing_paths -path_delay max -scenes slow -from $data_inputs -group_path_count 100 \
      -endpoint_path_count 1 -slack_max $aim] {
    puts [format "Late ECO: input path to %s left at %.1f ps against %.1f ps" [get_full_name [$path_end pin]] \
      [ps [$path_end slack]] $aim]
  }
}

# Write the changes for the second session
# Extraction drops the router's patches, so this session saves no database; late_eco_route.tcl makes the same
# changes by name on the timing ECO's database.
set stream [open $build_dir/late_eco_changes.tcl w]
puts $stream "# Changes of the late ECO, written by flow/scripts/late_eco.tcl"
puts $stream "# flat reference offset at SS: [format %.1f $offset] ps; port registers left over the aim: [llength $left]"
foreach change $changes {
  puts $stream [list late_[lindex $change 0] {*}[lrange $change 1 end]]
}
close $stream
puts "Late ECO: $moved clock pins moved, $swaps swaps, [llength $left] port registers left over the aim"
