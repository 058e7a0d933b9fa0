# Global routing resources

# Keep room on the lower layers for pin access. Metal2 and Metal3 carry most of the pin
# escapes, and crowding them makes detailed routing slow.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep Metal5 off the SRAMs. Their supply straps run there on a pitch of their own, and signal
# wires between them left spacing markers that detailed routing could not clear.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set_global_routing_region_adjustment \
    [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \
    -layer Metal5 -adjustment 1.0
}
