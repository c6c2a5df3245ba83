# Scan stitching, port buffers and ties after global placement

# Stitch the chains by the placed locations once the pins are in place. A
# stitch on the placement without pins drags flops across the die, because
# the chain nets then pull on them in the real placement.
if {[file exists $::env(PROJECT_HOME)/flow/scan_stitch.tcl]} {
  source $::env(PROJECT_HOME)/flow/scan_stitch.tcl
}

# Move each port buffer to its pin. Global placement leaves it wherever its
# two nets balance, up to 470 um inside the core, so that the port net
# carried the long wire and the timing model had to lump it into the pin's
# load (15 ps off flat timing at the fast corner). At the pin, the chip
# drives and loads only a short stub, and resizing repairs the long net
# inside the block.
set block [ord::get_db_block]
set core [$block getCoreArea]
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
