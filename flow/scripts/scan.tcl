# Scan insertion

# Swap every flip-flop but the synchronizers' first stages for its scan twin
# The twin keeps the instance name, place and threshold voltage. Its SE pin and the test pin of every clock
# gate are joined to scan_en. A first stage stays out of the chains, because its scan output would feed a
# flip-flop other than the second stage.
proc scan_swap { } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [$block findNet scan_en]
  set swapped 0
  set kept 0

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if { [string match ICG* [$master getName]] } {
      set pin [$inst findITerm SE]
      set old [$pin getNet]
      if { $old != $enable } {
        $pin disconnect
        $pin connect $enable
        remove_dead_tie $old
      }
      continue
    }
    if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(SL|L|R)$} [$master getName] -> size flavour] } {
      continue
    }
    if { [string match *first_stage* $name] } {
      incr kept
      continue
    }

    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $enable
    $twin setOrient $orient
    $twin setLocation $x $y
    incr swapped
  }
  puts "Scan swap: $swapped flip-flops swapped, $kept synchronizer first stages kept"
}

# Remove a tie cell that no longer drives anything
proc remove_dead_tie { net } {
  if { $net == "NULL" } {
    return
  }
  set loads 0
  set driver {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
    if { $driver != {} && [string match TIE* [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

# Find the clock port that a register's clock pin comes from, through clock gates and buffers
proc clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Order cells along a serpentine of horizontal bands
proc serpentine { insts band } {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr { int($y / $band) }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set result {}
  foreach item [lsort -integer -index 0 $ordered] {
    lappend result [lindex $item 2]
  }
  return $result
}

# Order cells by clock gate, then along a serpentine within each gate's group
# Neighbours in a chain then share a branch of the clock tree, so the shift paths need few hold buffers.
# Groups follow one another from the south.
proc grouped_serpentine { insts band } {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [clock_driver [$inst findITerm CLK]] $inst
  }
  set keyed {}
  dict for {driver members} $groups {
    set sum_y 0
    foreach inst $members {
      incr sum_y [lindex [$inst getLocation] 1]
    }
    lappend keyed [list [expr { $sum_y / [llength $members] }] $members]
  }
  set result {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend result {*}[serpentine [lindex $item 1] $band]
  }
  return $result
}

# Name the instance that drives a clock pin's net, or the port
proc clock_driver { iterm } {
  set net [$iterm getNet]
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      return [[$pin getInst] getName]
    }
  }
  return [$net getName]
}

# Split a list into parts of nearly equal length
proc split_even { items parts } {
  set result {}
  set count [llength $items]
  for { set i 0 } { $i < $parts } { incr i } {
    set first [expr { $i * $count / $parts }]
    set last [expr { ($i + 1) * $count / $parts - 1 }]
    lappend result [lrange $items $first $last]
  }
  return $result
}

# Connect a signal source to a load pin through a new net
set scan_net_index 0
# The source is an output pin or a net.
proc join_pins { source load } {
  set block [ord::get_db_block]
  if { [$load getNet] != "NULL" } {
    $load disconnect
  }
  if { [string match *dbNet* $source] } {
    $load connect $source
    return
  }
  set net [$source getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_net_$::scan_net_index"]
    incr ::scan_net_index
    $source connect $net
  }
  $load connect $net
}

# Add a lockup latch after a source pin, clocked low by the launching clock
# The latch is placed at the pin that it drives, because it gives that pin only half a period in func mode.
proc lockup_latch { name source clock load } {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] $name]
  [$latch findITerm CLK] connect $clock
  join_pins $source [$latch findITerm D]
  lassign [$load getAvgXY] - x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
}

# Drive a port's net from a pin, in place of what drove it
proc drive_port { port source } {
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      $iterm disconnect
      if { [string match TIE* [[$driver getMaster] getName]] } {
        odb::dbInst_destroy $driver
      }
    }
  }
  if { [$source getNet] != "NULL" } {
    # Join the port to the existing net of the source
    set old $net
    foreach iterm [$old getITerms] {
      $iterm disconnect
      $iterm connect [$source getNet]
    }
    $port connect [$source getNet]
    odb::dbNet_destroy $old
  } else {
    $source connect $net
  }
}

