# Global routing resources

# Keep room on the lower layers for pin access. Metal2 and Metal3 carry most of the pin
# escapes, and crowding them makes detailed routing slow. Metal3 is the only horizontal layer
# at the SRAMs' west edges, where Metal5 is taken away, and at 0.5 those gcells overflowed
# after all 60 extra passes once the lane merge and tracker grew by about 1,000 cells. At 0.4,
# run full14's tree database (release 1.3 with its SRAM clock branches) still left 13
# horizontal overflows after ten passes, all at the west mouth of the channel between the
# write buffer SRAMs (x 1,267 to 1,317 um, y 1,072 to 1,152 um), and the routing of the nets
# that the repair changed then stopped with GRT-0232.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# Clock nets go on Metal2 to TopMetal1 and are routed first. A clock net whose pins lie on
# both sides of an SRAM can cross it only on TopMetal1, since the SRAM takes Metal1 to Metal4
# and carries its Metal5 straps. Held to Metal2 to Metal5 until run full13, such nets went
# round the SRAMs' ends: clknet_8_232__leaf_clk_core_regs, from its driver in the channel
# between the write buffer SRAMs to seven leaf buffers below them, reached 0.540 ns of slew
# (limit 0.45 ns), and in a first global route of run full14, which ended with 174
# overflowing gcells at the mouths of the read and write buffer SRAM channels, clock nets
# passed through 118 of them, and clock nets alone filled 49 of the 95 inside the SRAMs'
# edges, where no horizontal track is left. The tree's inner nets, from the
# roots to the leaf buffers, get twice the spacing on Metal2 to Metal5, so that their delay
# after routing stays near the estimate of the tree and coupling does not widen the spread.
# In run full1 the clk_core spread with clk_cfg grew from 0.48 ns after the tree to 0.675 ns
# routed, against a limit of 0.7 ns. The leaf nets stay at the normal spacing. So do nets
# with a pin within 150 um of an SRAM: the router gives up the rule on a net in an
# overflowing gcell only one net at a time, with a whole new set of passes for each, and in
# run full2 every such net sat at the mouths of the SRAM channels.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal2-TopMetal1
create_ndr -name clock_spacing -spacing {Metal2:Metal5 *2}
set ndr_block [ord::get_db_block]
set ndr_reach [expr {150 * [$ndr_block getDbUnitsPerMicron]}]
set sram_areas {}
foreach inst [$ndr_block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend sram_areas [list [expr {[$box xMin] - $ndr_reach}] [expr {[$box yMin] - $ndr_reach}] \
    [expr {[$box xMax] + $ndr_reach}] [expr {[$box yMax] + $ndr_reach}]]
}
set clock_ndr_nets 0
set clock_near_sram 0
foreach net [$ndr_block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set inner 1
  set near 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
      set inner 0
      break
    }
    set pin [$iterm getBBox]
    foreach area $sram_areas {
      lassign $area x0 y0 x1 y1
      if {[$pin xMin] >= $x0 && [$pin xMin] <= $x1 && [$pin yMin] >= $y0 && [$pin yMin] <= $y1} {
        set near 1
      }
    }
  }
  if {$near} {
    # also the rule that the tree builder gives its root nets
    $net setNonDefaultRule NULL
    incr clock_near_sram
    continue
  }
  if {!$inner} continue
  assign_ndr -ndr clock_spacing -net [$net getName]
  incr clock_ndr_nets
}
puts "inner clock nets with the wide-spacing rule: $clock_ndr_nets, left without it near the SRAMs: $clock_near_sram"

# Keep signal wires off Metal4 and Metal5 over the SRAMs, so that a net crossing one goes over
# on TopMetal1.
# Metal5 carries their supply straps on a pitch of their own, and signal wires between them
# left spacing markers that detailed routing could not clear; it gets a global routing
# adjustment. Such an adjustment on Metal4 changed nothing (commit c0e68f2: equal resources,
# equal wirelength), so Metal4 gets a routing obstruction over each SRAM instead. On Metal4
# the SRAM's view leaves gaps of about 3 um between its supply pins and blocked stripes,
# which count as routing room; nets from the channel between the two read buffer SRAMs to
# the logic north of them were routed through those gaps and ended in 287 to 430 shorts
# with the SRAM's supply on 13 nets that no pass cleared (commit f5aefdf), as 15 markers
# across a write buffer SRAM had in run full3. The SRAM pins are on Metal2 at one edge.
# The obstructions stay in the database through detailed routing; the post-route ECO
# sources this script again and takes them out before it writes a database, so that the
# finished layout holds none.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::sram_obstruction_layer [[ord::get_db_tech] findLayer Metal4]
proc sram_obstructions {} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set match ""
    foreach obs [$block getObstructions] {
      set obs_box [$obs getBBox]
      if {[$obs_box getTechLayer] eq $::sram_obstruction_layer &&
        [list [$obs_box xMin] [$obs_box yMin] [$obs_box xMax] [$obs_box yMax]] eq $key} {
        set match $obs
      }
    }
    lappend found [list $inst $match]
  }
  return $found
}
set sram_blocked 0
foreach entry [sram_obstructions] {
  lassign $entry inst match
  if {$match ne ""} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $::sram_obstruction_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr sram_blocked
}
puts "Metal4 obstructions over the SRAMs: $sram_blocked created, [llength [sram_obstructions]] SRAMs"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set_global_routing_region_adjustment \
    [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \
    -layer Metal5 -adjustment 1.0
}
