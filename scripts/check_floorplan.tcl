# Floorplan and scan check

set level $::env(DESIGN_NAME)
set build_dir $::env(BUILD_DIR)
set placed [expr { [info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_2_detail_place.odb" }]
set floorplan [expr { [info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) \
  : "$build_dir/2_1_floorplan.odb" }]

# Targets of each level
set targets [dict create \
  wau_partition {utilization 54 aspect 1.5 channel {} pin_edges {east} pin_layers {M4 M6} top_layer M6 \
    supply_layer M6 chains 2} \
  wau_top {utilization {} aspect {} channel 12 pin_edges {south north} pin_layers {M5 M7} top_layer M7 \
    supply_layer M9 chains 8}]
set target [dict get $targets $level]
set failures 0

proc pass { message } {
  puts "PASS  $message"
}

proc fail { message } {
  puts "FAIL  $message"
  incr ::failures
}

proc judge { ok message } {
  if { $ok } { pass $message } else { fail $message }
}

proc microns { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc box_area { box } {
  return [expr { [microns [expr { [$box xMax] - [$box xMin] }]] * [microns [expr { [$box yMax] - [$box yMin] }]] }]
}

puts "Checking $placed against the targets of $level"
read_db $placed
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Check utilization and aspect of the floorplan
if { [dict get $target utilization] != "" } {
  set before [odb::dbDatabase_create]
  odb::read_db $before $floorplan
  set used 0.0
  foreach inst [[[$before getChip] getBlock] getInsts] {
    set used [expr { $used + [box_area [$inst getBBox]] }]
  }
  set floorplan_core [[[$before getChip] getBlock] getCoreArea]
  set utilization [expr { 100.0 * $used / [box_area $floorplan_core] }]
  judge [expr { abs($utilization - [dict get $target utilization]) <= 1.0 }] \
    [format "utilization %.1f%% of synthesized cells and macros (target %s%%)" $utilization \
      [dict get $target utilization]]
  set aspect [expr { double([$core yMax] - [$core yMin]) / ([$core xMax] - [$core xMin]) }]
  judge [expr { abs($aspect - [dict get $target aspect]) <= 0.05 }] \
    [format "core aspect %.3f, height over width (target %s)" $aspect [dict get $target aspect]]
}

# Report placed utilization as signoff counts it
set used 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ni {CORE_SPACER CORE_ANTENNACELL} } {
    set used [expr { $used + [box_area [$inst getBBox]] }]
  }
}
puts [format "INFO  placed utilization %.1f%% (cells, taps and macros over the core)" \
  [expr { 100.0 * $used / [box_area $core] }]]

# Find the spine side of the die
# The partition master faces the spine with its east edge. The top's spine runs north to south in the middle.
set die_centre_x [expr { ([$die xMin] + [$die xMax]) / 2.0 }]
set die_centre_y [expr { ([$die yMin] + [$die yMax]) / 2.0 }]
proc faces_spine { inst } {
  set box [$inst getBBox]
  set centre_x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] == "SIGNAL" } {
      set geometry [$iterm getBBox]
      set sum [expr { $sum + ([$geometry xMin] + [$geometry xMax]) / 2.0 }]
      incr count
    }
  }
  set pins_x [expr { $sum / max($count, 1) }]
  if { $::level == "wau_partition" } {
    return [expr { $pins_x > $centre_x }]
  }
  return [expr { abs($pins_x - $::die_centre_x) < abs($centre_x - $::die_centre_x) }]
}

# Check macro orientation and keep-outs
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
    judge [faces_spine $inst] "[$inst getName] ([$inst getOrient]) has its pins toward the spine"
  }
}
set intruders 0
set halo_dbu [ord::microns_to_dbu $::env(MACRO_HALO)]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if { [$box xMax] > [$keepout xMin] - $halo_dbu + 1 && [$box xMin] < [$keepout xMax] + $halo_dbu - 1 \
      && [$box yMax] > [$keepout yMin] - $halo_dbu + 1 && [$box yMin] < [$keepout yMax] + $halo_dbu - 1 } {
      incr intruders
      if { $intruders <= 5 } {
        puts "      [$inst getName] lies within the keep-out of [$macro getName]"
      }
    }
  }
}
if { $level == "wau_top" } {
  foreach inst $macros {
    if { [[$inst getMaster] getName] != "wau_partition" } {
      continue
    }
    set bank_y [[[$inst findITerm bank_address\[0\]] getBBox] yMin]
    set result_y [[[$inst findITerm result_valid] getBBox] yMin]
    judge [expr { abs($bank_y - $die_centre_y) < abs($result_y - $die_centre_y) }] \
      "[$inst getName] has its bank pins nearer the die centre than its result pins"
  }
}
judge [expr { $intruders == 0 }] "$intruders cells within the $::env(MACRO_HALO) um macro keep-outs"

