# Four instances from the hand-off views

proc fail {message} {
  puts "check_integration: FAIL, $message"
  exit 1
}

foreach name {INTEGRATION_CORNER INTEGRATION_VIEWS INTEGRATION_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(INTEGRATION_CORNER)
set views $::env(INTEGRATION_VIEWS)
set work $::env(INTEGRATION_DIR)
set lef_file $views/lagcorr.lef
set model_file $views/lagcorr_$corner.lib
if {[info exists ::env(INTEGRATION_LIBRARY)] && $::env(INTEGRATION_LIBRARY) ne ""} {
  set model_file $::env(INTEGRATION_LIBRARY)
}
foreach file [list $lef_file $model_file $views/insertion_delay.rpt] {
  if {![file exists $file]} {
    fail "no view $file"
  }
}

# Take the placement rules of the integration notes, in um
set orientations {R0 MX R0 MX}
set spacing 100.0
set halo 20.0
set strap_pitch 200.0
set strap_edge 110.0

# Read the kit's technology and cells, which give the chip's port drivers,
# and the block's abstract and model at one corner
switch -- $corner {
  slow { set cell_corner slow_1p08V_125C }
  fast { set cell_corner fast_1p32V_m40C }
  default { fail "corner must be slow or fast, not '$corner'" }
}
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $lef_file
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $model_file
set master [[ord::get_db] findMaster lagcorr]
if {$master eq "NULL"} {
  fail "$lef_file has no macro lagcorr"
}
puts "check_integration: $corner corner, [file tail $lef_file] and [file tail $model_file]"

# Write the chip netlist, with shared clocks and a chip port for every other pin
set signal_pins [dict create]
set supply_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins $mterm
    continue
  }
  set direction [string tolower [$mterm getIoType]]
  set base $name
  set width 0
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    set width [expr {$index + 1}]
  }
  if {[dict exists $signal_pins $base]} {
    set width [expr {max($width, [lindex [dict get $signal_pins $base] 1])}]
  }
  dict set signal_pins $base [list $direction $width]
}
set chip_ports {clk aclk}
set declarations {"  input clk;" "  input aclk;"}
set instances {}
foreach index {0 1 2 3} {
  set connections {}
  dict for {base shape} $signal_pins {
    lassign $shape direction width
    if {$base in {clk aclk}} {
      lappend connections ".$base\($base\)"
      continue
    }
    set port band${index}_$base
    lappend chip_ports $port
    lappend declarations [expr {$width > 0 ? "  $direction \[[expr {$width - 1}]:0\] $port;" : "  $direction $port;"}]
    lappend connections ".$base\($port\)"
  }
  lappend instances "  lagcorr u_band$index ([join $connections {, }]);"
}
file mkdir $work
set netlist_file $work/chip_$corner.v
set output [open $netlist_file w]
puts $output "module lagcorr_chip ([join $chip_ports {, }]);"
puts $output [join $declarations \n]
puts $output [join $instances \n]
puts $output "endmodule"
close $output
read_verilog $netlist_file
link_design lagcorr_chip
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Place the instances in one column, south to north
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
set die_width [expr {$width + 2 * $spacing}]
set die_height [expr {4 * $height + 5 * $spacing}]
set die [odb::Rect]
$die init 0 0 [expr {round($die_width * $units)}] [expr {round($die_height * $units)}]
$block setDieArea $die
foreach index {0 1 2 3} orientation $orientations {
  set inst [$block findInst u_band$index]
  $inst setOrient $orientation
  $inst setLocation [expr {round($spacing * $units)}] \
    [expr {round(($spacing + $index * ($height + $spacing)) * $units)}]
  $inst setPlacementStatus FIRM
}
puts [format "check_integration: four instances of %.2f x %.2f um, %s, %.0f um apart, die %.2f x %.2f um" \
  $width $height [join $orientations /] $spacing $die_width $die_height]

# Map each pin class to its edge in R0, and each edge to where an orientation moves it
set edges {smp_* west vis_* east s_axi_* north irq north clk south aclk south rst_n south
  aresetn south scan_* south test_mode south}
set moved {
  R0 {north north south south east east west west}
  MX {north south south north east east west west}
  MY {north north south south east west west east}
  R180 {north south south north east west west east}
}
set layer_edges {VERTICAL {north south} HORIZONTAL {east west}}

