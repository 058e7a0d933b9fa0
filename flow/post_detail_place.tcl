# After detailed placement

# Repair setup before the clock tree. The stock stage repairs only slew, capacitance and
# fanout, and the kit's fanout limit of 8 leaves high-fanout selects on chains of small
# buffers that cost up to 5 ns, so the tree stage would start from a false picture.
# Hold waits for the built tree.
set_dont_use $::env(DONT_USE_CELLS)

# Delay the lane entry paths
# A new beat may reach u_lane_merge.merge_word at a clk_core edge only if the Gray step
# written with it has reached the first synchronizer stage with margin before that edge.
# An entry path is a flop and two gates placed beside merge_word, no longer than a Gray path,
# so two delay cells go in front of each of the 64 merge_word D pins. make lane-relation
# checks the relation on the routed database.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delay_cells 0
set delay_registers 0
foreach register [$block getInsts] {
  if {![regexp {^u_lane_merge\.merge_word\\\[[0-9]+\\\]} [$register getName]]} continue
  set d_pin [$register findITerm D]
  if {$d_pin eq "NULL"} continue
  set net [$d_pin getNet]
  $d_pin disconnect
  lassign [$register getLocation] x y
  for {set stage 0} {$stage < 2} {incr stage} {
    set cell [odb::dbInst_create $block $delay_master lane_entry_delay_$delay_cells]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block lane_entry_delay_net_$delay_cells]
    [$cell findITerm X] connect $net
    incr delay_cells
  }
  $d_pin connect $net
  incr delay_registers
}
if {$delay_registers != 64} {
  error "lane entry delay: found $delay_registers merge_word registers, expected 64"
}
puts "lane entry delay: $delay_cells sg13g2_dlygate4sd3_1 in front of $delay_registers merge_word bits"
source $::env(PROJECT_DIR)/flow/supplies.tcl

estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

source $::env(PROJECT_DIR)/flow/supplies.tcl
