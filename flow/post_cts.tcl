# Timing repair after the tree

# Give a leaf buffer to each register on an upper net of the tree, or far
# from the buffer that drives it. Sink clustering leaves a register with no
# neighbour within the cluster diameter as a cluster of one, and the tree
# builder hangs such a cluster on its branch net with no buffer of its own.
# The aclk tree also hangs the reset synchronizer at the south edge on a
# branch 1,000 um away at the AXI registers. Such a clock pin sees the slew of
# a long trunk.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_pins 0
set trunk_groups {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set tree_loads 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkbuf_single* [$inst getName]]} {
      continue
    } elseif {[string match clkbuf_* [$inst getName]]} {
      incr tree_loads
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] &&
              ![string match *lgcp* [[$inst getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  set selected {}
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    if {$tree_loads > 0 || abs($x - $driver_x) + abs($y - $driver_y) > 200 * $dbu} {
      lappend selected $iterm
    }
  }

  # Share one buffer among selected pins of a net that lie within 100 um
  if {[llength $selected] == 0} continue
  set xs [lmap iterm $selected {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $selected {lindex [[$iterm getInst] getLocation] 1}]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= 100 * $dbu &&
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= 100 * $dbu} {
    lappend trunk_groups [list $tree_loads $selected]
  } else {
    foreach iterm $selected {
      lappend trunk_groups [list $tree_loads [list $iterm]]
    }
  }
  incr trunk_pins [llength $selected]
}
puts "post_cts: $trunk_pins register clock pins on upper tree nets or far from their buffer"

foreach group $trunk_groups {
  lassign $group tree_loads iterms
  set names [lmap iterm $iterms {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
  set driver [[[lindex $iterms 0] getNet] getFirstOutput]
  set x [expr {[tcl::mathop::+ {*}[lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]] / [llength $iterms]}]
  set y [expr {[tcl::mathop::+ {*}[lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]] / [llength $iterms]}]
  set pins [lmap name $names {get_pins $name}]
  insert_buffer -buffer_cell $::env(CTS_LEAF_BUFFER) -load_pins $pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_single -net_name clknet_single
  puts "post_cts: leaf buffer for $names"

  # Drive the long wire to a distant group from a buffer of its own beside
  # the leaf net's driver, so that the registers near the driver keep a
  # short net
  if {$tree_loads == 0} {
    set leaf [[[lindex $iterms 0] getNet] getFirstOutput]
    set leaf_input [[$leaf getInst] getName]/A
    set location [[$driver getInst] getLocation]
    insert_buffer -buffer_cell $::env(CTS_LEAF_BUFFER) -load_pins [get_pins $leaf_input] \
      -location [lmap coordinate $location {expr {$coordinate / double($dbu)}}] \
      -buffer_name clkbuf_single -net_name clknet_single
    puts "post_cts: branch buffer for $leaf_input"
  }
}
foreach net [$block getNets] {
  if {[string match clknet_single* [$net getName]]} {
    $net setSigType CLOCK
  }
}

# Keep the tree before timing repair, for the tree report's hold list
detailed_placement
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Read the constraints again now that the tree is built, so that the port
# budgets count from the tree's mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
