# Scan flop swap

source $::env(PROJECT_DIR)/flow/ties.tcl

# Swap every flip-flop for its scan twin before the power grid is built, since
# scan_replace fails on this kit once the grid exists. Chains are stitched after
# global placement by scan_stitch.tcl.
scan_replace

set scan_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_count
  }
}
puts "scan flops after replacement: $scan_count"
