# Late clock gates of the top

# Move each late gate of port registers up the tree
# A gated group that holds a register on a path from or to a port, and is later than the mean register latency by
# more than the margin, has its gate's clock pin taken from its leaf net to the net above that leaf's buffer, one
# level at a time, while the group stays late and the net above is driven by a tree buffer. In run 41 a gated
# group of an issuer's slot registers came out 78 ps after the port registers' mean at SS, which no delay of the
# early groups could reach. Only such groups move: moving all 77 late groups in a first try of run 43 put the
# gates' enables 562 ps short of setup and left a scan path 48 ps short of hold after repair.
proc gate_group_pins { gate } {
  set pins {}
  foreach leaf [clock_leaves [[$gate findITerm GCLK] getNet]] {
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]] } {
        lappend pins [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $pins
}

# Collect the registers on port paths
# The clocks, the scan enable, which functional mode holds at 0, and the reset inputs, which pass synchronizers,
# are left out.
set port_registers [dict create]
set data_inputs {}
foreach port [all_inputs] {
  if { [lsearch -exact {clk cfg_clk scan_en rst_n cfg_rst_n} [get_full_name $port]] < 0 } {
    lappend data_inputs $port
  }
}
foreach path_end [find_timing_paths -path_delay max -from $data_inputs -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  foreach cell [get_cells -quiet -of_objects [$path_end pin]] {
    dict set port_registers [get_full_name $cell] 1
  }
}
foreach path_end [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1000000 \
    -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
  foreach cell [get_cells -quiet -of_objects [lindex [[$path_end path] pins] 0]] {
    dict set port_registers [get_full_name $cell] 1
  }
}
puts "Late clock gates: [dict size $port_registers] registers on port paths"

estimate_parasitics -placement
set late_target [mean_latency [register_clock_pins clk]]
set late_moves 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] || [clock_root [$gate findITerm CLK]] != "clk" } {
    continue
  }
  set pins [gate_group_pins $gate]
  set on_port_path 0
  foreach pin $pins {
    if { [dict exists $port_registers [get_full_name [$pin instance]]] } {
      set on_port_path 1
      break
    }
  }
  if { !$on_port_path } {
    continue
  }
  set latency [mean_latency $pins]
  set start $latency
  set levels 0
  while { $latency - $late_target > $::env(GATE_BALANCE_MARGIN) && $levels < 4 } {
    set clock_pin [$gate findITerm CLK]
    set below [$clock_pin getNet]
    set driver ""
    foreach iterm [$below getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
      break
    }
    set above [[$driver findITerm A] getNet]
    if { $above == "NULL" } {
      break
    }
    $clock_pin disconnect
    $clock_pin connect $above
    estimate_parasitics -placement
    set moved [mean_latency $pins]

    # Go back where the level above is no earlier
    if { $moved >= $latency } {
      $clock_pin disconnect
      $clock_pin connect $below
      estimate_parasitics -placement
      break
    }
    set latency $moved
    incr levels
  }
  if { $levels } {
    incr late_moves
    puts [format "Clock gate %s: %d registers from %.1f ps to %.1f ps against %.1f ps, %d levels up" \
      [$gate getName] [llength $pins] $start $latency $late_target $levels]
  } elseif { $latency - $late_target > $::env(GATE_BALANCE_MARGIN) } {
    puts [format "Clock gate %s: %d registers at %.1f ps against %.1f ps, left late" [$gate getName] \
      [llength $pins] $latency $late_target]
  }
}
puts "Late clock gates moved: $late_moves"
