# SRAM placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set halo 20.0

# Band below the request SRAMs for the camera stages and the queue control, and band
# above the read buffer for the PHY transmit registers and the lane receivers.
set north_band 200.0
set south_band 150.0

# Channel shared by the two SRAMs of a buffer pair, which face each other across it
set channel 60.0

# find the SRAMs of each unit by query
proc unit_macros {block unit} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    if {[string match "$unit.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# round down onto the grid, so that a macro set against the north or east edge stays inside
proc snap {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# place a macro by its lower-left corner on the site grid
proc place {inst x y orient} {
  set block [$inst getBlock]
  set core [$block getCoreArea]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set site [[lindex [$block getRows] 0] getSite]
  set x [snap $x [expr {[$core xMin] / $dbu}] [expr {[$site getWidth] / $dbu}]]
  set y [snap $y [expr {[$core yMin] / $dbu}] [expr {[$site getHeight] / $dbu}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  puts [format "placed %-40s %-3s at %9.2f %9.2f" [$inst getName] $orient $x $y]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set read_queue [unit_macros $block u_rd_queue]
set write_queue [unit_macros $block u_wr_queue]
set write_buffer [unit_macros $block u_wbuf]
set read_buffer [unit_macros $block u_rbuf]
foreach {unit list count} [list u_rd_queue $read_queue 1 u_wr_queue $write_queue 1 u_wbuf $write_buffer 2 u_rbuf $read_buffer 2] {
  if {[llength $list] != $count} {
    error "expected $count SRAMs in $unit, found [llength $list]"
  }
}

# request queues flush with the north edge at both corners, pins facing south
lassign [size_of $read_queue] queue_width queue_height
place $read_queue $core_left [expr {$core_top - $queue_height}] R0
place $write_queue [expr {$core_right - $queue_width}] [expr {$core_top - $queue_height}] R0

# write buffer high on the east, the lower SRAM mirrored so both face the channel
lassign [size_of [lindex $write_buffer 0]] buffer_width buffer_height
set upper_y [expr {$core_top - $queue_height - $north_band - $buffer_height}]
set lower_y [expr {$upper_y - $channel - $buffer_height}]
place [lindex $write_buffer 0] [expr {$core_right - $buffer_width}] $upper_y R0
place [lindex $write_buffer 1] [expr {$core_right - $buffer_width}] $lower_y MX

# read buffer low on the west, stacked the same way
set lower_y [expr {$core_bottom + $south_band}]
set upper_y [expr {$lower_y + $buffer_height + $channel}]
place [lindex $read_buffer 0] $core_left $upper_y R0
place [lindex $read_buffer 1] $core_left $lower_y MX

# fix them with their halos, given as distances from each edge
set margin [expr {round($halo * $dbu)}]
foreach inst [concat $read_queue $write_queue $write_buffer $read_buffer] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $margin $margin $margin $margin
}
