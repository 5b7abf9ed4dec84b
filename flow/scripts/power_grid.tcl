# Power grid

source [file dirname [info script]]/load.tcl
load_stage 2_2_macro_place

# Join supply pins to the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Collect the masters of the memories and partitions
set memories {}
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { [info exists ::env(PARTITION_MASTER)] && $master == $::env(PARTITION_MASTER) } {
    lappend partitions $master
  } else {
    lappend memories $master
  }
}
set memories [lsort -unique $memories]
set partitions [lsort -unique $partitions]

# Build the standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Add the top mesh above the partitions
# The via cut pitches keep the V6 and V8 arrays within the spacing rules of the kit.
if { [llength $partitions] } {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Join the M7 straps to the partitions' M6 supply pins
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

# Join the memories' M4 supply pins to the M5 straps that cross them
# A level may give its memories M5 straps of their own at a finer pitch than the core's 5.4 um, which take the
# place of the core straps over each memory. The top's bitmap memory is 8.36 um wide, so the core pitch crosses
# it with two straps of each supply, and each 0.096 um M4 rail carries its current up to 2.7 um to a via.
if { [llength $memories] } {
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories \
    -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
  if { [info exists ::env(MEMORY_STRAP_PITCH)] } {
    add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(MEMORY_STRAP_PITCH) \
      -offset $::env(MEMORY_STRAP_OFFSET)
    add_pdn_connect -grid memories -layers {M5 M6}
  }
  add_pdn_connect -grid memories -layers {M4 M5}

  # Add M7 straps over the memories where a level asks for them
  # Over the top's bitmap memory the drop map of run 32 rose from about 7 mV at the cells beside it to 13.7 mV at
  # the memory, whose current reached the M8 straps only through the two M7 straps of the core pitch at its edges.
  if { [info exists ::env(MEMORY_M7_STRAP_PITCH)] } {
    add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 0.544 -pitch $::env(MEMORY_M7_STRAP_PITCH) \
      -offset $::env(MEMORY_M7_STRAP_OFFSET)
    add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid memories -layers {M7 M8}
  }
}

pdngen

save_stage 2_3_power_grid
