# After global placement

# release the SRAM output buffers that sram_buffers.tcl held during global placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sram_output_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
source $::env(PROJECT_DIR)/flow/ties_by_place.tcl
source $::env(PROJECT_DIR)/flow/spares.tcl
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/scan_port_buffers.tcl
source $::env(PROJECT_DIR)/flow/supplies.tcl
