# Northern partitions 2 um too far north
# Fails: channel between
# The channels between the stacked partitions grow from 10.15 to 12.15 um, just over the limit of 12 um.
set block [ord::get_db_block]
foreach name {u_partition_nw u_partition_ne} {
  set inst [$block findInst $name]
  set location [$inst getLocation]
  $inst setPlacementStatus PLACED
  $inst setLocation [lindex $location 0] [expr { [lindex $location 1] + [ord::microns_to_dbu 2.0] }]
  $inst setPlacementStatus LOCKED
}
