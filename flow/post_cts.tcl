# Constraints on the built tree

# Read the constraints with propagated clocks, balance clk_cfg and the SRAM clock pins
# against clk_core, and read them again, so that the port budgets count from the
# registers' mean clock arrival on the balanced tree.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
source $::env(PROJECT_DIR)/flow/clock_balance.tcl
source $::env(FUNC_SDC)
estimate_parasitics -placement

# repair on the propagated clocks
repair_timing_helper
detailed_placement
check_placement -verbose
source $::env(PROJECT_DIR)/flow/supplies.tcl
