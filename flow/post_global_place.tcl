# Scan stitching and supplies after global placement

# Stitch the chains by the placed locations once the pins are in place. A
# stitch on the placement without pins drags flops across the die, because
# the chain nets then pull on them in the real placement.
if {[file exists $::env(PROJECT_HOME)/flow/scan_stitch.tcl]} {
  source $::env(PROJECT_HOME)/flow/scan_stitch.tcl
}

# Connect the supply pins of the cells that placement and stitching added
global_connect
