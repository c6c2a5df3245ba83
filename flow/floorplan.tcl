# Macro placement

source $::env(PROJECT_HOME)/flow/macros.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]

proc to_microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Return the one instance of a master whose name matches a pattern
proc find_macro {block pattern master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![string match "*${pattern}*" [$inst getName]]} continue
    lappend found $inst
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

# Return the edge of an unrotated master that holds its signal pins
proc pin_edge {master} {
  set lowest [$master getHeight]
  set highest 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        set lowest [expr {min($lowest, [$box yMin])}]
        set highest [expr {max($highest, [$box yMax])}]
      }
    }
  }
  if {$highest < [$master getHeight] / 2} {
    return bottom
  }
  if {$lowest > [$master getHeight] / 2} {
    return top
  }
  error "floorplan: [$master getName] has pins on both long edges"
}

# Place each macro
set placed {}
foreach {pattern master place orientation} $macro_placement {
  set inst [find_macro $block $pattern $master]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]

  switch -- [lindex $place 0] {
    north-west {
      set x $core_left
      set y [expr {$core_top - $height}]
    }
    south-west {
      set x $core_left
      set y $core_bottom
    }
    north-east {
      set x [expr {$core_right - $width}]
      set y [expr {$core_top - $height}]
    }
    south-east {
      set x [expr {$core_right - $width}]
      set y $core_bottom
    }
    below {
      lassign [dict get $placed [lindex $place 1]] above_x above_y
      set x $above_x
      set y [expr {$above_y - round([lindex $place 2] * $units) - $height}]
    }
    default {
      error "floorplan: unknown place '$place' for $pattern"
    }
  }

  # Snap to the site grid in x, leaving less than one site at the east edge
  set x [expr {$core_left + (($x - $core_left) / $site_width) * $site_width}]
  set y [expr {($y / $grid) * $grid}]
  if {$y < $core_bottom} {
    error "floorplan: $pattern at y [to_microns $y] is below the core"
  }

  place_macro -macro_name [$inst getName] -location [list [to_microns $x] [to_microns $y]] \
    -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  dict set placed $pattern [list $x $y]
  puts "floorplan: $pattern [$inst getName] at ([to_microns $x], [to_microns $y]) $orientation"
}

# Add keep-outs around each macro
foreach {pattern master place orientation} $macro_placement {
  set inst [find_macro $block $pattern $master]
  set box [$inst getBBox]
  set edge [pin_edge [$inst getMaster]]
  if {$orientation in {MX R180}} {
    set edge [expr {$edge eq "bottom" ? "top" : "bottom"}]
  }

  foreach side {left bottom right top} {
    set keepout [expr {$side eq $edge ? $pin_side_keepout : $back_side_keepout}]
    set depth [expr {round($keepout * $units)}]
    switch $side {
      left {
        set area [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
      }
      right {
        set area [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
      }
      bottom {
        set area [list [expr {[$box xMin] - $depth}] [expr {[$box yMin] - $depth}] \
          [expr {[$box xMax] + $depth}] [$box yMin]]
      }
      top {
        set area [list [expr {[$box xMin] - $depth}] [$box yMax] \
          [expr {[$box xMax] + $depth}] [expr {[$box yMax] + $depth}]]
      }
    }
    lassign $area left bottom right top
    set left [expr {max($left, $core_left)}]
    set bottom [expr {max($bottom, $core_bottom)}]
    set right [expr {min($right, $core_right)}]
    set top [expr {min($top, $core_top)}]
    if {$right - $left < $site_width || $top - $bottom < $site_width} continue
    odb::dbBlockage_create $block $left $bottom $right $top
  }
}

# Keep logic out of the gap between the backs of u_lane1 and u_lane2. It
# carries only the stream to the east pins, and buffers may still go there.
set upper [[find_macro $block u_lane1 RM_IHPSG13_2P_512x32_c2_bm_bist] getBBox]
set lower [[find_macro $block u_lane2 RM_IHPSG13_2P_512x32_c2_bm_bist] getBBox]
set gap [odb::dbBlockage_create $block [$lower xMin] [$lower yMax] $core_right [$upper yMin]]
$gap setSoft
puts "floorplan: soft blockage in the [to_microns [expr {[$upper yMin] - [$lower yMax]}]] um gap between u_lane1 and u_lane2"
