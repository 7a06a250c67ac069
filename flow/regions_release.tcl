# Bank regions released after global placement

# The regions have placed the bank logic. Repair, clock and hold buffers come later and must be free to sit in
# the channels next to the macro pins, which the exclusive channel regions would refuse them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "regions: released after global placement"
