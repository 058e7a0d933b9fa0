# Spare cells

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_core [$spare_block getCoreArea]

# One cluster of each: gates, a spare tie-high, diodes, then the flops. The tie-low cells
# that hold the gate inputs and the flop D pins are added as needed, at most 8 loads each,
# the fanout limit of the cell library.
set ::spare_mix {
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  inv sg13g2_inv_1 2
  aoi sg13g2_a21oi_1 1
  oai sg13g2_o21ai_1 1
  mux sg13g2_mux2_1 1
  buf sg13g2_buf_2 2
  tiehi sg13g2_tiehi 1
  diode sg13g2_antennanp 2
}
set ::spare_flop_count 2
set ::spare_tie_loads 8
set ::spare_tie [[ord::get_db] findMaster sg13g2_tielo]

# Find the scan flop, clock net and reset net of the clk_core flops
# The reset is the net that most clk_core flops share, which must come from the core
# reset synchronizer and not from a port. Tie nets, which hold RESET_B of the flops without
# a reset in groups of up to eight as the buffered reset's nets do, are left out.
proc spare_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set spare_masters {}
set spare_clocks {}
set spare_resets {}
foreach register [all_registers -clock clk_core -edge_triggered] {
  set inst [sta::sta_to_db_inst $register]
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_sdf* $master]} continue
  dict incr spare_masters $master
  foreach {pin counts} {CLK spare_clocks RESET_B spare_resets} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![spare_tied [$iterm getNet]]} {
      dict incr $counts [[$iterm getNet] getName]
    }
  }
}
proc spare_most {counts} {
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}
set ::spare_flop [[ord::get_db] findMaster [spare_most $spare_masters]]
set ::spare_clock [$spare_block findNet [spare_most $spare_clocks]]
set ::spare_reset [$spare_block findNet [spare_most $spare_resets]]
if {[llength [$::spare_reset getBTerms]]} {
  error "spares: the clk_core reset [$::spare_reset getName] is a port net"
}

# follow the reset back through buffers and the test-mode multiplexer to its synchronizer
set spare_pending [list $::spare_reset]
set spare_synchronizer ""
while {[llength $spare_pending] && $spare_synchronizer eq ""} {
  set spare_pending [lassign $spare_pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set source [$iterm getInst]
    if {[string match u_rst_core.sync_stage2* [$source getName]]} {
      set spare_synchronizer [$source getName]
    } elseif {[string match sg13g2_buf* [[$source getMaster] getName]]} {
      lappend spare_pending [[$source findITerm A] getNet]
    } elseif {[string match sg13g2_mux2* [[$source getMaster] getName]]} {
      lappend spare_pending [[$source findITerm A0] getNet] [[$source findITerm A1] getNet]
    }
  }
}
if {$spare_synchronizer eq ""} {
  error "spares: the clk_core reset [$::spare_reset getName] does not come from u_rst_core"
}
puts "spares: flops [$::spare_flop getName] on [$::spare_clock getName],\
  reset [$::spare_reset getName] from $spare_synchronizer"

# One cluster at x y, in rows of about 24 um
proc spare_cluster {name x y} {
  set block [ord::get_db_block]
  set cells {}
  set kept {}
  set inputs {}

  # gates, spare tie-high and diodes
  foreach {kind cell count} $::spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_${kind}_$index]
      lappend cells $inst
      lappend kept $inst
      if {$kind eq "diode"} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
  }

  # flops on the clk_core clock and the core reset
  for {set index 0} {$index < $::spare_flop_count} {incr index} {
    set inst [odb::dbInst_create $block $::spare_flop ${name}_flop_$index]
    [$inst findITerm CLK] connect $::spare_clock
    [$inst findITerm RESET_B] connect $::spare_reset
    lappend inputs [$inst findITerm D]
    lappend cells $inst
  }

  # tie every gate input and flop D low, a tie cell for every 8 pins
  set nets {}
  for {set first 0} {$first < [llength $inputs]} {incr first $::spare_tie_loads} {
    set tie [odb::dbInst_create $block $::spare_tie ${name}_tielo_[llength $nets]]
    set net [odb::dbNet_create $block ${name}_tie_[llength $nets]]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $::spare_tie_loads - 1}]] {
      $iterm connect $net
    }
    lappend cells $tie
    lappend kept $tie
    lappend nets $net
  }

  lappend ::spare_kept {*}$kept {*}$nets

  # place the cells side by side from the south-west corner, on the site grid
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set step_x [$site getWidth]
  set step_y [$site getHeight]
  set width [expr {24 * $dbu}]
  set left [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
  set left [expr {[$core xMin] + ($left - [$core xMin]) / $step_x * $step_x}]
  set bottom [expr {max([$core yMin], min([$core yMax] - 5 * $step_y, $y - 2 * $step_y))}]
  set bottom [expr {[$core yMin] + ($bottom - [$core yMin]) / $step_y * $step_y}]
  set next_x $left
  set next_y $bottom
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$next_x + $cell_width > $left + $width} {
      set next_x $left
      incr next_y $step_y
    }
    $inst setLocation $next_x $next_y
    $inst setPlacementStatus PLACED
    incr next_x $cell_width
  }
  return [list [llength $kept] $::spare_flop_count]
}
set ::spare_kept {}

