# Spare nand2 removed from the group nearest the middle of the core

set block [ord::get_db_block]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Find the group nearest the middle
set nearest ""
set nearest_distance 1e18
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
  if {$distance < $nearest_distance} {
    set nearest $group
    set nearest_distance $distance
  }
}

# Destroy its nand2
set inst [$block findInst ${nearest}_nand2]
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
  if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}
odb::dbInst_destroy $inst
puts "spares_type_removed: removed ${nearest}_nand2"
