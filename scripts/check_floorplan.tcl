# Floorplan targets

# Targets from the plan's floorplan table. Orientation R0 faces the pins
# south and MX faces them north.
set target_macros {
  u_buf0  RM_IHPSG13_1P_256x64_c2_bm_bist R0 north-west
  u_buf1  RM_IHPSG13_1P_256x64_c2_bm_bist MX south-west
  u_lane0 RM_IHPSG13_2P_512x32_c2_bm_bist R0 north-east
  u_lane1 RM_IHPSG13_2P_512x32_c2_bm_bist MX east
  u_lane2 RM_IHPSG13_2P_512x32_c2_bm_bist R0 east
  u_lane3 RM_IHPSG13_2P_512x32_c2_bm_bist MX south-east
}
set target_gaps {
  u_lane0 u_lane1 230.0
  u_lane1 u_lane2 40.0
  u_lane2 u_lane3 230.0
}
set target_core {1700.0 1380.0}
set target_utilization 54.0

# The clock tree, repair and hold buffers add 3 to 4 points between global
# placement and routing, and the outline is fixed from the measured area only
# at RTL freeze, so a placed database may lie within 4 points of the target.
set utilization_tolerance 4.0

set project $::env(PROJECT_HOME)
set database $::env(CHECK_DATABASE)
set settings_file [expr {[info exists ::env(MACRO_SETTINGS)] ? $::env(MACRO_SETTINGS) : "$project/flow/macros.tcl"}]
set config_file "$project/flow/config.mk"

set failures 0
proc fail {message} {
  puts "check_floorplan: FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "check_floorplan: ok $message"
}

read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
proc um {value} {
  return [expr {double($value) / $::units}]
}
puts "check_floorplan: [file tail $database] against the plan, settings from [file tail $settings_file]"

# Read the flow's settings
set config [dict create]
set stream [open $config_file]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set config $name $value
  }
}
close $stream
source $settings_file

# Check the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
lassign $target_core width height
if {abs($core_width - $width) > 1.0 || abs($core_height - $height) > 3.78} {
  fail "core is [format %.2f $core_width] x [format %.2f $core_height] um, not $width x $height"
} else {
  pass "core [format %.2f $core_width] x [format %.2f $core_height] um"
}
set aspect [expr {double([$die dx]) / [$die dy]}]
if {$aspect < 1.0 || $aspect > 1.4} {
  fail "die aspect ratio [format %.3f $aspect] is outside 1.0 to 1.4"
} else {
  pass "die aspect ratio [format %.3f $aspect]"
}

# Find the macros
set boxes [dict create]
foreach {pattern master orientation place} $target_macros {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*${pattern}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] instances of $master match $pattern"
    continue
  }
  set inst [lindex $found 0]
  dict set boxes $pattern [$inst getBBox]

  # Compare the orientation with the plan and with the flow's settings
  if {[$inst getOrient] ne $orientation} {
    fail "$pattern is placed [$inst getOrient], the plan says $orientation"
  } else {
    pass "$pattern placed $orientation"
  }
  set setting ""
  foreach {name setting_master setting_place setting_orientation} $macro_placement {
    if {$name eq $pattern} {
      set setting $setting_orientation
    }
  }
  if {$setting ne $orientation} {
    fail "$pattern has orientation '$setting' in [file tail $settings_file], the plan says $orientation"
  }

  # Compare the place with the plan: flush with the core edges it names
  set box [$inst getBBox]
  set east_gap [expr {[$core xMax] - [$box xMax]}]
  set west_gap [expr {[$box xMin] - [$core xMin]}]
  foreach direction [split $place -] {
    switch $direction {
      north { set gap [expr {[$core yMax] - [$box yMax]}] }
      south { set gap [expr {[$box yMin] - [$core yMin]}] }
      east { set gap $east_gap }
      west { set gap $west_gap }
    }
    if {$gap < 0 || $gap >= $site} {
      fail "$pattern is [format %.3f [um $gap]] um from the core's $direction edge"
    }
  }
}

# Check the channels between the lanes
foreach {upper lower gap} $target_gaps {
  if {![dict exists $boxes $upper] || ![dict exists $boxes $lower]} continue
  set measured [um [expr {[[dict get $boxes $upper] yMin] - [[dict get $boxes $lower] yMax]}]]
  if {$measured < $gap || $measured > $gap + 1.0} {
    fail "gap between $upper and $lower is [format %.2f $measured] um, the plan says $gap"
  } else {
    pass "gap between $upper and $lower [format %.2f $measured] um"
  }
}

# Check the keep-outs: a hard blockage along every macro side that faces the
# core, at least as deep as the settings give on the pin side
set failures_before $failures
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  } else {
    lappend hard [$blockage getBBox]
  }
}
foreach {pattern master orientation place} $target_macros {
  if {![dict exists $boxes $pattern]} continue
  set box [dict get $boxes $pattern]
  set pin_side [expr {$orientation eq "R0" ? "south" : "north"}]
  foreach side {west south east north} {
    switch $side {
      west { set open [expr {[$box xMin] - [$core xMin] >= $site}] }
      east { set open [expr {[$core xMax] - [$box xMax] >= $site}] }
      south { set open [expr {[$box yMin] > [$core yMin]}] }
      north { set open [expr {[$box yMax] < [$core yMax]}] }
    }
    if {!$open} continue
    set depth 0
    foreach area $hard {
      switch $side {
        west {
          if {[$area xMax] == [$box xMin] && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
            set depth [expr {max($depth, [$area getDX])}]
          }
        }
        east {
          if {[$area xMin] == [$box xMax] && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
            set depth [expr {max($depth, [$area getDX])}]
          }
        }
        south {
          if {[$area yMax] == [$box yMin] && [$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax]} {
            set depth [expr {max($depth, [$area getDY])}]
          }
        }
        north {
          if {[$area yMin] == [$box yMax] && [$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax]} {
            set depth [expr {max($depth, [$area getDY])}]
          }
        }
      }
    }
    set needed [expr {$side eq $pin_side ? $pin_side_keepout : $back_side_keepout}]
    if {[um $depth] + 0.001 < $needed} {
      fail "$pattern has a [format %.2f [um $depth]] um keep-out on its $side side, not $needed"
    }
  }
}
if {[llength $soft] == 0} {
  fail "no soft blockage between u_lane1 and u_lane2"
} elseif {$failures == $failures_before} {
  pass "[llength $hard] keep-outs and [llength $soft] soft blockages"
}