# Stitch a list of scan flip-flops into a chain, from a source pin; returns the last output pin
proc stitch { flops source } {
  foreach flop $flops {
    join_pins $source [$flop findITerm SI]
    set source [$flop findITerm QN]
  }
  return $source
}

# Stitch the chains of a level by placement and write their description
# A partition gets two chains. The top gets one chain for each partition chain: spine flip-flops, a lockup latch,
# the partition chain, a lockup latch, more spine flip-flops, and last the configuration registers behind a
# third lockup latch. Each latch is clocked by the top's clk, whose tree is balanced against the partitions'
# insertion, so it holds the chain for half a period at each crossing of a level or a clock.
proc scan_stitch { description } {
  set block [ord::get_db_block]
  set band 10.8
  set band_dbu [ord::microns_to_dbu $band]
  set flops {}
  set config_flops {}
  set partitions {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] } {
      set root [clock_root [$inst findITerm CLK]]
      switch $root {
        clk { lappend flops $inst }
        cfg_clk { lappend config_flops $inst }
        default { error "Scan flip-flop [$inst getName] has no clock port ($root)" }
      }
    } elseif { [[$inst getMaster] isBlock] && [$inst findITerm scan_in\[0\]] != "NULL" } {
      lappend partitions $inst
    }
  }
  set clock_net [[$block findBTerm clk] getNet]
  set chains {}

  if { [llength $partitions] == 0 } {
    set groups [split_even [grouped_serpentine $flops $band_dbu] 2]
    for { set c 0 } { $c < 2 } { incr c } {
      set group [lindex $groups $c]
      set port_in [$block findBTerm scan_in\[$c\]]
      set port_out [$block findBTerm scan_out\[$c\]]
      set source [first_source $port_in]
      set last [stitch $group $source]
      drive_port $port_out $last
      lappend chains [dict create scan_in [$port_in getName] scan_out [$port_out getName] \
        flops [llength $group] inversions [llength $group] segments [list [names_of $group]]]
    }
  } else {
    # Split the spine's flip-flops by quarter, so that each chain stays near its partition
    set die [$block getDieArea]
    set centre_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
    set centre_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
    set quarters [dict create]
    foreach flop $flops {
      lassign [$flop getLocation] x y
      dict lappend quarters [expr { $y >= $centre_y ? "n" : "s" }][expr { $x >= $centre_x ? "e" : "w" }] $flop
    }
    set config_groups [split_even [grouped_serpentine $config_flops $band_dbu] 8]

    # Find the partition chain that the RTL joins to each pair of ports
    set links {}
    for { set i 0 } { $i < 8 } { incr i } {
      set port_in [$block findBTerm scan_in\[$i\]]
      set port_out [$block findBTerm scan_out\[$i\]]
      set partition_in ""
      foreach iterm [[$port_in getNet] getITerms] {
        if { [[[$iterm getInst] getMaster] isBlock] } {
          set partition_in $iterm
        }
      }
      set partition_out ""
      foreach iterm [[$port_out getNet] getITerms] {
        if { [[[$iterm getInst] getMaster] isBlock] } {
          set partition_out $iterm
        }
      }
      if { $partition_in == "" || $partition_out == "" } {
        error "scan_in\[$i\] or scan_out\[$i\] does not reach a partition"
      }
      lappend links [list [[$partition_in getInst] getName] $i $port_in $port_out $partition_in $partition_out]
    }
    set links [lsort -index 0 $links]

    # Balance the chains: take the spine flip-flops quarter by quarter in the order of the chains' partitions,
    # then cut them into equal parts
    set ordered {}
    set seen {}
    foreach link $links {
      set partition [[lindex $link 4] getInst]
      if { [$partition getName] in $seen } {
        continue
      }
      lappend seen [$partition getName]
      set box [$partition getBBox]
      set quarter [expr { [$box yMin] >= $centre_y ? "n" : "s" }][expr { [$box xMin] >= $centre_x ? "e" : "w" }]
      if { [dict exists $quarters $quarter] } {
        lappend ordered {*}[grouped_serpentine [dict get $quarters $quarter] $band_dbu]
      }
    }
    set groups [split_even $ordered 8]

    foreach link $links group $groups config $config_groups {
      lassign $link - i port_in port_out partition_in partition_out
      set partition [$partition_in getInst]
      set half [expr { [llength $group] / 2 }]
      set ahead [lrange $group 0 [expr { $half - 1 }]]
      set behind [lrange $group $half end]

      # Spine ahead of the partition, then a lockup latch
      $partition_in disconnect
      set source [first_source $port_in]
      set last [stitch $ahead $source]
      set entry [lockup_latch scan_lockup_entry_$i $last $clock_net $partition_in]
      join_pins [$entry findITerm Q] $partition_in

      # Partition chain, a lockup latch, then the spine behind it
      $partition_out disconnect
      set exit [lockup_latch scan_lockup_exit_$i $partition_out $clock_net [[lindex $behind 0] findITerm SI]]
      set last [stitch $behind [$exit findITerm Q]]

      # Configuration registers behind a lockup latch
      set segments [list [names_of $ahead] [$entry getName] [$partition getName] [$exit getName] [names_of $behind]]
      if { [llength $config] } {
        set cross [lockup_latch scan_lockup_config_$i $last $clock_net [[lindex $config 0] findITerm SI]]
        set last [stitch $config [$cross findITerm Q]]
        lappend segments [$cross getName] [names_of $config]
      }
      drive_port $port_out $last
      set spine [expr { [llength $group] + [llength $config] }]
      lappend chains [dict create scan_in [$port_in getName] scan_out [$port_out getName] \
        partition [$partition getName] partition_scan_in [[$partition_in getMTerm] getName] \
        partition_scan_out [[$partition_out getMTerm] getName] flops $spine inversions $spine segments $segments]
    }
  }

  # Write the chains for the shift simulation
  set file [open $description w]
  puts $file "\{\"chains\": \["
  set separator ""
  foreach chain $chains {
    puts -nonewline $file $separator
    set separator ",\n"
    puts -nonewline $file "  \{"
    set fields {}
    foreach key {scan_in scan_out partition partition_scan_in partition_scan_out flops inversions} {
      if { [dict exists $chain $key] } {
        set value [dict get $chain $key]
        lappend fields [expr { [string is integer -strict $value] ? "\"$key\": $value" : "\"$key\": \"$value\"" }]
      }
    }
    puts -nonewline $file [join $fields ", "]
    puts -nonewline $file "\}"
  }
  puts $file "\n\]\}"
  close $file
  foreach chain $chains {
    puts "Scan chain [dict get $chain scan_in] to [dict get $chain scan_out]: [dict get $chain flops] flip-flops"
  }
}

