# Timing ECO on the routed database, first session: plan the changes
#
# The routed database is extracted with the platform's via resistance and the parasitics are read for each
# corner, which gives the same slack and clock slew as the sign-off run of the same layout. The last misses are
# then mended by threshold-voltage swaps only: the kit's L, R and SL flavours of a cell share one footprint and
# one pin layout, so no cell moves and no wire changes. Faster flavours mend setup and clock slew, slower ones
# mend hold.
#
# Extraction drops the router's patches, so this session saves no database. It writes the swaps as a script,
# build/LEVEL/eco_changes.tcl, which the second session (eco_apply.tcl) applies to the routed database.

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_common.tcl
set ::clock_tree_built 1
load_stage 5_2_route
set_propagated_clock [all_clocks]
annotate_layout $build_dir/5_3_eco_plan.spef

set changes {}
set swapped [dict create]

# Flavours from slow to fast
set flavours {R L SL}

proc flavour_of { master } {
  if { [regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour] } {
    return [list $stem $flavour]
  }
  return {}
}

# Swap an instance one flavour faster (step 1) or slower (step -1); return 1 if it was swapped
proc swap_flavour { inst step } {
  set master [get_property $inst ref_name]
  set parts [flavour_of $master]
  if { $parts == {} } {
    return 0
  }
  lassign $parts stem flavour
  set index [expr { [lsearch $::flavours $flavour] + $step }]
  if { $index < 0 || $index >= [llength $::flavours] } {
    return 0
  }
  set target $stem[lindex $::flavours $index]
  set lib_cell [get_lib_cells -quiet */$target]
  if { $lib_cell == {} } {
    return 0
  }
  replace_cell $inst [lindex $lib_cell 0]
  set name [get_full_name $inst]
  lappend ::changes [list $name $master $target]
  dict set ::swapped $name $step
  return 1
}

proc undo_last { } {
  lassign [lindex $::changes end] name master target
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  set ::changes [lrange $::changes 0 end-1]
  dict unset ::swapped $name
}

# Names of the cells of a path's data part, from the endpoint back to the launching register
proc data_cells { path_end } {
  set cells {}
  set seen [dict create]
  set pins [[$path_end path] pins]
  foreach pin $pins {
    if { [get_property $pin direction] != "output" } {
      continue
    }
    set inst [$pin instance]
    if { $inst == "NULL" } {
      continue
    }
    # A port of the level belongs to the top instance, which has no name and no cell to swap.
    set name [get_full_name $inst]
    if { $name == "" || [dict exists $seen $name] } {
      continue
    }
    dict set seen $name 1
    lappend cells $name
    # The launching register ends the data part: the kit's flops, latches and clock gates, a memory or a partition.
    if { [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|fake|wau_)} [get_property $inst ref_name]] } {
      break
    }
  }
  return $cells
}

set before_setup [worst max]
set before_hold [worst min]
puts "ECO plan: before, worst setup [format %.2f $before_setup] ps, worst hold [format %.2f $before_hold] ps"

set clock_candidates [clock_pin_candidates]
set clock_misses [slow_clock_pins $clock_candidates $clock_slew_limit]
puts "ECO plan: [llength $clock_misses] register clock pins over $clock_slew_limit ps at typical"
set tried [dict create]
while { [llength $clock_misses] } {
  set progress 0
  foreach pin $clock_misses {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    set inst [$driver instance]
    set name [get_full_name $inst]
    if { [dict exists $tried $name] } {
      continue
    }
    dict set tried $name 1
    if { [swap_flavour $inst 1] } {
      puts "ECO plan: clock driver $name to a faster flavour"
      incr progress
    }
  }
  set clock_misses [slow_clock_pins $clock_candidates $clock_slew_limit]
  if { !$progress } {
    break
  }
}
set clock_left [llength $clock_misses]

