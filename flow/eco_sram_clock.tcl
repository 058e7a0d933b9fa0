# SRAM clock branches on the kept post-route round, in a session of its own
#
# flow/eco.tcl runs this script on the database of the round that it keeps, with that
# round's slow extraction, and writes the result back. The tree stage gives each SRAM clock
# pin a branch of its own from a clk_core tree buffer, with repeaters on the straight line
# to the pin, set on the placement estimate. In run full14 the write queue's SRAM took its
# branch from clkbuf_2_2_0_clk_core_regs, south of the write buffer SRAMs, 975 um away; its
# repeaters sat in the channel between those SRAMs and above them, every routed segment went
# round the SRAMs' west end, and the pin came 1.848 ns at the slow corner against a
# clk_core mean of 1.795 ns, after the mean at every corner (R14 asks 0 to 0.5 ns before it).
#
# An SRAM clock pin that arrives less than min_lead before the clk_core mean gets a new
# driver: a buffer beside the nearest clk_core tree buffer whose own input arrives early
# enough, with no SRAM inside the box between that buffer and the pin and fewer than eight
# loads on that input net. The new buffer takes its input from the same net and drives the
# pin alone. The old branch (its SRAM buffer, repeaters and delay cells, each with a single
# load) is removed. Every other cell stays where it is, the new one is legalized, the
# changed nets are routed again, and the script stops with an error on any routing marker,
# antenna net or unrouted net. A database with no late SRAM pin is written back unchanged.

set platform $::env(PLATFORM_DIR)
set script_dir [file dirname [file normalize [info script]]]
set input $::env(ECO_SRAM_INPUT)
set spef $::env(ECO_SRAM_SPEF)
set output $::env(ECO_SRAM_OUTPUT)
set report $::env(ECO_SRAM_DRC)

set min_lead 0.10
set target_lead 0.25
# the new buffer and its wire to the pin, at the slow corner
set stage_delay 0.20
set fanout_limit 8
set buffer_cell sg13g2_buf_16

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $::env(SRAM_VIEWS)/${sram}_slow_1p08V_125C.lib
}
read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edge_reach [expr {2 * $dbu}]
read_spef $spef
set ::clock_tree_built 1
set ::env(SCAN_FREE) 0
source $::env(FUNC_SDC)

# Routing settings of the route stage, with the rules that the routed database already holds
rename create_ndr flow_create_ndr
proc create_ndr {args} {
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  if {[[ord::get_db_block] findNonDefaultRule $name] eq "NULL"} {
    flow_create_ndr {*}$args
  }
}
source $script_dir/route_layers.tcl