proc compare_inst_names { first second } {
  return [string compare [$first getName] [$second getName]]
}

proc names_of { insts } {
  set names {}
  foreach inst $insts {
    lappend names [$inst getName]
  }
  return $names
}

# Return a scan input port's net, cleared of the loads that the RTL gave it
proc first_source { port } {
  set net [$port getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] [$port getName]]
    $port connect $net
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  return $net
}

# Build a buffer tree for the scan enable by placement
# The resizer buffers a net with thousands of loads as one long chain, over 1 ns deep. Here the loads are cut into
# clusters along a serpentine, each driven by a buffer at its centre, level by level up to the port.
proc scan_enable_tree { net_name } {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set level 0
  set band 10.8
  set count 0
  while { [llength $loads] > 16 } {
    set master [[ord::get_db] findMaster [expr { $level == 0 ? "BUFx4_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L" }]]
    set size [expr { $level == 0 ? 20 : 12 }]
    set insts {}
    foreach load $loads {
      lappend insts [$load getInst]
    }
    set pins [dict create]
    foreach load $loads {
      dict set pins [$load getInst] $load
    }
    set ordered [serpentine $insts [ord::microns_to_dbu $band]]
    set drivers {}
    for { set first 0 } { $first < [llength $ordered] } { incr first $size } {
      set group [lrange $ordered $first [expr { $first + $size - 1 }]]
      set sum_x 0
      set sum_y 0
      foreach inst $group {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$count"]
      set output [odb::dbNet_create $block "scan_enable_net_${level}_$count"]
      incr count
      [$buffer findITerm Y] connect $output
      [$buffer findITerm A] connect $net
      foreach inst $group {
        set pin [dict get $pins $inst]
        $pin disconnect
        $pin connect $output
      }
      $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
      $buffer setPlacementStatus PLACED
      lappend drivers [$buffer findITerm A]
    }
    set loads $drivers
    set band [expr { $band * 4 }]
    incr level
  }
  puts "Scan enable tree: $count buffers in $level levels"
}
