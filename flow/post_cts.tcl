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

# Give a larger buffer to each tree buffer with a load over 250 um away.
# Such a branch crosses or skirts an SRAM row, and global routing gives it
# three times the load that the placement estimate reads, up to 0.35 pF on
# a buf_4 at the slow corner, which made the latest registers 1 ns late.
set long_net_buffer [[ord::get_db] findMaster $::env(CTS_LONG_NET_BUFFER)]
set resized 0
set crowded {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[[$inst getMaster] getName] ne $::env(CTS_LEAF_BUFFER)} continue
  lassign [$inst getLocation] driver_x driver_y
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  set farthest 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$farthest > 250 * $dbu} {
    $inst swapMaster $long_net_buffer
    incr resized
  }
  if {[llength $loads] > 8} {
    lappend crowded $net
  }
}
puts "post_cts: $resized tree buffers with a load over 250 um away made $::env(CTS_LONG_NET_BUFFER)"

# Split a tree net with more than 8 loads, the library's fanout limit,
# into halves by location, each behind a buffer of its own. At a 300 um
# repeater distance the builder drives the 16 leaves of a sample buffer
# gate's tree from one buffer.
proc split_loads {iterms} {
  if {[llength $iterms] <= 8} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}]
  set high [lmap item [lrange $sorted $half end] {lindex $item 0}]
  return [concat [split_loads $low] [split_loads $high]]
}
set split_buffers 0
foreach net $crowded {
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  foreach group [split_loads $loads] {
    set x [expr {[tcl::mathop::+ {*}[lmap iterm $group {lindex [[$iterm getInst] getLocation] 0}]] / [llength $group] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap iterm $group {lindex [[$iterm getInst] getLocation] 1}]] / [llength $group] / double($dbu)}]
    set names [lmap iterm $group {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
    insert_buffer -buffer_cell $::env(CTS_LEAF_BUFFER) -load_pins [get_pins $names] \
      -location [list $x $y] -buffer_name clkbuf_split -net_name clknet_split
    incr split_buffers
  }
}
foreach net [$block getNets] {
  if {[string match clknet_split* [$net getName]]} {
    $net setSigType CLOCK
  }
}
puts "post_cts: [llength $crowded] tree nets over 8 loads split behind $split_buffers buffers"

# Balance every register group of both clocks to the mean of the registers
# behind the clock gates. The tree builder balances each clock on its own,
# and its estimate of the gates' sub-trees spreads their registers over
# 0.7 ns at the slow corner, with the ungated and the aclk registers at
# other means. A group that ends early gets buffers ahead of its root or
# gate, and a gate or branch that ends late is fed from an earlier level.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)

proc clock_pins_below {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$inst findITerm GCLK] ne "NULL"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[$master isSequential]} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc arrival_at {inst input} {
  get_property [get_pins "[$inst getName]/$input"] arrival_max_rise
}

# Hang an instance's clock input on the level above it that brings the
# registers below it nearest the target. A level with eight loads is full.
proc feed_from_best_level {inst input pins target move} {
  set iterm [$inst findITerm $input]
  set path_delay [expr {[mean_arrival $pins] - [arrival_at $inst $input]}]
  set best_net [$iterm getNet]
  set best_error [expr {abs([mean_arrival $pins] - $target)}]
  set net $best_net
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set driver_inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} break
    set net [[$driver_inst findITerm A] getNet]
    set error [expr {abs([arrival_at $driver_inst A] + $path_delay - $target)}]
    set loads [llength [lmap load [$net getITerms] { if {[$load isInputSignal]} { set load } else continue }]]
    if {$error < $best_error && $loads < 8} {
      set best_error $error
      set best_net $net
    }
  }
  if {$best_net ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $best_net
    if {$move} {
      $inst setLocation {*}[[[$best_net getFirstOutput] getInst] getLocation]
    }
    estimate_parasitics -placement
  }
  puts [format "post_cts: %s fed from %s, registers %.3f ns off the target" \
    [$inst getName] [$best_net getName] [expr {[mean_arrival $pins] - $target}]]
}

# Put buffers ahead of a tree's root, one at a time, while the next one
# brings its registers' mean closer to the target
proc delay_root {root_iterm pins target} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inserted 0
  set offset [expr {$target - [mean_arrival $pins]}]
  while {$inserted < 12} {
    if {$inserted == 0 ? $offset < 0.05 : $offset < $step / 2} break
    set root_pin "[[$root_iterm getInst] getName]/[[$root_iterm getMTerm] getName]"
    set location [lmap coordinate [[$root_iterm getInst] getLocation] {expr {$coordinate / double($dbu)}}]
    insert_buffer -buffer_cell $::env(CTS_LEAF_BUFFER) -load_pins [get_pins $root_pin] \
      -location $location -buffer_name clkbuf_balance -net_name clknet_balance
    incr inserted
    estimate_parasitics -placement
    set previous $offset
    set offset [expr {$target - [mean_arrival $pins]}]
    set step [expr {$previous - $offset}]
  }
  puts [format "post_cts: %d buffers ahead of %s, registers %.3f ns off the target" \
    $inserted [[$root_iterm getInst] getName] [expr {-$offset}]]
  return $inserted
}

estimate_parasitics -placement

# Gates whose registers end more than 0.1 ns from the median gate's
set gates {}
foreach inst [$block getInsts] {
  if {[$inst findITerm GCLK] ne "NULL"} {
    set pins [clock_pins_below [[$inst findITerm GCLK] getNet]]
    lappend gates [list $inst $pins [mean_arrival $pins]]
  }
}
set means [lsort -real [lmap gate $gates {lindex $gate 2}]]
set median [lindex $means [expr {[llength $means] / 2}]]
puts [format "post_cts: %d clock gates, registers below them from %.3f to %.3f ns, median %.3f ns" \
  [llength $gates] [lindex $means 0] [lindex $means end] $median]
set gate_buffers 0
foreach gate $gates {
  lassign $gate inst pins mean
  if {$mean > $median + 0.1} {
    feed_from_best_level $inst CLK $pins $median 0
  } elseif {$mean < $median - 0.1} {
    incr gate_buffers [delay_root [$inst findITerm CLK] $pins $median]
  }
}
set gated_pins {}
foreach gate $gates {
  lappend gated_pins {*}[lindex $gate 1]
}
set target [mean_arrival $gated_pins]
puts [format "post_cts: target %.3f ns, the mean of the %d registers behind gates" $target [llength $gated_pins]]

# Ungated clk registers and aclk's registers
set regs_net [$block findNet clk_regs]
set regs_root [[$regs_net getFirstOutput] getInst]
set balance_buffers [delay_root [$regs_root findITerm A] [clock_pins_below $regs_net] $target]
set aclk_net [[$block findBTerm aclk] getNet]
set aclk_root [[lindex [lmap iterm [$aclk_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getInst]
incr balance_buffers [delay_root [$aclk_root findITerm A] [clock_pins_below $aclk_net] $target]
foreach net [$block getNets] {
  if {[string match clknet_balance* [$net getName]]} {
    $net setSigType CLOCK
  }
}
puts "post_cts: $balance_buffers balance buffers at the roots, $gate_buffers ahead of clock gates"

# Distant groups on a branch of their own
foreach leaf $far_leaves {
  set branch [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
  feed_from_best_level $branch A [clock_pins_below [[$leaf findITerm X] getNet]] $target 1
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
