# Spare cell groups

# Each group holds the netlist's most used gates, a scan flop, a strong
# buffer and its own tie cells, in two abutting rows. Every input is tied
# low, which holds each output still and keeps the flop in reset. Every
# logic cell must lie within 150 um (Manhattan) of a group's middle. The
# groups are placed for 146 um, with 5 um bins of logic, which leaves a
# little room for the cells that the tree and the repairs add later.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {146 * $dbu}]
set spare_rows {
  {sdfrbpq_1 flop inv_1 inv nand2_1 nand2 tielo tie_0}
  {buf_8 buffer nor2_1 nor2 xor2_1 xor2 o21ai_1 o21ai a21oi_1 a21oi tielo tie_1 tielo tie_2}
}
set spare_tie_fanout 8

# Row segments by height, and the hard blockages
array set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments([$box yMin]) [list [$box xMin] [$box xMax] $row]
}
set rows {}
foreach y [lsort -integer [array names segments]] {
  lappend rows [list $y [lindex $segments($y) 0 2]]
}
set row_height [[lindex $rows 0 1] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set site_width [[[lindex $rows 0 1] getSite] getWidth]
set site_origin [[[lindex $rows 0 1] getBBox] xMin]
set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Logic cells at their legal places
set logic {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_width {row_cells} {
  set width 0
  foreach {cell name} $row_cells {
    set width [expr {$width + [[[ord::get_db] findMaster sg13g2_$cell] getWidth]}]
  }
  return $width
}

proc spare_area_free {x index width height} {
  upvar rows rows segments segments keepouts keepouts
  if {$index + 1 >= [llength $rows]} {
    return 0
  }
  foreach row_y [list [lindex $rows $index 0] [lindex $rows [expr {$index + 1}] 0]] {
    set inside 0
    foreach segment $segments($row_y) {
      lassign $segment left right
      if {$x >= $left && $x + $width <= $right} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
  }
  set y [lindex $rows $index 0]
  foreach box $keepouts {
    lassign $box left bottom right top
    if {$x < $right && $x + $width > $left && $y < $top && $y + $height > $bottom} {
      return 0
    }
  }
  return 1
}

# Find the free two-row place nearest a target, on whole sites and rows
set group_width 0
foreach row_cells $spare_rows {
  set group_width [expr {max($group_width, [spare_width $row_cells])}]
}
proc spare_place {target_x target_y} {
  upvar rows rows row_height row_height site_width site_width site_origin site_origin
  upvar group_width group_width segments segments keepouts keepouts
  set best {}
  for {set index 0} {$index < [llength $rows] - 1} {incr index} {
    set y [lindex $rows $index 0]
    set dy [expr {abs($y + $row_height - $target_y)}]
    if {$best ne {} && $dy >= [lindex $best 0]} continue
    set x [expr {$target_x - $group_width / 2}]
    set x [expr {$site_origin + (($x - $site_origin) / $site_width) * $site_width}]
    for {set step 0} {$step < 400} {incr step} {
      set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * 10 * $site_width}]
      set trial [expr {$x + $shift}]
      set cost [expr {$dy + abs($shift)}]
      if {$best ne {} && $cost >= [lindex $best 0]} break
      if {[spare_area_free $trial $index $group_width [expr {2 * $row_height}]]} {
        set best [list $cost $trial $index]
        break
      }
    }
  }
  return [lrange $best 1 2]
}

# Bin the logic, each bin at its middle
set bin [expr {5 * $dbu}]
array set bins {}
foreach cell $logic {
  lassign $cell x y
  incr bins([expr {$x / $bin}],[expr {$y / $bin}])
}
proc spare_candidate {x y} {
  upvar rows rows row_height row_height site_width site_width site_origin site_origin
  upvar group_width group_width segments segments keepouts keepouts bins bins bin bin reach reach
  set place [spare_place $x $y]
  if {$place eq {}} {
    return {}
  }
  lassign $place place_x place_index
  set center_x [expr {$place_x + $group_width / 2}]
  set center_y [expr {[lindex $rows $place_index 0] + $row_height}]
  set covered {}
  foreach key [array names bins] {
    lassign [split $key ,] bin_x bin_y
    set distance [expr {abs(($bin_x * $bin + $bin / 2) - $center_x) +
                        abs(($bin_y * $bin + $bin / 2) - $center_y)}]
    if {$distance <= $reach} {
      lappend covered $key
    }
  }
  return [list $center_x $center_y $place_x $place_index $covered]
}

# Tile the core with diamonds of 143 um radius, on the lattice offset that
# needs the fewest of them to hold all the logic. In coordinates turned by
# 45 degrees the diamonds are squares of 286 um. The 3 um to spare allow for
# snapping a group to rows and sites.
set radius [expr {$reach - 3 * $dbu}]
set pitch [expr {2 * $radius}]
set best_points {}
foreach offset_u [list 0 [expr {$radius / 2}] $radius [expr {3 * $radius / 2}]] {
  foreach offset_v [list 0 [expr {$radius / 2}] $radius [expr {3 * $radius / 2}]] {
    array unset points
    foreach key [array names bins] {
      lassign [split $key ,] bin_x bin_y
      set x [expr {$bin_x * $bin + $bin / 2}]
      set y [expr {$bin_y * $bin + $bin / 2}]
      set u [expr {round(double($x + $y - $offset_u) / $pitch)}]
      set v [expr {round(double($x - $y - $offset_v) / $pitch)}]
      set points($u,$v) [list [expr {($u * $pitch + $offset_u + $v * $pitch + $offset_v) / 2}] \
                              [expr {($u * $pitch + $offset_u - $v * $pitch - $offset_v) / 2}]]
    }
    if {$best_points eq {} || [array size points] < [llength $best_points]} {
      set best_points {}
      foreach key [lsort [array names points]] {
        lappend best_points $points($key)
      }
    }
  }
}
puts "spares: [llength $best_points] lattice points hold the logic"

# Place a group at each point, then one at any logic left beyond reach
set groups {}
foreach point $best_points {
  set candidate [spare_candidate {*}$point]
  if {$candidate eq {}} continue
  foreach key [lindex $candidate 4] {
    unset -nocomplain bins($key)
  }
  lappend groups [lrange $candidate 0 3]
}
while {[array size bins] > 0} {
  lassign [split [lindex [lsort [array names bins]] 0] ,] bin_x bin_y
  set x [expr {$bin_x * $bin + $bin / 2}]
  set y [expr {$bin_y * $bin + $bin / 2}]
  set candidate [spare_candidate $x $y]
  if {$candidate eq {} || [lsearch [lindex $candidate 4] $bin_x,$bin_y] < 0} {
    error "spares: no place within reach of the logic at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
  }
  puts "spares: group added at the logic at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
  foreach key [lindex $candidate 4] {
    unset -nocomplain bins($key)
  }
  lappend groups [lrange $candidate 0 3]
}

# Build the groups, fixed and untouchable but for the flop, which the tree
# builder must be able to read
set number 0
set untouchable {}
foreach group [lsort -integer -index 1 [lsort -integer -index 0 $groups]] {
  lassign $group center_x center_y place_x place_index
  set prefix [format "spare_g%02d" $number]
  incr number
  set inputs {}
  set ties {}
  foreach row_cells $spare_rows offset {0 1} {
    set row [lindex $rows [expr {$place_index + $offset}] 1]
    set y [[$row getBBox] yMin]
    set x $place_x
    foreach {cell name} $row_cells {
      set master [[ord::get_db] findMaster sg13g2_$cell]
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      if {$cell ne "sdfrbpq_1"} {
        lappend untouchable $inst
      }
      set x [expr {$x + [$master getWidth]}]
      if {$cell eq "tielo"} {
        lappend ties $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
          lappend inputs $iterm
        }
      }
    }
  }

  # Tie the inputs low, at most 8 to a tie cell
  set index 0
  foreach tie $ties {
    set net [odb::dbNet_create $block ${prefix}_low_[lsearch $ties $tie]]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $index [expr {$index + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    incr index $spare_tie_fanout
  }
  if {$index < [llength $inputs]} {
    error "spares: $prefix has [llength $inputs] inputs for [llength $ties] tie cells"
  }
}

# Connect the supplies before dont_touch, which global_connect skips
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
puts "spares: $number groups of [expr {[llength [concat {*}$spare_rows]] / 2}] cells"