# Grid of 10 by 7 points over the core, less those near an SRAM
# Clusters stay 120 um clear of every SRAM, since the mouths of the buffer channels are the
# most crowded routing of the block. With clusters 70 um from the read channel's mouth, global
# routing there overflowed where it had not without spares.
set ::spare_keep_outs {}
foreach inst [$spare_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set margin [expr {120 * $spare_dbu}]
  lappend ::spare_keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set spare_sites {}
for {set column 0} {$column < 10} {incr column} {
  for {set row 0} {$row < 7} {incr row} {
    set x [expr {[$spare_core xMin] + int(($column + 0.5) * [$spare_core dx] / 10)}]
    set y [expr {[$spare_core yMin] + int(($row + 0.5) * [$spare_core dy] / 7)}]
    set clear 1
    foreach box $::spare_keep_outs {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set clear 0
      }
    }
    if {$clear} {
      lappend spare_sites [list grid$column$row $x $y]
    }
  }
}
set spare_grid [llength $spare_sites]

# Move a point out of every SRAM keep-out, by the shortest way that stays in the core
proc spare_clear {x y} {
  set core [[ord::get_db_block] getCoreArea]
  foreach box [concat $::spare_keep_outs $::spare_keep_outs] {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves {}
    foreach {distance new_x new_y} [list [expr {$x - $x0}] $x0 $y [expr {$x1 - $x}] $x1 $y \
      [expr {$y - $y0}] $x $y0 [expr {$y1 - $y}] $x $y1] {
      if {$new_x > [$core xMin] && $new_x < [$core xMax] && $new_y > [$core yMin] && $new_y < [$core yMax]} {
        lappend moves [list $distance $new_x $new_y]
      }
    }
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# Extra clusters among the flops of the units a late fix is most likely to touch
# Each unit's flops, as global placement left them, are split west to east into equal
# groups, and a cluster goes to the median point of each group.
set spare_units {
  lane0 {g_lane\[0\].u_lane_rx.} 3
  lane1 {g_lane\[1\].u_lane_rx.} 3
  lane2 {g_lane\[2\].u_lane_rx.} 3
  lane3 {g_lane\[3\].u_lane_rx.} 3
  merge u_lane_merge. 4
  rbuf u_rbuf. 4
  front u_axi_front. 8
}
foreach {label prefix count} $spare_units {
  set points {}
  foreach inst [$spare_block getInsts] {
    if {[string first $prefix [$inst getName]] != 0} continue
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $points] < $count} {
    error "spares: [llength $points] flops found for $prefix"
  }
  set points [lsort -integer -index 0 $points]
  for {set part 0} {$part < $count} {incr part} {
    set group [lrange $points [expr {$part * [llength $points] / $count}] \
      [expr {($part + 1) * [llength $points] / $count - 1}]]
    set middle [expr {[llength $group] / 2}]
    set x [lindex [lsort -integer [lmap point $group {lindex $point 0}]] $middle]
    set y [lindex [lsort -integer [lmap point $group {lindex $point 1}]] $middle]
    lassign [spare_clear $x $y] x y
    lappend spare_sites [list $label$part $x $y]
  }
}

# Build the clusters
set spare_cells 0
set spare_flops 0
foreach site $spare_sites {
  lassign $site label x y
  lassign [spare_cluster spare_$label $x $y] cells flops
  incr spare_cells $cells
  incr spare_flops $flops
}

# Join the supplies, then keep the gates, ties and tie nets
# global_connect skips a dont_touch cell, so the supplies come first. The flops stay free,
# because the tree builder stops on a dont_touch sink.
global_connect
foreach object $::spare_kept {
  $object setDoNotTouch 1
}

# Report the count and the area against all standard cells
set spare_area 0.0
set cell_area 0.0
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $spare_dbu / $spare_dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
puts [format "spares: %d clusters (%d on the grid, %d at units), %d kept cells and %d flops,\
  %.0f um2, %.2f%% of %.0f um2 of standard cells" [llength $spare_sites] $spare_grid \
  [expr {[llength $spare_sites] - $spare_grid}] $spare_cells $spare_flops $spare_area \
  [expr {100.0 * $spare_area / $cell_area}] $cell_area]
