# Floorplan

source [file dirname [info script]]/load.tcl

# Read the netlist
read_libraries
read_physical_views
read_verilog $build_dir/1_synth.v
link_design $::env(DESIGN_NAME)

# Remove the buffers of synthesis, which placement repair sizes afresh
remove_buffers

# Swap the flip-flops for scan flip-flops
source [file dirname [info script]]/scan.tcl
scan_swap

set block [ord::get_db_block]
foreach library [[ord::get_db] getLibs] {
  if { [$library findSite $::env(PLACE_SITE)] != "NULL" } {
    set site [$library findSite $::env(PLACE_SITE)]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc to_sites { length } {
  return [expr { ceil($length / $::site_width - 1e-6) * $::site_width }]
}

proc to_rows { length } {
  return [expr { ceil($length / $::row_height - 1e-6) * $::row_height }]
}

proc master_area { master } {
  return [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}

if { [info exists ::env(PARTITION_MASTER)] } {
  # Size the top around the partitions and the spine
  set partition [[ord::get_db] findMaster $::env(PARTITION_MASTER)]
  set partition_width [ord::dbu_to_microns [$partition getWidth]]
  set partition_height [ord::dbu_to_microns [$partition getHeight]]
  set margin $::env(CORE_MARGIN)

  # Leave room to put the copies on the 192 nm grid of the M4 and M6 tracks
  set core_width [to_sites [expr { 2 * $partition_width + $::env(SPINE_WIDTH) }]]
  set core_height [to_rows [expr { 2 * $partition_height + $::env(PARTITION_CHANNEL) + 2 * 0.192 }]]
  set die_width [to_sites [expr { $core_width + 2 * $margin }]]
  set die_height [to_rows [expr { $core_height + 2 * $margin }]]
  set core_x [to_sites [expr { ($die_width - $core_width) / 2 }]]
  set core_y [to_rows [expr { ($die_height - $core_height) / 2 }]]
} else {
  # Size the partition from its cell and macro area
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + [master_area $master] }]
    } else {
      set cell_area [expr { $cell_area + [master_area $master] }]
    }
  }
  set core_area [expr { ($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0) }]
  set core_height [expr { sqrt($core_area * $::env(CORE_ASPECT_RATIO)) }]

  # Grow the height to the tallest memory column if needed
  foreach pattern $::env(MACRO_COLUMNS) {
    set column_height 0.0
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
        set column_height [expr { $column_height + [ord::dbu_to_microns [[$inst getMaster] getHeight]] }]
      }
    }
    set core_height [expr { max($core_height, $column_height + 2 * $::env(MACRO_HALO)) }]
  }
  set core_height [to_rows $core_height]
  set core_width [to_sites [expr { $core_area / $core_height }]]
  set core_x [to_sites $::env(CORE_MARGIN)]
  set core_y [to_rows $::env(CORE_MARGIN)]
  set die_width [expr { $core_width + 2 * $core_x }]

  # Make the height 24 nm more than a multiple of 192 nm, the common multiple of the M4 and M6 pitches
  # The M4 and M6 pins of mirrored copies then stay on the top's tracks as well.
  set die_height [expr { ceil(($core_height + 2 * $core_y - 0.024) / 0.192) * 0.192 + 0.024 }]
  puts [format "Cell area %.1f um2, macro area %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr { 100 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]
}

# Create the die, the rows and the tracks
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr { $core_x + $core_width }] [expr { $core_y + $core_height }]]
source $::env(MAKE_TRACKS)

# Move the M6 tracks to the offset of the M4 tracks
# With a common offset, a partition copy mirrored about the x axis can have both its M4 and its M6 pins on track.
odb::dbTrackGrid_destroy [$block findTrackGrid [[[ord::get_db] getTech] findLayer M6]]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064

save_stage 2_1_floorplan
