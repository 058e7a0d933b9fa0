# After detailed placement

# Repair setup before the clock tree. The stock stage repairs only slew, capacitance and
# fanout, and the kit's fanout limit of 8 leaves high-fanout selects on chains of small
# buffers that cost up to 5 ns, so the tree stage would start from a false picture.
# Hold waits for the built tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

source $::env(PROJECT_DIR)/flow/supplies.tcl