# Check the pin sides
set rules {
  smp_*     west  u_buf1  u_buf0
  vis_*     east  u_lane2 u_lane1
  s_axi_*   north u_buf0  u_lane0
  irq       north u_buf0  u_lane0
  clk       south {}      {}
  aclk      south {}      {}
  rst_n     south {}      {}
  aresetn   south {}      {}
  scan_*    south {}      {}
  test_mode south {}      {}
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set checked 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  set rule ""
  foreach {pattern side first second} $rules {
    if {[string match $pattern $name]} {
      set rule [list $side $first $second]
      break
    }
  }
  if {$rule eq ""} {
    fail "port $name has no side in the plan"
    continue
  }
  lassign $rule side first second
  set pins [$term getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    fail "port $name is not placed"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  switch $side {
    west { set on_edge [expr {[$shape xMin] == [$die xMin]}] }
    east { set on_edge [expr {[$shape xMax] == [$die xMax]}] }
    north { set on_edge [expr {[$shape yMax] == [$die yMax]}] }
    south { set on_edge [expr {[$shape yMin] == [$die yMin]}] }
  }
  if {!$on_edge} {
    fail "port $name is not on the $side edge"
    continue
  }
  if {$first ne "" && [dict exists $boxes $first] && [dict exists $boxes $second]} {
    set low [dict get $boxes $first]
    set high [dict get $boxes $second]
    if {$side in {west east}} {
      set inside [expr {$y > [$low yMax] && $y < [$high yMin]}]
    } else {
      set inside [expr {$x > [$low xMax] && $x < [$high xMin]}]
    }
    if {!$inside} {
      fail "port $name is not between $first and $second"
      continue
    }
  }
  if {$first eq "" && abs($x - $middle) > 100 * $units} {
    fail "port $name is [format %.1f [um [expr {abs($x - $middle)}]]] um from the middle of the south edge"
    continue
  }
  incr checked
}
pass "$checked ports on their sides"

# Check the routing layers: signals on Metal2 to Metal5, supplies up to
# TopMetal1, and nothing on TopMetal2
set failures_before $failures
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} expected {Metal2 Metal5} {
  if {![dict exists $config $name] || [dict get $config $name] ne $expected} {
    fail "$name is not $expected in [file tail $config_file]"
  }
}
if {[$block getMaxRoutingLayer] > $top_signal} {
  fail "the database routes signals up to level [$block getMaxRoutingLayer]"
}
set high_pins 0
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$term getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne "TopMetal1"} {
          fail "supply pin [$term getName] is on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $top_signal} {
        incr high_pins
      }
    }
  }
}
if {$high_pins} {
  fail "$high_pins signal pin shapes lie above Metal5"
}
set top_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr top_wires
      }
    }
  }
}

# Decode the signal wires of a routed database
set high_wires 0
set decoder [odb::dbWireDecoder]
set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $paths && [[$decoder getLayer] getRoutingLevel] > $top_signal} {
      incr high_wires
      break
    }
  }
}
if {$high_wires} {
  fail "$high_wires signal nets have wires above Metal5"
}
if {$top_wires} {
  fail "$top_wires supply shapes lie on TopMetal2"
}
if {$failures == $failures_before} {
  pass "routing layers"
}

# Check the scan chains once the flow stitches them: trace each scan_out
# back through flops, lockup latches and buffers to its own scan_in
set target_chains 8
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}
if {[file exists $project/flow/scan_stitch.tcl]} {
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr scan_flops
    }
  }
  set chained 0
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set end ""
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
      set source ""
      foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
          set source [$term getName]
        }
      }
      if {$source ne ""} {
        set end $source
        break
      }
      set inst [driver_of $net]
      if {$inst eq ""} break
      set next ""
      foreach pin {SCD A D} {
        if {[$inst findITerm $pin] ne "NULL"} {
          set next [$inst findITerm $pin]
          break
        }
      }
      if {$next eq ""} break
      if {[$inst findITerm SCD] ne "NULL"} {
        incr length
      }
      set net [$next getNet]
    }
    if {$end ne "scan_in\[$chain\]"} {
      fail "scan_out\[$chain\] does not trace back to scan_in\[$chain\] (stopped after $length flops)"
    } else {
      pass "chain $chain holds $length flops"
    }
    incr chained $length
  }
  if {$chained != $scan_flops} {
    fail "$chained of $scan_flops scan flops are on the chains"
  }
} else {
  puts "check_floorplan: the flow inserts no scan yet, so no chain is checked"
}

# Check the utilization: cells and macros over the core
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail "utilization [format %.1f $utilization]% is not within $utilization_tolerance points of $target_utilization%"
} else {
  pass "utilization [format %.1f $utilization]%"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: PASS"
