# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the scan flops
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
    lappend scan_flops $inst
  }
}
if {[llength $scan_flops] == 0} {
  error "scan_stitch: no scan flops in the design"
}

# Place the cells coarsely if the flow skipped placement without pins
if {![[lindex $scan_flops 0] isPlaced]} {
  puts "scan_stitch: cells are not placed, running global placement without pins"
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# Trace each flop's clock back to its port. Buffers and the clock gates'
# CLK pins are followed. An inverter would give a falling-edge flop, which
# no chain here is built to take, so it stops the script.
set domain [dict create]
set gated_count [dict create]
foreach inst $scan_flops {
  set net [[$inst findITerm CLK] getNet]
  set root ""
  set gated 0
  for {set depth 0} {$depth < 32 && $root eq ""} {incr depth} {
    if {$net eq "NULL"} {
      break
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[string match *inv* $driver_master]} {
      error "scan_stitch: [$inst getName] is clocked through inverter [$driver_inst getName]"
    }
    set next [$driver_inst findITerm CLK]
    if {$next ne "NULL"} {
      set gated 1
    } else {
      set next [$driver_inst findITerm A]
    }
    if {$next eq "NULL"} {
      error "scan_stitch: cannot trace the clock of [$inst getName] through $driver_master"
    }
    set net [$next getNet]
  }
  if {$root ni {clk aclk}} {
    error "scan_stitch: [$inst getName] has no clock from clk or aclk"
  }
  dict lappend domain $root $inst
  if {$gated} {
    dict incr gated_count $root
  }
}

# Split the domains. Every flop here takes the rising edge, and the gated
# array flops hang on clk behind clock gates that scan_en opens, so each
# domain shifts as one and no chain needs a lockup latch.
set core_flops [dict get $domain clk]
set bus_flops {}
if {[dict exists $domain aclk]} {
  set bus_flops [dict get $domain aclk]
}
puts "scan_stitch: [llength $core_flops] flops on clk, [llength $bus_flops] on aclk"
dict for {root count} $gated_count {
  puts "scan_stitch: $count of the $root flops are behind clock gates, which scan_en holds open"
}

# Cut the clk flops into seven strips of equal count from west to east,
# one a chain, and give the aclk flops chain 7
set chains {}
set chain_clock {}
set groups {}
set core_count [llength $core_flops]
set core_sorted [lsort -integer -index 1 [lmap inst $core_flops {
  list $inst [lindex [$inst getLocation] 0]
}]]
set strip_start 0
for {set chain 0} {$chain < 7} {incr chain} {
  set length [expr {$core_count / 7 + ($chain < $core_count % 7 ? 1 : 0)}]
  set strip [lrange $core_sorted $strip_start [expr {$strip_start + $length - 1}]]
  incr strip_start $length
  lappend groups [lmap item $strip {lindex $item 0}]
  lappend chain_clock clk
}
lappend groups $bus_flops
lappend chain_clock aclk

# Order each group as a U: north through its west half in 40 um bands,
# then south through its east half, so that the chain starts and ends near
# the scan pins on the south edge. Alternate bands run in opposite
# directions.
set band_height [expr {40.0 * $dbu}]
foreach group $groups {
  set by_x [lsort -integer -index 1 [lmap inst $group {
    list $inst {*}[$inst getLocation]
  }]]
  set half [expr {([llength $by_x] + 1) / 2}]
  set order {}
  foreach side {west east} {
    if {$side eq "west"} {
      set part [lrange $by_x 0 [expr {$half - 1}]]
    } else {
      set part [lrange $by_x $half end]
    }
    set banded [lmap item $part {
      list [lindex $item 0] [lindex $item 1] [lindex $item 2] \
        [expr {int([lindex $item 2] / $band_height)}]
    }]
    set bands [lsort -integer -unique [lmap item $banded {lindex $item 3}]]
    if {$side eq "east"} {
      set bands [lreverse $bands]
    }
    set flip 0
    foreach band $bands {
      set row [lsearch -all -inline -integer -index 3 $banded $band]
      set row [lsort -integer -index 1 $row]
      if {$flip} {
        set row [lreverse $row]
      }
      set flip [expr {!$flip}]
      foreach item $row {
        lappend order [lindex $item 0]
      }
    }
  }
  lappend chains $order
}

# Create a buffer at a port's pin, inside the core
proc port_buffer {block port name} {
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  set core [$block getCoreArea]
  set pin_box [$port getBBox]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation \
    [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - [$master getWidth]))}] \
    [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - [$master getHeight]))}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch each chain from scan_in to scan_out
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "chain\tposition\tinstance\tscan_in\tclock\tx_um\ty_um"
for {set chain 0} {$chain < 8} {incr chain} {
  set order [lindex $chains $chain]
  set clock [lindex $chain_clock $chain]
  if {[llength $order] == 0} {
    error "scan_stitch: chain $chain has no flops"
  }

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan_stitch: the design has no scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set source_net [$in_port getNet]
  set source_name "scan_in\[$chain\]"

  # Pins are placed only after the flow has buffered its ports, so a
  # stitch at that point buffers the scan ports itself
  set port_buffers [expr {[$in_port getFirstPinPlacementStatus] ni {NONE UNPLACED}}]

  # Start behind the scan_in buffer
  foreach iterm [$source_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match {*buf*} [[$inst getMaster] getName]]} {
      set source_net [[$inst findITerm X] getNet]
      set source_name "[$inst getName]/X"
    }
  }
  if {$port_buffers && $source_name eq "scan_in\[$chain\]"} {
    set buffer [port_buffer $block $in_port "scan_in${chain}_buffer"]
    [$buffer findITerm A] connect $source_net
    set source_net [odb::dbNet_create $block "scan_in${chain}_buffered"]
    [$buffer findITerm X] connect $source_net
    set source_name "[$buffer getName]/X"
  }

  set wire_length 0
  set position 0
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $source_net
    lassign [$inst getLocation] x y
    puts $chain_file [format "%d\t%d\t%s\t%s\t%s\t%.2f\t%.2f" $chain $position \
      [$inst getName] $source_name $clock [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {$position > 0} {
      incr wire_length [expr {abs($x - $last_x) + abs($y - $last_y)}]
    }
    lassign [list $x $y] last_x last_y
    set source_net [[$inst findITerm Q] getNet]
    set source_name "[$inst getName]/Q"
    incr position
  }

  # Drive scan_out from the last flop's Q, through a port buffer where one
  # stands or is due
  set out_net [$out_port getNet]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [string match {*buf*} [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set tie_nets [list [$buffer_input getNet]]
    $buffer_input disconnect
    $buffer_input connect $source_net
  } elseif {$port_buffers} {
    set buffer [port_buffer $block $out_port "scan_out${chain}_buffer"]
    [$buffer findITerm A] connect $source_net
    set tie_nets [list $out_net]
    $out_port disconnect
    set buffered_net [odb::dbNet_create $block "scan_out${chain}_buffered"]
    $out_port connect $buffered_net
    [$buffer findITerm X] connect $buffered_net
  } else {
    set tie_nets [list $out_net]
    $out_port disconnect
    $out_port connect $source_net
  }

  # Remove the tie cell and buffers that held scan_out low
  while {[llength $tie_nets] > 0} {
    set tie_nets [lassign $tie_nets net]
    set loads [$net getBTermCount]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match {*tie*} [[$inst getMaster] getName]] &&
          ![string match {*buf*} [[$inst getMaster] getName]]} {
        error "scan_stitch: scan_out\[$chain\] was driven by [$inst getName], not by a tie cell"
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend tie_nets [$input getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }

  puts [format "scan_stitch: chain %d on %s, %d flops, %.0f um between flops" \
    $chain $clock [llength $order] [expr {double($wire_length) / $dbu}]]
}
close $chain_file
puts "scan_stitch: chain order written to $::env(RESULTS_DIR)/scan_chains.txt"
