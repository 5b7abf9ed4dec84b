# Timing ECO: targets and procedures shared by the planning and the applying session

# The clock slew limit of the specification is judged at the typical corner, so that corner is loaded too.
set ::env(SESSION_CORNERS) "slow fast typical"

# Targets of the ECO
# Setup is mended to 3 ps above zero, so that closure holds against the few ps by which one detailed routing of a
# placement differs from another; this extraction equals sign-off's. Hold is mended with 6 ps of margin, because a
# block's internal hold reads 4 to 6 ps worse in flat timing across both levels than alone. Clock slew is mended
# to 0.5 ps under the specification's 60 ps at the typical corner. A level may set its own aims in its
# configuration (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN, ECO_CLOCK_SLEW_LIMIT, in ps).
proc eco_aim { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}
set ::setup_margin [eco_aim ECO_SETUP_MARGIN 3.0]
set ::hold_margin [eco_aim ECO_HOLD_MARGIN 6.0]
set ::clock_slew_limit [eco_aim ECO_CLOCK_SLEW_LIMIT 59.5]
puts "ECO aims: setup $::setup_margin ps, hold $::hold_margin ps, clock slew $::clock_slew_limit ps at typical"
set ::max_rounds 40
# Signal slew is mended to 10% under the kit's 320 ps at the slow corner, since the new wires are only extracted
# after the ECO. Clock buffers go half way to registers more than 40 um from their net's driver.
set ::signal_slew_limit 288.0
set ::slew_buffer_cell BUFx4_ASAP7_75t_R
set ::clock_buffer_reach 40.0
# Each clock buffer drives one group of registers within 15 um of the group's centre. In run 41 one buffer served
# 11 clock pins of five arbiters and the drain, and its routed net read 80 ps of slew.
set ::clock_group_reach 15.0
# Registers behind a new clock buffer are held to a further 10 ps of hold, since the buffer's net is timed without
# wires until the layout is extracted again. In run 41 a drain register behind such a buffer read at least 8.9 ps
# less after extraction than in the ECO, and missed hold by 2.9 ps.
set ::clock_buffer_hold_extra 10.0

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

# Nets with a pin over a slew limit at a corner, in ps: the limit is set on the design for the query and taken
# off again, and the report's pins are read back. A line of the report that can't be read stops the session.
proc slew_violator_nets { corner limit } {
  set_max_transition [expr { $limit }] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $corner
  set text [sta::redirect_string_end]
  set_max_transition 1e6 [current_design]
  set nets [dict create]
  set reading 0
  foreach line [split $text "\n"] {
    if { [regexp {^-+$} [string trim $line]] } {
      set reading 1
      continue
    }
    if { !$reading || [string trim $line] == "" } {
      if { $reading && [string trim $line] == "" } {
        set reading 0
      }
      continue
    }
    if { ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} [string trim $line] -> name] } {
      error "slew report: a line that can't be read: $line"
    }
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      set pin [get_ports -quiet $name]
    }
    if { $pin == "" } {
      error "slew report: no pin $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net != "" } {
      dict set nets [get_full_name $net] 1
    }
  }
  return [dict keys $nets]
}
