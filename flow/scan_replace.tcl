# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Map each flop that synthesis uses to its scan twin
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Keep the reset synchronizers plain. test_mode bypasses their output, so a
# scan flop there would add nothing to capture, and a plain first stage
# feeds only the second stage, as the crossing check requires.
set keep_plain {u_rst_sync_*}

# Find the scan enable
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan_replace: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# Collect the flops first, because the loop below edits the instance list
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    continue
  }
  if {[string match $keep_plain [$inst getName]]} {
    lappend plain [$inst getName]
    continue
  }
  lappend flops $inst
}
puts "scan_replace: [llength $flops] flops to swap, [llength $plain] kept plain"

set swapped [dict create]
set net_count 0
foreach inst $flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set twin_name [dict get $scan_twin $master_name]
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan_replace: no master $twin_name in the libraries"
  }

  # Create the twin and move every signal connection onto it
  set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_flop findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name

  # Give Q a net if synthesis left it open
  set q_pin [$scan_flop findITerm Q]
  set q_net [$q_pin getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "scan_q_$net_count"]
    incr net_count
    $q_pin connect $q_net
  }

  # Tie SCD to the flop's own Q until stitching, so that global placement
  # sees no extra net between flops
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect $q_net

  dict incr swapped "$master_name -> $twin_name"
}

# Report the swaps
dict for {swap count} $swapped {
  puts "scan_replace: $count x $swap"
}
foreach name $plain {
  puts "scan_replace: kept plain $name"
}