# Paths under a margin, as lists of their data cells' names
# Path objects do not outlive a change of timing, so only names are kept. The command takes the SDC's unit (ps);
# a path's slack comes in seconds.
# A setup path that ends at a clock gate's enable also lists the gate, whose setup time falls with a faster flavour
# (ICGx1 at SS: about 57 ps R, 41 ps L). In run 44 such a path from a port, all SL already, missed by 7 ps at
# global route.
proc missing_paths { kind scene margin } {
  set paths {}
  foreach path_end [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 100 \
      -slack_max $margin] {
    if { [ps [$path_end slack]] < $margin } {
      set cells [data_cells $path_end]
      set end [$path_end pin]
      if { $kind == "max" && [string match */ENA [get_full_name $end]] \
          && [string match ICG* [get_property [$end instance] ref_name]] } {
        lappend cells [get_full_name [$end instance]]
      }
      lappend paths $cells
    }
  }
  return $paths
}

# Setup: swap the slowest swappable cell of each missing path one flavour faster, while hold stays met
for { set round 0 } { $round < $max_rounds } { incr round } {
  set paths [missing_paths max slow $setup_margin]
  if { [llength $paths] == 0 } {
    break
  }
  set progress 0
  foreach cells $paths {
    set best {}
    set best_delay -1
    foreach name $cells {
      set inst [get_cells $name]
      if { [dict exists $::swapped $name] } {
        continue
      }
      set parts [flavour_of [get_property $inst ref_name]]
      if { $parts == {} || [lindex $parts 1] == "SL" } {
        continue
      }
      # Rank by the largest output slew, which follows the cell's delay on the path
      set out [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
      set delay [get_property $out slew_max]
      if { $delay > $best_delay } {
        set best $inst
        set best_delay $delay
      }
    }
    if { $best == {} } {
      continue
    }
    set hold_before [worst min]
    swap_flavour $best 1
    if { [worst min] < min($hold_before, $hold_margin) } {
      undo_last
      dict set ::swapped [get_full_name $best] 0
    } else {
      incr progress
    }
  }
  if { !$progress } {
    break
  }
}

# Hold: swap the cells of each missing path one flavour slower, while setup stays met
for { set round 0 } { $round < $max_rounds } { incr round } {
  set paths [missing_paths min fast $hold_margin]
  if { [llength $paths] == 0 } {
    break
  }
  set progress 0
  puts "ECO plan: hold round $round, [llength $paths] paths under $hold_margin ps"
  foreach cells $paths {
    foreach name $cells {
      set inst [get_cells $name]
      if { [dict exists $::swapped $name] } {
        continue
      }
      set setup_before [worst max]
      if { ![swap_flavour $inst -1] } {
        continue
      }
      if { [worst max] < min($setup_before, $setup_margin) } {
        puts "ECO plan: $name kept, since a slower flavour would leave setup at [format %.2f [worst max]] ps"
        undo_last
        dict set ::swapped $name 0
      } else {
        incr progress
        break
      }
    }
  }
  if { !$progress } {
    break
  }
}

foreach pin $clock_misses {
  puts "ECO plan: clock pin [get_full_name $pin] stays at [format %.1f [slew_ps $pin typical]] ps at typical"
}

set after_setup [worst max]
set after_hold [worst min]
puts "ECO plan: after, worst setup [format %.2f $after_setup] ps, worst hold [format %.2f $after_hold] ps,\
  $clock_left clock pins over $clock_slew_limit ps, [llength $changes] swaps"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# Write the swaps for the second session
set file [open $build_dir/eco_changes.tcl w]
puts $file "# Threshold-voltage swaps of the timing ECO, written by flow/scripts/eco_plan.tcl"
puts $file "# before: setup [format %.2f $before_setup] ps, hold [format %.2f $before_hold] ps"
puts $file "# after:  setup [format %.2f $after_setup] ps, hold [format %.2f $after_hold] ps, clock pins over\
  $clock_slew_limit ps: $clock_left"
foreach change $changes {
  lassign $change name master target
  puts $file [list eco_swap $name $master $target]
}
close $file
