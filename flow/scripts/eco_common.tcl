# Timing ECO: targets and procedures shared by the planning and the applying session

# The clock slew limit of the specification is judged at the typical corner, so that corner is loaded too.
set ::env(SESSION_CORNERS) "slow fast typical"

# Targets of the ECO
# Setup is mended to a small margin, since this extraction equals sign-off's. Hold is mended with 6 ps of margin,
# because a block's internal hold reads 4 to 6 ps worse in flat timing across both levels than alone. Clock slew is
# mended to 0.5 ps under the specification's 60 ps at the typical corner.
set ::setup_margin 2.0
set ::hold_margin 6.0
set ::clock_slew_limit 59.5
set ::max_rounds 40

proc ps { seconds } {
  return [expr { $seconds * 1e12 }]
}

proc worst { kind } {
  return [ps [sta::worst_slack_cmd $kind]]
}

# Worst slew of a pin at a corner, in ps
proc slew_ps { pin corner } {
  sta::redirect_string_begin
  report_slews -scenes $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  set worst 0.0
  foreach {match value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
    set worst [expr { max($worst, $value) }]
  }
  if { ![regexp {[0-9.]+:[0-9.]+} $text] } {
    error "no slew read for [get_full_name $pin] at $corner: $text"
  }
  return $worst
}

# Register clock pins over a limit at the typical corner, from a list of pins
proc slow_clock_pins { pins limit } {
  set slow {}
  foreach pin $pins {
    if { [slew_ps $pin typical] > $limit } {
      lappend slow $pin
    }
  }
  return $slow
}


# Register clock pins that may be near the limit: the property gives the worst slew over the corners, so only the
# pins that it puts near the limit are read at the typical corner, and those within 5 ps of the limit are kept.
proc clock_pin_candidates { } {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if { [get_property $pin slew_max] >= 0.8 * $::clock_slew_limit } {
      lappend pins $pin
    }
  }
  return [slow_clock_pins $pins [expr { $::clock_slew_limit - 5.0 }]]
}