# clk_core register clock pins, SRAMs aside, and their mean late arrival
set arrivals {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] getType] ne "BLOCK"} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
if {![llength $arrivals]} {
  error "eco_sram_clock: no clk_core register clock pin"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend srams [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc loads_of {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# SRAM pins to mend
set late {}
foreach entry $srams {
  set inst [lindex $entry 0]
  set pin [get_pins "[$inst getName]/A_CLK"]
  set arrival [get_property $pin arrival_max_rise]
  set lead [expr {$mean - $arrival}]
  puts [format "eco_sram_clock: %s/A_CLK at %.3f ns, %.3f ns before the clk_core mean of %.3f ns" \
    [$inst getName] $arrival $lead $mean]
  if {$lead < $min_lead} {
    lappend late $inst
  }
}

if {![llength $late]} {
  puts "eco_sram_clock: no SRAM clock pin less than $min_lead ns before the mean, database unchanged"
  file copy -force $input $output
  puts "eco_sram_clock: done"
  exit
}

# Open the routing as the post-route rounds do: decap locked, fill removed.
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
remove_fillers
global_route -start_incremental

set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getId] [$inst getPlacementStatus]
}

set changed_nets {}
set new_cells {}
set index 0
foreach sram $late {
  set clock_iterm [$sram findITerm A_CLK]
  lassign [center $clock_iterm] pin_x pin_y

  # the nearest early tree buffer with a clear box to the pin
  set best ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![string match clkbuf_*_clk_core_regs [$inst getName]]} continue
    set input_iterm [$inst getFirstInput]
    if {$input_iterm eq "NULL" || [$input_iterm getNet] eq "NULL"} continue
    set net [$input_iterm getNet]
    if {[loads_of $net] >= $fanout_limit} continue
    set arrival [get_property [get_pins "[$inst getName]/[[$input_iterm getMTerm] getName]"] arrival_max_rise]
    if {$arrival + $stage_delay > $mean - $target_lead} continue
    lassign [center $inst] x y
    set x0 [expr {min($x, $pin_x)}]
    set x1 [expr {max($x, $pin_x)}]
    set y0 [expr {min($y, $pin_y)}]
    set y1 [expr {max($y, $pin_y)}]
    set clear 1
    foreach entry $srams {
      lassign $entry other sx0 sy0 sx1 sy1
      # The pin lies just inside its own SRAM's edge, so that SRAM may overlap the box by
      # edge_reach.
      set reach [expr {$other eq $sram ? $edge_reach : 0}]
      if {$x1 > $sx0 + $reach && $x0 < $sx1 - $reach && $y1 > $sy0 + $reach && $y0 < $sy1 - $reach} {
        set clear 0
      }
    }
    if {!$clear} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best [list $inst $net $arrival]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_sram_clock: no clk_core tree buffer early enough with a clear path to [$sram getName]/A_CLK"
  }
  lassign $best tap tap_net tap_arrival

  # the old branch, from the pin up to the tree: cells with one load each
  set old_net [$clock_iterm getNet]
  set removed {}
  set net $old_net
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(sram_clock|clock_repeater|clock_delay)_} [$driver getName]]} break
    if {[loads_of $net] != 1} break
    lappend removed $driver
    set net [[$driver getFirstInput] getNet]
  }
  set upstream $net
  if {![llength $removed]} {
    error "eco_sram_clock: [$sram getName]/A_CLK has no branch of its own"
  }

  # new driver beside the tap
  set name "sram_clock_eco_$index"
  incr index
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $name]
  lassign [$tap getLocation] tap_lx tap_ly
  $cell setLocation $tap_lx $tap_ly
  $cell setOrient [$tap getOrient]
  $cell setPlacementStatus PLACED
  set cell_net [odb::dbNet_create $block "${name}_net"]
  $cell_net setSigType CLOCK
  [$cell getFirstInput] connect $tap_net
  [$cell getFirstOutput] connect $cell_net
  $clock_iterm disconnect
  $clock_iterm connect $cell_net
  lappend new_cells $cell

  # the old branch goes, with its nets
  set removed_names {}
  foreach driver $removed {
    set out_net [[$driver getFirstOutput] getNet]
    lappend removed_names [$driver getName]
    odb::dbInst_destroy $driver
    if {$out_net ne "NULL" && [llength [$out_net getITerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
  }
  dict set changed_nets [$tap_net getId] $tap_net
  dict set changed_nets [$cell_net getId] $cell_net
  if {[llength [$upstream getITerms]] > 0} {
    dict set changed_nets [$upstream getId] $upstream
  }
  puts [format "eco_sram_clock: %s/A_CLK now from %s beside %s (input at %.3f ns), %.0f um away; removed %s" \
    [$sram getName] $name [$tap getName] $tap_arrival [expr {$best_distance / double($dbu)}] [join $removed_names {, }]]
}

# Legalize the new cells only.
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {[dict exists $statuses $id] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $statuses $id]
  }
}
check_placement -verbose
global_connect

# Route the changed nets again.
dict for {id net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
file delete $report
detailed_route -output_drc $report -droute_end_iter 16 -verbose 1
set antennas [check_antennas]
if {$antennas > 0} {
  repair_antennas
  file delete $report
  detailed_route -output_drc $report -droute_end_iter 16 -verbose 1
  set antennas [check_antennas]
}
set markers 0
if {[file exists $report]} {
  set markers [llength [regexp -all -inline {violation type} [exec cat $report]]]
}
if {![design_is_routed -verbose]} {
  error "eco_sram_clock: unrouted nets left"
}
if {$antennas > 0 || $markers > 0} {
  error "eco_sram_clock: $antennas antenna nets and $markers routing markers left"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The SRAM obstructions of the routing settings are taken out again, as the rounds do.
set outlines [lmap entry $srams {lrange $entry 1 4}]
foreach obs [$block getObstructions] {
  set box [$obs getBBox]
  if {[[$box getTechLayer] getName] ne "Metal4"} continue
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ni $outlines} continue
  odb::dbObstruction_destroy $obs
}
write_db $output
puts "eco_sram_clock: [llength $late] SRAM clock pins given new drivers, 0 markers, 0 antenna nets"
puts "eco_sram_clock: done"
