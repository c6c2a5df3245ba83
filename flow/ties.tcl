# Shared tie cells

# The floorplan step gives every constant pin a tie cell of its own, and
# global placement puts each beside its load. Gather the loads into clusters
# of at most 8 pins (the kit's fanout limit) within 40 um of a seed pin, one
# kind of load at a time, and keep only the seed's tie cell. The clusters
# are swept from the left, so a seed is the leftmost pin not yet taken.
# Macro pins get 25 um, because their tie cells are legalized out of the
# 10 um keep-out at the pin edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_fanout 8

foreach {tie_master tie_port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {

  # Collect the loads of single-load tie cells
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} continue
    set net [[$inst findITerm $tie_port] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set sinks [lsearch -all -inline -not [$net getITerms] [$inst findITerm $tie_port]]
    if {[llength $sinks] != 1} continue
    set sink [lindex $sinks 0]
    set box [$sink getBBox]
    set kind [expr {[[[$sink getInst] getMaster] isBlock] ? "macro" : "cell"}]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $kind $sink $inst $net]
  }
  set loads [lsort -integer -index 0 $loads]
  set count [llength $loads]

  # Cluster the loads and move each onto its seed's tie cell
  set kept 0
  set removed 0
  array unset taken
  for {set i 0} {$i < $count} {incr i} {
    if {[info exists taken($i)]} continue
    lassign [lindex $loads $i] seed_x seed_y seed_kind seed_sink seed_tie seed_net
    set tie_reach [expr {($seed_kind eq "macro" ? 25 : 40) * $dbu}]
    set near {}
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $loads $j] x y kind
      if {$x - $seed_x > $tie_reach} break
      if {[info exists taken($j)] || $kind ne $seed_kind} continue
      set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
      if {$distance <= $tie_reach} {
        lappend near [list $distance $j]
      }
    }
    set taken($i) 1
    incr kept
    foreach pair [lrange [lsort -integer -index 0 $near] 0 [expr {$tie_fanout - 2}]] {
      set j [lindex $pair 1]
      set taken($j) 1
      lassign [lindex $loads $j] x y kind sink tie net
      $sink disconnect
      $sink connect $seed_net
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "ties: $tie_master $count loads on $kept cells, $removed cells removed"
}
