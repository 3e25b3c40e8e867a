# Slice placement regions

# Hold the result registers beside their pins
# Other cells may still use a region, so it costs no room. The block lanes are left to the placer:
# held in their channels, they doubled the share of the die that global routing overfills, because
# every channel then draws all four request keys through its mouth.
set block [ord::get_db_block]
set index 0
foreach entry $register_regions {
  lassign $entry pattern x1 y1 x2 y2
  set region [odb::dbRegion_create $block port_registers_$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  set group [odb::dbGroup_create $region port_registers_$index]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      incr count
    }
  }
  puts "Region $index holds $count registers named $pattern"
  incr index
}
