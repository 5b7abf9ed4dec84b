# Macro placement

source [file dirname [info script]]/load.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set halo $::env(MACRO_HALO)
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]

proc width_of { inst } {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc height_of { inst } {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Find block instances whose name matches a pattern
proc blocks_matching { pattern } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names { first second } {
  return [string compare [$first getName] [$second getName]]
}

if { [info exists ::env(PARTITION_MASTER)] } {
  # Place the partitions around the spine
  # Each copy is mirrored so that its pin edge faces the spine and its bank and slice pins sit at the die centre.
  set partition [[ord::get_db] findMaster $::env(PARTITION_MASTER)]
  set partition_width [ord::dbu_to_microns [$partition getWidth]]
  set partition_height [ord::dbu_to_microns [$partition getHeight]]
  set east_x [expr { $core_right - $partition_width }]

  # Keep every copy on the 192 nm grid of the M4 and M6 tracks
  set south_y [expr { ceil($core_bottom / 0.192) * 0.192 }]
  set north_y [expr { floor(($core_top - $partition_height) / 0.192) * 0.192 }]
  foreach {pattern orientation x y} [list \
    *nw R0 $core_left $north_y \
    *ne MY $east_x $north_y \
    *sw MX $core_left $south_y \
    *se R180 $east_x $south_y] {
    foreach inst [blocks_matching $pattern] {
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    }
  }

  # Keep the channels between north and south partitions free of cells
  # Rows in the channels are cut back to the spine, so neither cells nor taps are placed there.
  set channel_bottom [ord::microns_to_dbu [expr { $south_y + $partition_height }]]
  set channel_top [ord::microns_to_dbu $north_y]
  set spine_left [ord::microns_to_dbu [expr { $core_left + $partition_width }]]
  set spine_right [ord::microns_to_dbu $east_x]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] < $channel_bottom || [$box yMax] > $channel_top } {
      continue
    }
    set site [$row getSite]
    set site_dbu [$site getWidth]
    set first [expr { ($spine_left - [$box xMin] + $site_dbu - 1) / $site_dbu }]
    set last [expr { ($spine_right - [$box xMin]) / $site_dbu }]
    set name [$row getName]
    set x [expr { [$box xMin] + $first * $site_dbu }]
    set y [$box yMin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL [expr { $last - $first }] $site_dbu
  }

  # Place the bitmap memory in the south part of the spine
  # Its pins are on its west edge, so it sits east of the spine centre line and faces it.
  set spine_centre [expr { ($core_left + $core_right) / 2 }]
  foreach inst [blocks_matching $::env(BITMAP_PATTERN)] {
    set x [expr { $spine_centre + $::env(BITMAP_OFFSET_X) }]
    set y [expr { $core_bottom + ($core_top - $core_bottom) / 4 - [height_of $inst] / 2 }]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  }
} else {
  # Size the pin channel after each memory column
  # The channel holds a scan flop for every memory pin and about five hold buffers for every memory input,
  # at the core utilization, and a halo on either side.
  set memory [lindex [blocks_matching *] 0]
  set pins 0
  set inputs 0
  foreach term [[$memory getMaster] getMTerms] {
    if { [$term getSigType] == "SIGNAL" } {
      incr pins
      if { [$term getIoType] == "INPUT" } {
        incr inputs
      }
    }
  }
  set flop [[ord::get_db] findMaster $::env(SCAN_FLOP_CELL)]
  set flop_area [expr { [ord::dbu_to_microns [$flop getWidth]] * [ord::dbu_to_microns [$flop getHeight]] }]
  set buffer [[ord::get_db] findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
  set buffer_area [expr { [ord::dbu_to_microns [$buffer getWidth]] * [ord::dbu_to_microns [$buffer getHeight]] }]
  set cell_width [expr { ($pins * $flop_area + $inputs * 5 * $buffer_area) / \
    ([height_of $memory] * $::env(CORE_UTILIZATION) / 100.0) }]
  set channel [expr { ceil(($cell_width + 2 * $halo) / $site_width) * $site_width }]
  puts [format "Memory pins %d, inputs %d, channel %.3f um" $pins $inputs $channel]

  # Stack the memories in columns on the west edge
  # Their pins are on the LEF's west edge, so MY turns them toward the spine. place_macro lifts a macro onto the
  # tracks of its M4 pins, so a column at the top edge starts one track lower.
  set track [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer M4] getPitch]]

  # Leave six M4 tracks between stacked memories
  # A memory's lowest pin lies 48 nm above its edge, so a wire into it abutting the memory below breaks the M4
  # spacing to that memory's obstruction.
  set gap [expr { 6 * $track }]
  set x $core_left
  foreach pattern $::env(MACRO_COLUMNS) align $::env(MACRO_COLUMN_ALIGN) {
    set column [blocks_matching $pattern]
    set y [expr { $align == "bottom" ? $core_bottom : $core_top }]
    foreach inst $column {
      if { $align == "top" } {
        set y [expr { floor(($y - [height_of $inst]) / $track) * $track }]
      }
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
      if { $align == "bottom" } {
        set y [expr { $y + [height_of $inst] + $gap }]
      }
    }
    set x [expr { ceil(($x + [width_of [lindex $column 0]] + $channel) / $site_width) * $site_width }]
  }
}

# Cut the rows around the macros and insert taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

save_stage 2_2_macro_place