proc placed_box {inst box} {
  set outline [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set xs [list [$box xMin] [$box xMax]]
  set ys [list [$box yMin] [$box yMax]]
  if {[$inst getOrient] in {MY R180}} {
    set xs [lmap x $xs {expr {$width - $x}}]
  }
  if {[$inst getOrient] in {MX R180}} {
    set ys [lmap y $ys {expr {$height - $y}}]
  }
  set xs [lmap x [lsort -integer $xs] {expr {$x + [$outline xMin]}}]
  set ys [lmap y [lsort -integer $ys] {expr {$y + [$outline yMin]}}]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs 1] [lindex $ys 1]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Check that every signal pin lies on its edge, on a layer that leaves that
# edge, with the halo in front of it inside the die and clear of the others
set failures 0
set outlines [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set outlines [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set die_box [list 0 0 [$die xMax] [$die yMax]]
set reach [expr {round($halo * $units)}]
set pins_checked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [dict get $outlines $name] x0 y0 x1 y1
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set expected ""
    foreach {pattern edge} $edges {
      if {[string match $pattern $pin]} {
        set expected [dict get [dict get $moved [$inst getOrient]] $edge]
        break
      }
    }
    if {$expected eq ""} {
      puts "check_integration: FAIL, pin $pin has no edge in the notes"
      incr failures
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lassign [placed_box $inst $shape] px0 py0 px1 py1
        set touches {}
        if {$px0 == $x0} { lappend touches west }
        if {$px1 == $x1} { lappend touches east }
        if {$py0 == $y0} { lappend touches south }
        if {$py1 == $y1} { lappend touches north }
        set layer [$shape getTechLayer]
        set leaves [dict get $layer_edges [$layer getDirection]]
        switch -- $expected {
          west { set front [list [expr {$px0 - $reach}] $py0 $px0 $py1] }
          east { set front [list $px1 $py0 [expr {$px1 + $reach}] $py1] }
          south { set front [list $px0 [expr {$py0 - $reach}] $px1 $py0] }
          north { set front [list $px0 $py1 $px1 [expr {$py1 + $reach}]] }
        }
        set blocked {}
        dict for {other outline} $outlines {
          if {$other ne $name && [overlaps $front $outline]} {
            lappend blocked $other
          }
        }
        lassign $front fx0 fy0 fx1 fy1
        set inside [expr {$fx0 >= 0 && $fy0 >= 0 && $fx1 <= [$die xMax] && $fy1 <= [$die yMax]}]
        set problems {}
        if {$touches ne [list $expected]} {
          lappend problems "touches '$touches', not the $expected edge"
        }
        if {$expected ni $leaves} {
          lappend problems "runs along its edge"
        }
        if {[llength $blocked] > 0} {
          lappend problems "faces $blocked within the halo"
        }
        if {!$inside} {
          lappend problems "faces the die edge within the halo"
        }
        if {[llength $problems] > 0} {
          puts "check_integration: FAIL, $name/$pin on [$layer getName] [join $problems {, }]"
          incr failures
        }
      }
    }
    incr pins_checked
  }
}
puts "check_integration: $pins_checked pins checked for reach on their edges"

# Lay the chip's TopMetal2 straps: a pair of 10 um straps, VDD below VSS,
# centred 100 um above each instance's lower edge and every 200 um after it
set rows {}
foreach inst [$block getInsts] {
  lassign [dict get $outlines [$inst getName]] x0 y0 x1 y1
  set bottom [expr {double($y0) / $units}]
  for {set y [expr {$bottom + 100.0}]} {$y < $bottom + $height} {set y [expr {$y + $strap_pitch}]} {
    lappend rows VDD [expr {$y - 12.5}] [expr {$y - 2.5}]
    lappend rows VSS [expr {$y + 2.5}] [expr {$y + 12.5}]
  }
}

# Check that each TopMetal1 supply strap of the block meets a TopMetal2 row
# of its own net often enough. The abstract gives each strap as a full
# length shape and two short pieces at its ends, which are merged.
set straps_checked 0
foreach inst [$block getInsts] {
  foreach mterm $supply_pins {
    set net [$mterm getName]
    set straps [dict create]
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [[$shape getTechLayer] getName]
        if {$layer ne "TopMetal1"} {
          puts "check_integration: FAIL, supply pin $net has a shape on $layer"
          incr failures
          continue
        }
        lassign [placed_box $inst $shape] px0 py0 px1 py1
        if {[dict exists $straps "$px0 $px1"]} {
          lassign [dict get $straps "$px0 $px1"] low high
          set py0 [expr {min($py0, $low)}]
          set py1 [expr {max($py1, $high)}]
        }
        dict set straps "$px0 $px1" [list $py0 $py1]
      }
    }
    dict for {columns extent} $straps {
      set low [expr {double([lindex $extent 0]) / $units}]
      set high [expr {double([lindex $extent 1]) / $units}]
      set crossings {}
      foreach {row_net row_low row_high} $rows {
        if {$row_net eq $net && $row_high > $low && $row_low < $high} {
          lappend crossings [expr {($row_low + $row_high) / 2}]
        }
      }
      set crossings [lsort -real $crossings]
      set longest $high
      set ends $high
      if {[llength $crossings] > 0} {
        set ends [expr {max([lindex $crossings 0] - $low, $high - [lindex $crossings end])}]
        set longest 0.0
        foreach below [lrange $crossings 0 end-1] above [lrange $crossings 1 end] {
          set longest [expr {max($longest, $above - $below)}]
        }
      }
      if {$longest > $strap_pitch || $ends > $strap_edge} {
        puts [format "check_integration: FAIL, %s strap of %s at x %.2f um meets %d rows, %.1f um apart at most,\
          the last %.1f um from its end" $net [$inst getName] [expr {double([lindex $columns 0]) / $units}] \
          [llength $crossings] $longest $ends]
        incr failures
      }
      incr straps_checked
    }
  }
}
puts "check_integration: $straps_checked TopMetal1 straps checked against [expr {[llength $rows] / 3}] TopMetal2 straps"

