# Spare group removed near the middle of the core

set core [[ord::get_db_block] getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Find the group nearest the middle
set nearest ""
set nearest_distance 1e18
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
  if {$distance < $nearest_distance} {
    set nearest $group
    set nearest_distance $distance
  }
}

# Destroy its tie nets and cells
set members {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ${nearest}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend members $inst
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[string match ${nearest}_* [$net getName]]} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}
foreach inst $members {
  odb::dbInst_destroy $inst
}
puts "spares_group_removed: removed $nearest"
