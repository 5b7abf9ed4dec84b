# Session setup shared by the stages

set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports
set_thread_count $::env(NUM_CORES)

# Read Liberty for each corner of the session
proc read_libraries { } {
  set corners [expr { [info exists ::env(SESSION_CORNERS)] ? $::env(SESSION_CORNERS) : "slow fast" }]
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

  # The kit's fast RVT library has a few arcs that its slow one lacks, which OpenSTA reports cell by cell.
  suppress_message STA 1111
  define_corners {*}$corners
  set ::session_corners $corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

# Read the technology, cell and block abstracts
proc read_physical_views { } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# Set wire parasitics, routing layers and unusable cells
# A level may give a file of its own layer and via resistance and capacitance, read after the platform's, where its
# wires differ from the designs that the platform's values were fitted on (LAYER_RC_FILE).
proc set_flow_environment { } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if { [info exists ::env(LAYER_RC_FILE)] && $::env(LAYER_RC_FILE) != "" } {
    if { ![file readable $::env(LAYER_RC_FILE)] } {
      error "LAYER_RC_FILE $::env(LAYER_RC_FILE) can't be read"
    }
    source $::env(LAYER_RC_FILE)
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_dont_use $::env(DONT_USE_CELLS)
}

# Read the constraints and stop on any name that matches nothing
proc read_constraints { sdc } {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {not found|no valid objects} $messages]
  if { $unmatched } {
    error "$unmatched constraints in $sdc match nothing"
  }

  # Time the scan paths for hold as well
  # The functional constraints hold scan_en at 0. The flow times the shift paths at the functional clock too, so
  # that they get hold repair. Their setup belongs to the 10 ns shift clock, so it is left out here, as is the
  # setup of the static scan enable.
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  set scan_inputs [concat [get_pins -quiet -hierarchical */SI] [get_pins -quiet scan_lockup_*/D]]
  if { [llength $scan_inputs] } {
    set_false_path -setup -to $scan_inputs
  }
}

# Ask hold repair for more delay on the core link inputs than the constraints need
# A level may name input ports whose hold paths lose delay between the repair's estimates and the extracted
# layout; their minimum input delay, counted from the same reference register as the constraints, is lowered by
# the margin for the repair only, and restore_input_hold reads the constraints again after it.
proc tighten_input_hold { } {
  if { ![info exists ::env(INPUT_HOLD_MARGIN)] } {
    return
  }
  set ports {}
  foreach pattern $::env(INPUT_HOLD_PORTS) {
    set found [get_ports -quiet -filter "direction == input" $pattern]
    if { ![llength $found] } {
      error "INPUT_HOLD_PORTS: $pattern matches no input port"
    }
    lappend ports {*}$found
  }
  set_input_delay {*}[at_mean_arrival clk] -min [expr { -$::env(INPUT_HOLD_MARGIN) }] $ports
  puts [format "Hold repair asks for %s ps more on %d input ports" $::env(INPUT_HOLD_MARGIN) [llength $ports]]
}

proc restore_input_hold { } {
  if { ![info exists ::env(INPUT_HOLD_MARGIN)] } {
    return
  }
  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Open a stage's database with its constraints
proc load_stage { stage } {
  read_libraries
  read_db $::build_dir/$stage.odb
  read_constraints $::env(SDC_FILE)
  set_flow_environment
}

# Give the cut layers the platform's via resistance
# The technology LEF gives the cuts no resistance, so extraction would take every via as ideal. The platform's RC
# script gives one value for each cut layer, in kilohms; the database takes ohms.
proc set_cut_resistance { } {
  set tech [ord::get_db_tech]
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $file]
  close $file
  set count 0
  foreach {line cut kohm} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set layer [$tech findLayer $cut]
    if { $layer == "NULL" } {
      error "the platform's RC script names the cut layer $cut, which the technology lacks"
    }
    $layer setResistance [expr { $kohm * 1000.0 }]
    incr count
  }
  if { $count == 0 } {
    error "no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
  }
}

# Extract the routed layout and annotate it to every corner of the session
# Extraction drops the router's patches, so a database is never saved after it. The parasitics are read for each
# corner by name, since one read would leave the other corners without them.
proc annotate_layout { spef } {
  set_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::session_corners {
    read_spef -corner $corner $spef
  }
}

# Write a stage's database
# The database is written beside its name and then renamed, so that a session cut short leaves no partial
# database that make would take as built.
proc save_stage { stage } {
  write_db $::build_dir/$stage.odb.partial
  file rename -force $::build_dir/$stage.odb.partial $::build_dir/$stage.odb
}

# Summarize slack, area and placement legality
proc report_stage { stage } {
  set report $::build_dir/reports/$stage.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap input net fanout} -format full_clock_expanded > $report
  report_checks -path_delay min -group_path_count 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_design_area
}

# Stop on unconstrained endpoints, illegal macros and unconnected supplies
# Before legalization the grid is checked without the cells, whose rails only meet it once they sit in rows.
proc check_flow_integrity { { legal 1 } } {
  set faults {}
  set block [ord::get_db_block]

  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set messages [utl::teeStringEnd]
  # Until the chains are stitched, scan_out is tied low, so it has no path that a constraint could time.
  set scan_flops [llength [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*" *]]
  set unconstrained 0
  foreach line [split $messages "\n"] {
    if { [regexp {^  (\S+)$} $line -> endpoint] } {
      if { $scan_flops == 0 && [string match scan_out* $endpoint] } {
        puts "Not counted before scan stitching: $endpoint"
      } else {
        incr unconstrained
      }
    }
  }
  if { $unconstrained } {
    lappend faults "$unconstrained unconstrained endpoints"
  }

  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { ![$inst isFixed] } {
      lappend faults "macro [$inst getName] is not fixed"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax] } {
      lappend faults "macro [$inst getName] is outside the core"
    }
    if { [$box xMin] % $grid || [$box yMin] % $grid } {
      lappend faults "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        lappend faults "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }

  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
        incr floating
      }
    }
  }
  if { $floating } {
    lappend faults "$floating supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    set options [expr { $legal ? {} : {-floorplanning} }]
    if { [catch { check_power_grid -net $net {*}$options } message] } {
      lappend faults "$net: $message"
    }
  }

  if { [llength $faults] } {
    error "Flow integrity: [join $faults {; }]"
  }
  puts "Flow integrity: every endpoint constrained, macros legal, supplies connected"
}

# Count the standard cells by threshold voltage, leaving out taps
proc report_vt_share { } {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if { $type ni {CORE_WELLTAP CORE_SPACER} && [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour] } {
      dict incr counts $flavour
      incr total
    }
  }
  dict for {flavour count} $counts {
    puts [format "Cells %-4s %7d  %5.1f%%" ${flavour}VT $count [expr { 100.0 * $count / max($total, 1) }]]
  }
  puts "Cells total $total"
}

# Save a picture of the layout without the supply straps
# The viewer leaves out standard cells at more than 0.25 um a pixel.
proc save_picture { stage } {
  save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::build_dir/reports/$stage.png
}
