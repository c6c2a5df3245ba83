# Spares of one group used with faults

set block [ord::get_db_block]

proc case_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "spares_patch_faults: no net $name"
  }
  return $net
}

proc rewire {pin net} {
  lassign [split $pin /] inst_name term
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "spares_patch_faults: no instance $inst_name"
  }
  set iterm [$inst findITerm $term]
  $iterm disconnect
  if {$net ne ""} {
    $iterm connect $net
  }
}

# Free the changed cells and the group's tie nets
foreach name {nand2 a21oi inv nor2 flop} {
  [$block findInst spare_g53_$name] setDoNotTouch 0
}
foreach net [$block getNets] {
  if {[string match spare_g53_low_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# Use the nand2 with input B cut from its tie net and left floating
rewire spare_g53_nand2/A [case_net net11324]
rewire spare_g53_nand2/B ""
set net [odb::dbNet_create $block case_nand2]
rewire spare_g53_nand2/Y $net
rewire _35931_/B $net

# Wire the a21oi inputs and leave its output free
rewire spare_g53_a21oi/A1 [case_net net11326]
rewire spare_g53_a21oi/A2 [case_net {cfg_rx_mask\[9\]}]
rewire spare_g53_a21oi/B1 [case_net _12143_]

# Feed the inv from a new net that nothing drives
rewire spare_g53_inv/A [odb::dbNet_create $block case_undriven]
set net [odb::dbNet_create $block case_inv]
rewire spare_g53_inv/Y $net
rewire _35920_/B $net

# Put the nor2 output on a net that keeps its own driver
rewire spare_g53_nor2/Y [case_net net11324]

# Use the flop with its clock and reset still tied low
rewire spare_g53_flop/D [case_net _12143_]
set net [odb::dbNet_create $block case_flop]
rewire spare_g53_flop/Q $net
rewire _35928_/B1 $net
puts "spares_patch_faults: five spares of spare_g53 used with faults"