# Measure the channels between partitions
# Partitions stacked north and south leave a plain channel, and those side by side have the spine between them.
if { [dict get $target channel] != "" } {
  set partitions {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] == $::env(PARTITION_MASTER) } {
      lappend partitions $inst
    }
  }
  judge [expr { [llength $partitions] == 4 }] "[llength $partitions] partitions placed (target 4)"
  foreach first $partitions {
    foreach second $partitions {
      if { [string compare [$first getName] [$second getName]] >= 0 } {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      set names "[$first getName] and [$second getName]"
      if { min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) } {
        set low [expr { min([$a yMax], [$b yMax]) }]
        set high [expr { max([$a yMin], [$b yMin]) }]
        set inside 0
        foreach inst [$block getInsts] {
          set box [$inst getBBox]
          if { ![[$inst getMaster] isBlock] && [$box yMax] > $low && [$box yMin] < $high
            && [$box xMax] > max([$a xMin], [$b xMin]) && [$box xMin] < min([$a xMax], [$b xMax]) } {
            incr inside
          }
        }
        judge [expr { [microns [expr { $high - $low }]] <= [dict get $target channel] }] \
          [format "channel between %s %.2f um, %d cells in it (at most %s um)" $names \
            [microns [expr { $high - $low }]] $inside [dict get $target channel]]
      } elseif { min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin]) } {
        set width [microns [expr { max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax]) }]]
        puts [format "INFO  spine between %s %.2f um" $names $width]
      }
    }
  }
}

# Check signal pins: edges and layers
set misplaced 0
set wrong_layer 0
set signal_pins 0
foreach term [$block getBTerms] {
  if { [$term getSigType] != "SIGNAL" } {
    continue
  }
  incr signal_pins
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      set edges {}
      if { [$box xMax] == [$die xMax] } { lappend edges east }
      if { [$box xMin] == [$die xMin] } { lappend edges west }
      if { [$box yMax] == [$die yMax] } { lappend edges north }
      if { [$box yMin] == [$die yMin] } { lappend edges south }
      set on_edge 0
      foreach edge $edges {
        if { $edge in [dict get $target pin_edges] } {
          set on_edge 1
        }
      }
      if { !$on_edge } {
        incr misplaced
        if { $misplaced <= 5 } {
          puts "      [$term getName] is on edge '$edges'"
        }
      }
      if { [[$box getTechLayer] getName] ni [dict get $target pin_layers] } {
        incr wrong_layer
      }
    }
  }
}
judge [expr { $misplaced == 0 }] "$signal_pins signal pins, $misplaced off the [dict get $target pin_edges] edges"
judge [expr { $wrong_layer == 0 }] "$wrong_layer pin shapes off [dict get $target pin_layers]"

# Check supply pins
set supply_layers {}
foreach term [$block getBTerms] {
  if { [$term getSigType] in {POWER GROUND} } {
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
judge [expr { [dict keys $supply_layers] == [list [dict get $target supply_layer]] }] \
  "supply pins on [dict keys $supply_layers] (target [dict get $target supply_layer])"

# Check routing layer settings
judge [expr { $::env(MAX_ROUTING_LAYER) == [dict get $target top_layer] }] \
  "routing up to $::env(MAX_ROUTING_LAYER) (target [dict get $target top_layer])"
judge [expr { $::env(SUPPLY_PIN_LAYER) == [dict get $target supply_layer] }] \
  "supply pin layer setting $::env(SUPPLY_PIN_LAYER)"

# Count scan chains
# A chain runs from a scan_in port through scan flops, entering each at SI, to a scan_out port. Buffers and
# inverters on the way are followed, a lockup latch is passed from D to Q, and a partition from its scan_in pin
# to the scan_out pin of the same number. A flop's output also feeds its functional loads, so the search looks
# through every buffer below a net for the next scan input before it gives up.
proc next_step { net } {
  set pending [list $net]
  set seen {}
  while { [llength $pending] } {
    set pending [lassign $pending current]
    if { [$current getName] in $seen } {
      continue
    }
    lappend seen [$current getName]
    foreach bterm [$current getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        return [list end {}]
      }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [string match SDF* $master] && $pin == "SI" } {
        return [list flop [[$inst findITerm QN] getNet]]
      }
      if { [string match DLL* $master] && $pin == "D" } {
        return [list latch [[$inst findITerm Q] getNet]]
      }
      if { [[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index] } {
        return [list block [[$inst findITerm "scan_out\[$index\]"] getNet]]
      }
    }
    foreach iterm [$current getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if { [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master] } {
        foreach out [[$iterm getInst] getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
if { $scan_flops == 0 } {
  puts "INFO  no scan flops yet, so chains are not counted"
} else {
  set chains 0
  set chained 0
  foreach term [$block getBTerms] {
    if { ![string match scan_in* [$term getName]] || [$term getNet] == "NULL" } {
      continue
    }
    set net [$term getNet]
    set length 0
    set steps 0
    while { $net != "NULL" && $steps < 1000000 } {
      incr steps
      lassign [next_step $net] kind net
      if { $kind == "end" } {
        incr chains
        break
      }
      if { $kind == "" } {
        break
      }
      if { $kind == "flop" } {
        incr length
      }
    }
    puts "      chain from [$term getName]: $length flops"
    incr chained $length
  }
  judge [expr { $chains == [dict get $target chains] }] "$chains scan chains (target [dict get $target chains])"
  judge [expr { $chained == $scan_flops }] "$chained of $scan_flops scan flops on a chain"
}

if { $failures } {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
