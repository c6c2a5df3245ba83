# Spare groups on the legal placement

# Place the groups over the legalized cells, then legalize again around them
source $::env(PROJECT_HOME)/flow/spares.tcl
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
global_connect
