# Constraints on the built tree

# Read the constraints again now that the tree exists, so that port budgets count from
# the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement

# repair on the propagated clocks
repair_timing_helper
detailed_placement
check_placement -verbose
source $::env(PROJECT_DIR)/flow/supplies.tcl
