# Power grid

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# Metal1 rails under every row and TopMetal1 straps across the whole core, which are the
# block's supply pins. The chip joins them from TopMetal2, which the block leaves free.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 75.6 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs
# Their VDD!, VDDARRAY! and VSS! pins run upright on Metal4 and the array blocks Metal1
# to Metal4, so Metal5 straps over each SRAM cross the pins and meet the TopMetal1 straps.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $srams] -voltage_domains CORE -halo {20 20 20 20}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 19.5 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
