# Scan stitching, port buffers and ties after global placement

# Stitch the chains by the placed locations once the pins are in place. A
# stitch on the placement without pins drags flops across the die, because
# the chain nets then pull on them in the real placement.
if {[file exists $::env(PROJECT_HOME)/flow/scan_stitch.tcl]} {
  source $::env(PROJECT_HOME)/flow/scan_stitch.tcl
}

# Give a buf_8 to each input port buffer with a load beyond a macro. The
# placement estimate reads such a net as a straight wire while the route goes
# round the macro (vis_ready: 1,690 um routed against 510 um estimated), and
# the repairs after global routing size the buffer only to the load limits.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getBBox } else continue }]
set long_net_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set resized 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
      [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  set master [$inst getMaster]
  set output [$inst findITerm X]
  if {![string match sg13g2_buf_* [$master getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} continue
  set pin [$term getBBox]
  set pin_x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set pin_y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set blocked 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set left [expr {min($x, $pin_x)}]
    set right [expr {max($x, $pin_x)}]
    set bottom [expr {min($y, $pin_y)}]
    set top [expr {max($y, $pin_y)}]

    # Look for a macro across the box between pin and load
    foreach box $macros {
      if {([$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] > $bottom && [$box yMax] < $top) ||
          ([$box yMin] <= $bottom && [$box yMax] >= $top && [$box xMin] > $left && [$box xMax] < $right)} {
        set blocked 1
      }
    }
  }
  if {$blocked} {
    $inst swapMaster $long_net_buffer
    incr resized
    puts "post_global_place: [$term getName] buffer made sg13g2_buf_8, a load lies beyond a macro"
  }
}
puts "post_global_place: $resized input port buffers made sg13g2_buf_8"

# Move each port buffer to its pin. Global placement leaves it wherever its
# two nets balance, up to 470 um inside the core, so that the port net
# carried the long wire and the timing model had to lump it into the pin's
# load (15 ps off flat timing at the fast corner). At the pin, the chip
# drives and loads only a short stub, and resizing repairs the long net
# inside the block.
set moved 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} continue
  set pin [$term getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr moved
}
puts "post_global_place: $moved port buffers moved to their pins"

# Share the tie cells
source $::env(PROJECT_HOME)/flow/ties.tcl

# Connect the supply pins of the cells that placement and stitching added
global_connect
