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
set far_leaves {}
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
    insert_buffer -buffer_cell $::env(CTS_BRANCH_BUFFER) -load_pins [get_pins $leaf_input] \
      -location [lmap coordinate $location {expr {$coordinate / double($dbu)}}] \
      -buffer_name clkbuf_single -net_name clknet_single
    puts "post_cts: branch buffer for $leaf_input"
    lappend far_leaves [$leaf getInst]
  }
}
foreach net [$block getNets] {
  if {[string match clknet_single* [$net getName]]} {
    $net setSigType CLOCK
  }
}

# Delay the aclk tree to the clk registers' mean arrival. The tree builder
# balances each clock on its own, and aclk's small tree ends about 0.3 ns
# before clk's, which every path from aclk into clk pays in hold buffers.
# Buffers of the tree's own type go ahead of the aclk root, one at a time,
# while the next one brings the two means closer.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
proc register_mean {clock} {
  set pins [all_registers -clock $clock -clock_pins]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set aclk_port [$block findBTerm aclk]
estimate_parasitics -placement
set offset [expr {[register_mean clk] - [register_mean aclk]}]
puts [format "post_cts: aclk registers %.3f ns ahead of clk registers" $offset]
set balance_buffers 0
while {$balance_buffers < 12} {
  if {$balance_buffers == 0 ? $offset < 0.05 : $offset < $step / 2} {
    break
  }
  set root_loads [lmap iterm [[$aclk_port getNet] getITerms] {
    expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
  }]
  set root [[lindex [[$aclk_port getNet] getITerms] 0] getInst]
  set location [lmap coordinate [$root getLocation] {expr {$coordinate / double($dbu)}}]
  insert_buffer -buffer_cell $::env(CTS_LEAF_BUFFER) -load_pins [get_pins $root_loads] \
    -location $location -buffer_name clkbuf_balance -net_name clknet_balance
  incr balance_buffers
  estimate_parasitics -placement
  set previous $offset
  set offset [expr {[register_mean clk] - [register_mean aclk]}]
  set step [expr {$previous - $offset}]
  puts [format "post_cts: aclk registers %.3f ns ahead of clk registers after %d buffers" $offset $balance_buffers]
}
foreach net [$block getNets] {
  if {[string match clknet_balance* [$net getName]]} {
    $net setSigType CLOCK
  }
}
puts "post_cts: $balance_buffers buffers ahead of the aclk tree"

# Feed each distant group's branch from the level of the tree that brings
# the group closest to its clock's register mean. Hung from a leaf net,
# the long branch puts the group up to 0.6 ns after the other registers,
# over the insertion limit once aclk is delayed.
foreach leaf $far_leaves {
  set branch [[[$leaf findITerm A] getNet] getFirstOutput]
  set branch_inst [$branch getInst]
  set sink [lindex [lmap iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else continue
  }] 0]
  set sink_pin [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
  set clock [get_property [lindex [get_property $sink_pin clocks] 0] full_name]
  set target [register_mean $clock]
  set branch_pin [get_pins "[$branch_inst getName]/A"]
  set path_delay [expr {[get_property $sink_pin arrival_max_rise] - [get_property $branch_pin arrival_max_rise]}]
  set best_net [[$branch_inst findITerm A] getNet]
  set best_error [expr {abs([get_property $branch_pin arrival_max_rise] + $path_delay - $target)}]
  set net $best_net
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} break
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    set error [expr {abs([get_property [get_pins "[[$driver getInst] getName]/A"] arrival_max_rise] + \
      $path_delay - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best_net $net
    }
  }
  if {$best_net ne [[$branch_inst findITerm A] getNet]} {
    [$branch_inst findITerm A] disconnect
    [$branch_inst findITerm A] connect $best_net
    set driver [$best_net getFirstOutput]
    if {$driver ne "NULL"} {
      $branch_inst setLocation {*}[[$driver getInst] getLocation]
    }
    estimate_parasitics -placement
  }
  puts [format "post_cts: branch %s fed from %s, %.3f ns from the %s register mean" \
    [$branch_inst getName] [$best_net getName] $best_error $clock]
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