# Take the mean register arrival of each clock at this corner from the
# block's report. A report without that column fails rather than fall back
# to the mean over every sink, which the clock gates and memories pull early.
set input [open $views/insertion_delay.rpt]
set report [read $input]
close $input
set insertion [dict create]
set section ""
set labelled 0
foreach line [split $report \n] {
  if {[regexp {^Clock insertion delay of lagcorr, (\w+) corner} $line -> section]} {
    set labelled 0
    continue
  }
  if {[regexp {^clock\s.*\sregister mean$} $line]} {
    set labelled 1
    continue
  }
  if {$section eq $corner && $labelled &&
      [regexp {^(clk|aclk)\s+\d+\s+\d+\s+\d+\s+\d+(?:\s+-?[\d.]+){6}\s+(-?[\d.]+)$} $line -> clock mean]} {
    dict set insertion $clock $mean
  }
}
foreach clock {clk aclk} {
  if {![dict exists $insertion $clock]} {
    fail "insertion_delay.rpt gives no register mean for $clock at the $corner corner"
  }
}
puts "check_integration: mean register arrival clk [dict get $insertion clk] ns, aclk [dict get $insertion aclk] ns"

# Constrain the chip side with the specification's clocks, uncertainty,
# derates, drivers and loads, and each port's budget outside the block. The
# chip's registers are balanced to the block's mean register arrival, which
# moves every budget by that much against the clock at the block's pin.
create_clock -name clk -period 8.696 [get_ports clk]
create_clock -name aclk -period 17.392 [get_ports aclk]
set_propagated_clock [all_clocks]
foreach clock {clk aclk} {
  set_clock_uncertainty -setup 0.26 [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -setup 0.61
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -hold 0.40
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -setup 0.61
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -hold 0.40
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports -filter "direction == input" band*]
set_load 0.020 [all_outputs]

set budgets {
  smp_* clk 3.5 vis_* clk 4.35 s_axi_* aclk 7.8 irq aclk 7.8
  aresetn aclk 4.35 {scan_in\[7\]} aclk 4.35 {scan_out\[7\]} aclk 4.35 * clk 4.35
}
set classes [dict create]
foreach port [get_ports band*] {
  set name [get_name $port]
  regexp {^band\d_(.*)$} $name -> pin
  foreach {pattern clock budget} $budgets {
    if {[string match $pattern $pin]} {
      break
    }
  }
  set mean [dict get $insertion $clock]
  if {[get_property $port direction] eq "input"} {
    set_input_delay -clock $clock -max [expr {$mean + $budget}] $port
    set_input_delay -clock $clock -min $mean $port
  } else {
    set_output_delay -clock $clock -max [expr {$budget - $mean}] $port
    set_output_delay -clock $clock -min [expr {-$mean}] $port
  }
  dict lappend classes [lindex [split $pattern *] 0] $port
}

# Check that every endpoint is constrained and no slack is negative
set unconstrained {}
set endpoints 0
foreach pin [sta::endpoints] {
  incr endpoints
  if {![string is double -strict [get_property $pin slack_max]] &&
      ![string is double -strict [get_property $pin slack_min]]} {
    lappend unconstrained [get_full_name $pin]
  }
}
if {[llength $unconstrained] > 0} {
  puts "check_integration: FAIL, [llength $unconstrained] of $endpoints endpoints unconstrained, such as\
    [lrange $unconstrained 0 4]"
  incr failures
}
puts "check_integration: $endpoints endpoints, [llength $unconstrained] unconstrained"

proc worst_slack {ports direction delay} {
  set chosen [lmap port $ports {
    if {[get_property $port direction] eq $direction} { set port } else { continue }
  }]
  if {[llength $chosen] == 0} {
    return ""
  }
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $option $chosen -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
foreach class {smp_ vis_ s_axi_ irq} {
  foreach direction {input output} {
    set setup [worst_slack [dict get $classes $class] $direction max]
    set hold [worst_slack [dict get $classes $class] $direction min]
    if {$setup eq "" && $hold eq ""} {
      continue
    }
    if {$setup eq "" || $hold eq ""} {
      puts "check_integration: FAIL, the ${direction}s of $class* have no timed path"
      incr failures
      continue
    }
    puts [format "check_integration: %-8s %-7s setup slack %7.3f ns, hold slack %7.3f ns" \
      $class* ${direction}s $setup $hold]
  }
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "check_integration: worst setup slack %.3f ns, worst hold slack %.3f ns" $setup $hold]
if {$setup < 0 || $hold < 0} {
  puts "check_integration: FAIL, negative slack at the $corner corner"
  report_checks -path_delay [expr {$setup < 0 ? "max" : "min"}] -format full_clock
  incr failures
}

if {$failures > 0} {
  puts "check_integration: FAIL at the $corner corner, [expr {$failures == 1 ? "1 problem" : "$failures problems"}]"
  exit 1
}
puts "check_integration: PASS at the $corner corner"
exit 0
