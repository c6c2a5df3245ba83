# Timing repair after the tree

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
