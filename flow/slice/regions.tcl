# Slice placement regions

# Make a region over a box in um and put the matching instances in it
# Other cells may still use a region, so it costs no room.
proc hold_in_region {name box pattern} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      incr count
    }
  }
  puts "Region $name holds $count instances named $pattern"
}

# Hold the result registers beside their pins
# The block lanes are left to the placer. Held in their channels, they doubled the share of the die
# that global routing overfills, because every channel then draws all four request keys through its
# mouth.
set index 0
foreach entry $register_regions {
  lassign $entry pattern x1 y1 x2 y2
  hold_in_region port_registers_$index [list $x1 $y1 $x2 $y2] $pattern
  incr index
}
