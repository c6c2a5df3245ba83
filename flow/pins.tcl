# Pin placement by edge

source $::env(PROJECT_HOME)/flow/macros.tcl

set block [ord::get_db_block]
set die [$block getDieArea]

proc microns {value} {
  return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach term [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$term getName]]} {
        lappend names [$term getName]
      }
    }
  }
  if {![llength $names]} {
    error "pins: no port matches $patterns"
  }
  return $names
}

# Find the placed macros
set boxes {}
foreach {pattern master place orientation} $macro_placement {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*${pattern}*" [$inst getName]]} {
      dict set boxes $pattern [$inst getBBox]
    }
  }
  if {![dict exists $boxes $pattern]} {
    error "pins: no placed macro for $pattern"
  }
}

# Keep pins clear of the macro edges by this much
set clearance [expr {round(15.0 * [$block getDbUnitsPerMicron])}]

# Samples on the west edge between the buffers
set upper [dict get $boxes u_buf0]
set lower [dict get $boxes u_buf1]
set from [expr {[$lower yMax] + $clearance}]
set to [expr {[$upper yMin] - $clearance}]
set_io_pin_constraint -pin_names [port_names {smp_*}] -region left:[microns $from]-[microns $to]
puts "pins: smp_* on the west edge from [microns $from] to [microns $to] um"

# Visibility stream on the east edge through the gap between u_lane1 and u_lane2
set upper [dict get $boxes u_lane1]
set lower [dict get $boxes u_lane2]
set margin [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set from [expr {[$lower yMax] + $margin}]
set to [expr {[$upper yMin] - $margin}]
set_io_pin_constraint -pin_names [port_names {vis_*}] -region right:[microns $from]-[microns $to]
puts "pins: vis_* on the east edge from [microns $from] to [microns $to] um"

# AXI4-Lite and interrupt on the north edge between u_buf0 and u_lane0
set west [dict get $boxes u_buf0]
set east [dict get $boxes u_lane0]
set from [expr {[$west xMax] + $clearance}]
set to [expr {[$east xMin] - $clearance}]
set_io_pin_constraint -pin_names [port_names {s_axi_* irq}] -region top:[microns $from]-[microns $to]
puts "pins: s_axi_* and irq on the north edge from [microns $from] to [microns $to] um"

# Clocks, resets and scan at the centre of the south edge
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set half_span [expr {round(40.0 * [$block getDbUnitsPerMicron])}]
set from [expr {$middle - $half_span}]
set to [expr {$middle + $half_span}]
set_io_pin_constraint -pin_names [port_names {clk aclk rst_n aresetn scan_* test_mode}] \
  -region bottom:[microns $from]-[microns $to]
puts "pins: clocks, resets and scan on the south edge from [microns $from] to [microns $to] um"
