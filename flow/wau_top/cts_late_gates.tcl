# Late clock gates of the top

# Move each late gate up the tree
# A gated group later than the mean register latency by more than the margin has its gate's clock pin taken from
# its leaf net to the net above that leaf's buffer, one level at a time, while the group stays late and the net
# above is driven by a tree buffer. In run 41 the gated group of an issuer's slot registers came out 78 ps after
# the port registers' mean at SS, which no delay of the early groups could reach.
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

estimate_parasitics -placement
set late_target [mean_latency [register_clock_pins clk]]
set late_moves 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] || [clock_root [$gate findITerm CLK]] != "clk" } {
    continue
  }
  set pins [gate_group_pins $gate]
  if { ![llength $pins] } {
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
