# Hold delay cells on setup-failing paths of the kept post-route round
#
# flow/eco.tcl runs this script on the database of the round that it keeps, with that
# round's extraction at each corner, before the SRAM clock step. Hold repair puts delay cells
# on the paths from input ports, whose minimum input delay is 0, and a later setup repair
# cannot take them out. In run full15 the kept round missed setup by 0.049 ns at the slow
# corner on axi_wstrb[6] to u_axi_front.w_spare[0], a path through four
# sg13g2_dlygate4sd3_1 cells that added 2.76 ns, and three setup passes of round 3 left it.
#
# For each endpoint under min_setup at the slow corner, the delay cells on its worst path are
# swapped for the next smaller delay cell of the same family, largest first, while the worst
# hold slack through the cell stays at least min_hold at every corner. A swap that breaks
# hold is taken back. The smaller cells are narrower, so nothing moves. The nets of the
# swapped cells are routed again, and the script stops with an error on any routing marker,
# antenna net or unrouted net. A database with no such endpoint is written back unchanged.

set platform $::env(PLATFORM_DIR)
set script_dir [file dirname [file normalize [info script]]]
set input $::env(ECO_TRIM_INPUT)
set prefix $::env(ECO_TRIM_SPEF_PREFIX)
set output $::env(ECO_TRIM_OUTPUT)
set report $::env(ECO_TRIM_DRC)

set min_setup 0.03
set min_hold 0.05
set smaller {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}

# libraries and parasitics of every corner
set corners {slow fast typ}
define_corners {*}$corners
foreach {corner suffix sram_suffix} {
  slow slow_1p08V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_m55C
  typ typ_1p20V_25C typ_1p20V_25C
} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$suffix.lib
  foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty -corner $corner $::env(SRAM_VIEWS)/${sram}_$sram_suffix.lib
  }
}
read_db $input
set block [ord::get_db_block]

proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::prefix$corner.spef
  }
}

# Constraints as the rounds read them, with scan enable free
read_parasitics
set ::clock_tree_built 1
set ::env(SCAN_FREE) 1
source $::env(FUNC_SDC)
read_parasitics

# Routing settings of the route stage, with the rules that the routed database already holds
rename create_ndr flow_create_ndr
proc create_ndr {args} {
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  if {[[ord::get_db_block] findNonDefaultRule $name] eq "NULL"} {
    flow_create_ndr {*}$args
  }
}
source $script_dir/route_layers.tcl

proc hold_through {inst} {
  set worst 1e9
  foreach corner $::corners {
    foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == output"] {
      set paths [find_timing_paths -path_delay min -scenes $corner -through $pin \
        -group_path_count 1 -endpoint_path_count 1]
      foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
    }
  }
  return $worst
}

# the larger delay cell first
proc delay_order {a b} {
  set rank_a [lsearch -exact $::smaller [get_property [get_cells $a] ref_name]]
  set rank_b [lsearch -exact $::smaller [get_property [get_cells $b] ref_name]]
  return [expr {$rank_a - $rank_b}]
}

proc endpoint_slack {pin} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -scenes slow -to $pin -group_path_count 1 \
    -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# endpoints to mend, with the delay cells of their worst paths
set targets {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100 \
  -endpoint_path_count 1 -slack_max $min_setup] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[lsearch -exact {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1} $master] >= 0} {
      lappend cells [get_full_name $cell]
    }
  }
  puts [format "eco_hold_trim: %s at %.3f ns, %d delay cells on its path" $endpoint \
    [get_property $path slack] [llength $cells]]
  lappend targets [list $endpoint $cells]
}

if {![llength $targets]} {
  puts "eco_hold_trim: no endpoint under $min_setup ns at the slow corner, database unchanged"
  file copy -force $input $output
  puts "eco_hold_trim: done"
  exit
}

# Swap delay cells, the largest first, while hold allows.
set swapped {}
foreach target $targets {
  lassign $target endpoint cells
  set endpoint_pin [get_pins $endpoint]
  set ordered [lsort -command delay_order $cells]
  foreach name [concat $ordered $ordered] {
    set slack [endpoint_slack $endpoint_pin]
    if {$slack >= $min_setup} break
    set from [get_property [get_cells $name] ref_name]
    set to [lindex $smaller [expr {[lsearch -exact $smaller $from] + 1}]]
    if {$to eq ""} continue
    replace_cell [get_cells $name] $to
    set hold [hold_through $name]
    set after [endpoint_slack $endpoint_pin]
    if {$hold < $min_hold || $after <= $slack} {
      replace_cell [get_cells $name] $from
      puts [format "eco_hold_trim: %s kept as %s (hold %.3f ns, setup %.3f ns)" $name $from $hold $after]
      continue
    }
    dict set swapped $name $to
    puts [format "eco_hold_trim: %s %s to %s, %s setup %.3f to %.3f ns, hold through it %.3f ns" \
      $name $from $to $endpoint $slack $after $hold]
  }
  set slack [endpoint_slack $endpoint_pin]
  if {$slack < 0} {
    error "eco_hold_trim: $endpoint still misses setup by [format %.3f [expr {-$slack}]] ns"
  }
}

if {![dict size $swapped]} {
  error "eco_hold_trim: no delay cell could be swapped"
}

# Figures on the extraction, with the swapped cells' own pins
foreach corner $corners {
  puts [format "eco_hold_trim: %-4s setup %.3f ns, hold %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}

# Open the routing as the post-route rounds do: decap locked, fill removed.
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
remove_fillers
global_route -start_incremental

# Route the nets of the swapped cells again, since their pins moved.
dict for {name to} $swapped {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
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
  error "eco_hold_trim: unrouted nets left"
}
if {$antennas > 0 || $markers > 0} {
  error "eco_hold_trim: $antennas antenna nets and $markers routing markers left"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The SRAM obstructions of the routing settings are taken out again, as the rounds do.
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach obs [$block getObstructions] {
  set box [$obs getBBox]
  if {[[$box getTechLayer] getName] ne "Metal4"} continue
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ni $outlines} continue
  odb::dbObstruction_destroy $obs
}
write_db $output
puts "eco_hold_trim: [dict size $swapped] delay cells swapped, 0 markers, 0 antenna nets"
puts "eco_hold_trim: done"
