# Floorplan with a tenth of the standard cells removed
# Fails: utilization
# Removing every tenth standard cell brings the utilization from 54.0% down to 51.8%.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE" && [incr count] % 10 == 0 } {
    odb::dbInst_destroy $inst
  }
}
