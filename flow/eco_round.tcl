# One round of the post-route ECO, in a session of its own
#
# flow/eco.tcl runs this script once a round. Round 0 reads the routed database, checks
# and extracts it and reports its figures. Round N reads the database that round N-1
# wrote, with that round's extraction, repairs, legalizes, reroutes, repairs antennas,
# writes round_N.odb, extracts it and reports. Each round writes round_N.record (its
# figures, as a Tcl dictionary) and round_N.sdc for the driver. A round reads its
# database from disk because, in one session, a second round's router met nets whose
# pins had changed while their old wires stayed in place (DRT-0206, run full3).

set platform $::env(PLATFORM_DIR)
set out $::env(ECO_DIR)
set script_dir [file dirname [file normalize [info script]]]
set threads $::env(NUM_CORES)
set_thread_count $threads
set block_start [clock seconds]
set round $::env(ECO_ROUND)
set input $::env(ECO_ROUND_INPUT)
set input_drc $::env(ECO_ROUND_DRC)
set step_start $block_start
file mkdir $out

proc step_done {name} {
  set now [clock seconds]
  puts [format "eco: %-48s %5d s (%d min in this round)" $name [expr {$now - $::step_start}] \
    [expr {($now - $::block_start) / 60}]]
  set ::step_start $now
}

# Misses by kind in a report of report_check_types
# The timer's fanout counts antenna diodes, which the sign-off run leaves aside, so a
# fanout miss is counted again without them.
proc count_checks {report} {
  set counts {slew 0 capacitance 0 fanout 0}
  set section ""
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} continue
    if {![string match "*(VIOLATED)*" $line]} continue
    if {$section eq "fanout"} {
      regexp {^(\S+)\s+([0-9]+)} $line -> name limit
      # the driver is a cell pin or a port of the block
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        set net [[sta::sta_to_db_pin $pin] getNet]
      } else {
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm eq "NULL"} {
          error "count_checks: no pin or port $name in the fanout report $report"
        }
        set net [$bterm getNet]
      }
      set loads 0
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          incr loads
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
          incr loads
        }
      }
      if {$loads <= $limit} continue
    }
    dict incr counts $section
  }
  close $stream
  return $counts
}

proc endpoint_count {corner kind} {
  llength [find_timing_paths -path_delay $kind -scenes $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
}

# Figures of a round, as the sign-off run counts them
proc round_figures {round} {
  set figures {}
  foreach corner $::corners {
    set report [file join $::out "checks_${round}_$corner.rpt"]
    report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators > $report
    set counts [count_checks $report]
    set setup_wns [sta::worst_slack -corner $corner -max]
    set setup_tns [sta::total_negative_slack -corner $corner -max]
    set setup_count [endpoint_count $corner max]
    set hold_wns [sta::worst_slack -corner $corner -min]
    set hold_count [endpoint_count $corner min]
    dict set figures $corner [dict create setup_wns $setup_wns setup_tns $setup_tns \
      setup_count $setup_count hold_wns $hold_wns hold_count $hold_count \
      slew [dict get $counts slew] capacitance [dict get $counts capacitance] \
      fanout [dict get $counts fanout]]
    puts [format "eco: round %s %-4s setup %7.3f ns tns %8.3f ns %4d endpoints, hold %7.3f ns %3d endpoints, over: slew %d cap %d fanout %d" \
      $round $corner $setup_wns $setup_tns $setup_count $hold_wns $hold_count \
      [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits \
    > [file join $::out "checks_$round.rpt"]
  return $figures
}

# Markers in a report of the detailed router, which is empty when clean
proc marker_count {report} {
  if {![file exists $report]} {
    error "eco: the router wrote no report $report"
  }
  if {[file size $report] == 0} {
    return 0
  }
  set count [llength [regexp -all -inline -line {violation type} [exec cat $report]]]
  if {$count == 0} {
    error "eco: $report is not empty and lists no marker that can be counted"
  }
  return $count
}

# Signal nets named by the markers of a report of the detailed router
proc marker_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  foreach {all names} [regexp -all -inline -line {^\s*srcs:(.*)$} [exec cat $report]] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $names] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getId] $net
      }
    }
  }
  return $nets
}

proc read_parasitics {prefix} {
  foreach corner $::corners {
    read_spef -corner $corner ${prefix}$corner.spef
  }
}

# Extract a written database in a session of its own.
proc extract {odb prefix} {
  set ::env(ODB) $odb
  set ::env(SPEF_PREFIX) $prefix
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  if {[catch {exec $openroad -no_splash -threads $::threads -exit $::script_dir/eco_extract.tcl \
    >& ${prefix}extract.log} message]} {
    error "eco: extraction of $odb failed, see ${prefix}extract.log: $message"
  }
}

# Libraries of every corner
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
step_done "read database"

# Capacitance limits of the standard-cell outputs, from the slow Liberty
# Every corner's file gives the same limits.
proc liberty_output_limits {file} {
  set limits {}
  set default 0.3
  set cell ""
  set pin ""
  set direction ""
  set limit ""
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> default]} continue
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
      set pin ""
      continue
    }
    if {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
      set direction ""
      set limit ""
      continue
    }
    if {$pin eq ""} continue
    regexp {^\s*direction\s*:\s*"?(\w+)"?} $line -> direction
    regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> limit
    if {$direction eq "output"} {
      dict set limits $cell $pin [expr {$limit eq "" ? $default : $limit}]
    }
  }
  close $stream
  if {[dict size $limits] < 50} {
    error "eco: read only [dict size $limits] cells with outputs from $file"
  }
  return $limits
}
set output_limits [liberty_output_limits $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]

# Hold every standard-cell output to its own limit less the margin
proc set_capacitance_margins {} {
  set scale [expr {1.0 - $::env(ECO_CAP_MARGIN) / 100.0}]
  set count 0
  dict for {master pins} $::output_limits {
    set cells [get_cells -quiet -filter "ref_name == $master" *]
    if {[llength $cells] == 0} continue
    dict for {pin limit} $pins {
      set targets [get_pins -quiet -of_objects $cells -filter "lib_pin_name == $pin"]
      if {[llength $targets] == 0} continue
      set_max_capacitance [expr {$limit * $scale}] $targets
      incr count [llength $targets]
    }
  }
  puts "eco: $count cell outputs held [expr {100 - round($scale * 100)}]% under their Liberty capacitance limits"
}

# Constraints, with a margin on the capacitance limit
# The constraints come after the parasitics, as at sign-off, so that the port budgets
# count from the mean clock arrival on the extracted tree. The parasitics are then read
# once more, since the timer takes a port load set after them only from the next read.
# The sign-off extraction read one flop output 0.2 fF over its limit where this extraction
# found it under (run full3), so the ECO counts and repairs every cell output against its
# own Liberty limit less ECO_CAP_MARGIN percent (0.3 pF for most cells, 4.8 pF for
# sg13g2_buf_16). The SRAM outputs keep their own 0.064 pF.
# The constraints the round hands on (round_N.sdc) are written before the margins are set.
proc read_constraints {prefix {sdc ""}} {
  read_parasitics $prefix
  set ::clock_tree_built 1
  set ::env(SCAN_FREE) 1
  source $::env(FUNC_SDC)
  if {$sdc ne ""} {
    write_sdc -no_timestamp $sdc
  }
  set_capacitance_margins
  read_parasitics $prefix
}

# What a round hands to the driver
proc write_record {round odb antennas markers figures} {
  set stream [open $::out/round_$round.record w]
  puts $stream [dict create round $round odb $odb figures $figures antennas $antennas markers $markers]
  close $stream
}

# Take out the Metal4 obstructions that the route stage puts over the SRAMs
# (flow/route_layers.tcl), so that no database the ECO writes holds them: every Metal4
# obstruction whose box is an SRAM's outline.
proc remove_sram_obstructions {} {
  set block [ord::get_db_block]
  set outlines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set removed 0
  foreach obs [$block getObstructions] {
    set box [$obs getBBox]
    if {[[$box getTechLayer] getName] ne "Metal4"} continue
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ni $outlines} continue
    odb::dbObstruction_destroy $obs
    incr removed
  }
  puts "eco: $removed Metal4 obstructions over the SRAMs removed, [llength [$block getObstructions]] obstructions left"
}

# clk_cfg against clk_core on the extracted database
# The balancing before routing sets clk_cfg on the placement estimate. Extracted, clk_core
# ended 0.127 ns earlier and clk_cfg 0.097 ns later than estimated at the slow corner in run
# full8, so clk_cfg's latest sinks came after clk_core's latest (0.086 ns slow, 0.064 typ,
# 0.011 fast), against the rule that every clk_cfg sink lies inside the clk_core sink range
# (design review R12). flow/eco_clock.tcl measures both ranges and the delay buffers at the
# clk_cfg root at each corner, one corner a session, and each round hands them to the next.
set clock_target_margin 0.05
proc clock_windows {odb prefix} {
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set commands {}
  foreach corner $::corners {
    file delete ${prefix}clock_$corner.txt
    lappend commands "CORNER=$corner ODB=$odb SPEF=${prefix}$corner.spef SDC=$::env(FUNC_SDC) \
      OUT=${prefix}clock_$corner.txt $openroad -no_splash -threads 1 -exit $::script_dir/eco_clock.tcl \
      > ${prefix}clock_$corner.log 2>&1 &"
  }
  lappend commands wait
  exec sh -c [join $commands \n]
  set windows {}
  foreach corner $::corners {
    if {![file exists ${prefix}clock_$corner.txt]} {
      error "eco: no clock measure at the $corner corner, see ${prefix}clock_$corner.log"
    }
    set stream [open ${prefix}clock_$corner.txt]
    dict set windows $corner [string trim [read $stream]]
    close $stream
  }
  return $windows
}

# Distance of clk_cfg's sinks inside the clk_core range at one corner, with clk_cfg moved
# earlier by a shift: negative where a sink lies outside.
proc clock_margin {window shift} {
  lassign [dict get $window core] core_low core_mean core_high
  lassign [dict get $window cfg] cfg_low cfg_mean cfg_high
  return [expr {min($cfg_low - $shift - $core_low, $core_high - $cfg_high + $shift)}]
}

# Per corner, 1 where a clk_cfg sink lies outside the clk_core range
proc clock_misses {windows figures} {
  dict for {corner window} $windows {
    set margin [clock_margin $window 0.0]
    dict set figures $corner clock [expr {$margin < 0.0 ? 1 : 0}]
    lassign [dict get $window core] core_low core_mean core_high
    lassign [dict get $window cfg] cfg_low cfg_mean cfg_high
    puts [format "eco: clock %-4s clk_core %.3f to %.3f ns, clk_cfg %.3f to %.3f ns, clk_cfg %.3f ns inside" \
      $corner $core_low $core_high $cfg_low $cfg_high $margin]
  }
  return $figures
}

# Take delay buffers out of the clk_cfg root chain, from the port on, so that the smallest
# margin over the corners is largest. The first buffer after the port is the slowest of the
# chain, since the port's edge is slower than a buffer's: on run full8's routed database it
# took 0.171 ns at the slow corner where the others took 0.11 to 0.14 ns. After the first k
# buffers are taken out, the next one takes that place, so the move is estimated as the
# arrival at the (k+2)th buffer's input less that at the second's, at each corner (with the
# whole chain taken out, as the arrival at the chain's end less that at its start). Two
# buffers taken out of full8's chain moved clk_cfg by 0.198 ns at the slow corner on the
# extraction, where this estimate gives 0.240 ns and the arrival difference at the first and
# third inputs 0.288 ns. The choice is judged again on the round's own extraction, and a later
# round takes out more if a corner is still short of the target margin. Nothing is taken out
# while every corner keeps the target margin.
proc balance_cfg_root {windows} {
  set block [ord::get_db_block]
  set chain [dict get [dict get $windows slow] chain]
  set count [expr {[llength $chain] - 1}]
  dict for {corner window} $windows {
    if {[lmap link [dict get $window chain] {lindex $link 0}] ne [lmap link $chain {lindex $link 0}]} {
      error "eco: the clk_cfg root chain differs between corners"
    }
  }
  set best_k 0
  set best_margin -1e9
  for {set k 0} {$k <= $count} {incr k} {
    set margins {}
    set worst 1e9
    dict for {corner window} $windows {
      set links [dict get $window chain]
      if {$k == 0} {
        set shift 0.0
      } elseif {$k < $count} {
        set shift [expr {[lindex $links [expr {$k + 1}] 1] - [lindex $links 1 1]}]
      } else {
        set shift [expr {[lindex $links $k 1] - [lindex $links 0 1]}]
      }
      lappend margins [format "%s %.3f ns" $corner [clock_margin $window $shift]]
      set worst [expr {min($worst, [clock_margin $window $shift])}]
    }
    if {$k == 0} {
      set margin_now $worst
    }
    puts "eco: clk_cfg with $k root buffers taken out: inside the clk_core range by [join $margins {, }]"
    if {$worst > $best_margin + 0.001} {
      set best_k $k
      set best_margin $worst
    }
  }
  if {$margin_now >= $::clock_target_margin || $best_k == 0} {
    puts [format "eco: clk_cfg root chain of %d buffers kept, %.3f ns inside the clk_core range" $count $margin_now]
    return 0
  }
  set names [lmap link [lrange $chain 0 [expr {$best_k - 1}]] {lindex $link 0}]
  set first [$block findInst [lindex $names 0]]
  set port_net [[$first getFirstInput] getNet]
  set last [$block findInst [lindex $names end]]
  set next [$block findInst [lindex $chain $best_k 0]]
  set next_input [$next getFirstInput]
  if {[$next_input getNet] ne [[$last getFirstOutput] getNet]} {
    error "eco: [lindex $chain $best_k 0] is not driven by [lindex $names end]"
  }
  $next_input disconnect
  $next_input connect $port_net
  # The nets inside the chain are left with antenna diodes at most, which stay unconnected.
  foreach name $names {
    set inst [$block findInst $name]
    set net [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
  puts [format "eco: %d of %d clk_cfg root buffers taken out (%s), %.3f ns inside the clk_core range estimated from the measured arrivals, was %.3f ns" \
    $best_k $count [join $names {, }] $best_margin $margin_now]
  return $best_k
}

if {$round == 0} {
  # Check the input's antennas and markers
  set antennas [check_antennas -report_file $out/antennas_0.rpt]
  set markers [marker_count $input_drc]
  puts "eco: round 0 antenna nets $antennas, routing markers $markers"
  step_done "check the input"

  # The routed database without the obstructions is round 0's database.
  remove_sram_obstructions
  set odb $out/round_0.odb
  write_db $odb
  extract $odb $out/round_0_
  read_constraints $out/round_0_ $out/round_0.sdc
  step_done "extract and read constraints"
  set figures [round_figures 0]
  write_record 0 $odb $antennas $markers [clock_misses [clock_windows $odb $out/round_0_] $figures]
  step_done "report round 0"
  exit
}

set prefix $out/round_[expr {$round - 1}]_
read_constraints $prefix
step_done "read round [expr {$round - 1}] parasitics and constraints"

# Keep the clock tree and the synchronizers
# Repairs leave the clock tree's cells as they are, so that its balance stays. A clock
# driver is changed only by the electrical fixes below. Cells marked dont_touch in the
# database (synchronizers, if the netlist marks them) are left alone by the script's
# own edits too.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    dict set clock_cells [$inst getName] 1
  }
}
set held 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    incr held
  }
}
puts "eco: [dict size $clock_cells] clock tree cells kept, $held cells marked dont_touch"

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
# Routing settings of the route stage
# The routed database already holds the non-default rules that the hook creates, and
# create_ndr stops on a name that exists (ODB-1005), so a rule is created only if missing.
rename create_ndr flow_create_ndr
proc create_ndr {args} {
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  if {[[ord::get_db_block] findNonDefaultRule $name] eq "NULL"} {
    flow_create_ndr {*}$args
  } else {
    puts "eco: non-default rule $name kept from the routed database"
  }
}
source $script_dir/route_layers.tcl
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $platform/setRC.tcl
}

# Platform wire figures, the base of the calibrated estimate
set rc_text [exec cat $platform/setRC.tcl]
foreach kind {signal clock} {
  if {![regexp "set_wire_rc -$kind -resistance (\\S+) -capacitance (\\S+)" $rc_text -> resistance capacitance]} {
    error "eco: no $kind wire figures in $platform/setRC.tcl"
  }
  set platform_${kind}_r $resistance
  set platform_${kind}_c $capacitance
}
set fanout_limit 8
set route_iterations $::env(ECO_ROUTE_ITERATIONS)

# Split clock drivers
# The tree builder left some roots driving 32 buffers, against the fanout limit of 8.
# Each such driver gets copies that share its input, one for every group of up to 8
# loads, placed in the middle of its group. The depth of the tree stays the same, so
# the branches stay balanced.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
    set box [$iterm getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  return $loads
}

# Halve a group across its longer side until no part holds more than the limit.
proc split_group {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_group [lrange $sorted $half end] $limit]]
}

proc split_clock_drivers {} {
  set block [ord::get_db_block]
  set count 0
  foreach name [dict keys $::clock_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    set input [$inst getFirstInput]
    set output [$inst getFirstOutput]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$inst getITerms]] > 4} continue
    set net [$output getNet]
    if {$net eq "NULL" || [llength [clock_loads $net]] <= $::fanout_limit} continue
    set groups [split_group [clock_loads $net] $::fanout_limit]

    # The group nearest the driver stays on it.
    lassign [$inst getLocation] driver_x driver_y
    set ranked {}
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $group]
    }
    set ranked [lsort -real -index 0 $ranked]
    set index 0
    foreach entry [lrange $ranked 1 end] {
      lassign $entry distance x y group
      incr index
      while {[$block findInst "[$inst getName]_split$index"] ne "NULL"} {
        incr index
      }
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$index"]
      $copy setLocation [expr {int($x)}] [expr {int($y)}]
      $copy setPlacementStatus PLACED
      [$copy getFirstInput] connect [$input getNet]
      set copy_net [odb::dbNet_create $block "[$net getName]_split$index"]
      $copy_net setSigType CLOCK
      if {[$net getNonDefaultRule] ne "NULL"} {
        $copy_net setNonDefaultRule [$net getNonDefaultRule]
      }
      [$copy getFirstOutput] connect $copy_net
      lappend ::edited [$copy getName]
      dict set ::clock_cells [$copy getName] 1
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    puts [format "eco: %s drove %d loads, now %d drivers" [$inst getName] \
      [tcl::mathop::+ {*}[lmap group $groups {llength $group}]] [llength $groups]]
    lappend ::edited [$inst getName]
    incr count
  }
  return $count
}

# Clock drivers far from their loads
# The tree builder places a branch point that falls on an SRAM at the nearest free row. In
# run full14 clkbuf_8_232__f_clk_core_regs sat in the channel between the write buffer SRAMs
# with its seven leaf buffers below them, 455 um away across the SRAM, which no clock wire
# crossed: the routed net went round the SRAMs' west end, its leaf inputs reached 0.552 ns of
# slew against the 0.45 ns clock limit, and its 493 registers arrived up to 2.411 ns at the
# slow corner, 0.82 ns after the earliest. A tree driver whose loads see more than the
# limit on the last extraction and centre more than clock_move_reach from it moves onto the
# load nearest that centre. Its input net then takes the long wire, with one load on it.
# The moved driver is taken out of the placement record, so that the legalizer places it
# and its nets are routed again.
set clock_move_reach 250.0
proc clock_net_limit {} {
  if {![regexp -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} [exec cat $::env(FUNC_SDC)] -> limit]} {
    error "eco: no set_max_transition -clock_path in $::env(FUNC_SDC)"
  }
  return $limit
}

proc move_far_clock_drivers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [clock_net_limit]
  set count 0
  foreach name [dict keys $::clock_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set loads [clock_loads $net]
    if {[llength $loads] < 2} continue
    set worst 0.0
    foreach load $loads {
      set iterm [lindex $load 2]
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} {
        error "eco: no single pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
      }
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst <= $limit} continue
    set center_x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / double([llength $loads])}]
    set center_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads])}]
    set box [$output getBBox]
    set out_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set out_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distance [expr {(abs($out_x - $center_x) + abs($out_y - $center_y)) / $dbu}]
    if {$distance <= $::clock_move_reach} continue
    set nearest ""
    set nearest_distance 1e18
    foreach load $loads {
      lassign $load x y iterm
      set d [expr {abs($x - $center_x) + abs($y - $center_y)}]
      if {$d < $nearest_distance} {
        set nearest [$iterm getInst]
        set nearest_distance $d
      }
    }
    lassign [$nearest getLocation] x y
    $inst setOrient [$nearest getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict unset ::places [$inst getId]
    lappend ::edited $name
    incr count
    puts [format "eco: %s moved onto %s: %d loads at up to %.3f ns of slew, centred %.0f um away" \
      $name [$nearest getName] [llength $loads] $worst $distance]
  }
  return $count
}

# Buffer slew and capacitance misses
# repair_design judges a net by its own estimate of the wire, which is far shorter than
# the routed one on these nets, and leaves them. A driver over its limit gets a buffer next
# to it that takes its whole net, and an input pin over the slew limit, on a net whose
# driver is within its limits, gets one next to the pin. A clock driver is upsized in its
# own family instead, so that the tree keeps its depth.
proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc stronger_master {master} {
  if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> family size]} {
    return NULL
  }
  foreach larger {2 4 8 16} {
    if {$larger <= $size} continue
    set candidate [[ord::get_db] findMaster $family$larger]
    if {$candidate ne "NULL"} {
      return $candidate
    }
  }
  return NULL
}

proc buffer_electrical_misses {report} {
  set drivers {}
  set loads {}
  set ports {}
  set section ""
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} continue
    if {$section eq "fanout" || ![string match "*(VIOLATED)*" $line]} continue
    regexp {^(\S+)} $line -> name
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      # An input port over its limit drives its net as a cell output does.
      set port [get_ports -quiet $name]
      if {[llength $port] != 1 || [get_property $port direction] ne "input"} {
        error "eco: no single pin or input port matches $name"
      }
      dict set ports $name $port
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      dict set drivers [get_full_name $pin] $pin
    } else {
      dict set loads [get_full_name $pin] $pin
    }
  }
  close $stream

  # Loads behind a driver that gets a buffer need none of their own.
  dict for {name pin} $loads {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      if {[dict exists $drivers [get_full_name $driver]]} {
        dict unset loads $name
        break
      }
    }
  }

  set count 0
  dict for {name pin} [dict merge $drivers $loads] {
    set db_pin [sta::sta_to_db_pin $pin]
    set net [$db_pin getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    set inst [$db_pin getInst]
    if {[$inst isDoNotTouch]} continue
    if {[$net getSigType] eq "CLOCK"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || [[$driver getInst] isDoNotTouch]} continue
      set master [stronger_master [[$driver getInst] getMaster]]
      if {$master eq "NULL"} {
        puts "eco: no stronger cell for clock driver [[$driver getInst] getName]"
        continue
      }
      [$driver getInst] swapMaster $master
      lappend ::edited [[$driver getInst] getName]
      incr count
      continue
    }
    set name_args [list -buffer_name eco_drive_$::buffer_index -net_name eco_drive_${::buffer_index}_net]
    if {[get_property $pin direction] eq "output"} {
      set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
        -location [pin_location $pin] {*}$name_args]
    } else {
      set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
        -location [pin_location $pin] {*}$name_args]
    }
    lappend ::edited [[sta::sta_to_db_inst $buffer] getName]
    incr ::buffer_index
    incr count
  }
  dict for {name port} $ports {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [$bterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$bterm getNet] getName]] -location $location \
      -buffer_name eco_drive_$::buffer_index -net_name eco_drive_${::buffer_index}_net]
    lappend ::edited [[sta::sta_to_db_inst $buffer] getName]
    incr ::buffer_index
    incr count
  }
  return $count
}
set buffer_index 0

# Pins of every net and place of every cell, keyed by id
proc record_design {} {
  set ::net_pins {}
  set ::places {}
  set ::statuses {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set ::net_pins [$net getId] [list [$net getName] [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::places [$inst getId] [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    dict set ::statuses [$inst getId] [$inst getPlacementStatus]
  }
}

proc net_changed {net} {
  set id [$net getId]
  set pins [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
  return [expr {![dict exists $::net_pins $id] || [dict get $::net_pins $id] ne [list [$net getName] $pins]}]
}

# Read the extracted parasitics again and estimate only the nets whose pins changed.
# A move that repair_timing tries and takes back still leaves its nets on the estimate,
# which is far shorter than the routed wire on the nets that miss here, so a path can
# look mended with no change made.
proc restore_parasitics {prefix} {
  read_parasitics $prefix
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || ![net_changed $net]} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] == 1} {
      est::estimate_parasitic_net $sta_net
      incr count
    }
  }
  puts "eco: extracted parasitics restored, $count changed nets estimated"
}

# Calibrate the placement estimate on the routed nets of this database
# The estimate gave every corner the platform's 0.173 fF/um, where the extraction gives
# the slow corner 1.12 times the nominal capacitance, and routed nets run longer than
# their Steiner trees. Each corner's wire capacitance is scaled by what the extraction
# gives over the estimate on the nets that the round has not changed, and the wire
# capacitance and resistance by the gap that the last round's own changed nets showed
# after they were routed again.
proc calibrate_estimate {prefix residual} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set estimated {}
  set estimate_sum 0.0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [net_changed $net]} continue
    if {[$net getWire] eq "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] != 1} continue
    lappend estimated $sta_net
    set estimate_sum [expr {$estimate_sum + [$sta_net wire_capacitance [sta::find_scene slow] max]}]
  }
  if {[llength $estimated] == 0 || $estimate_sum <= 0.0} {
    error "eco: no routed net to calibrate the estimate on"
  }
  read_parasitics $prefix
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set extracted 0.0
    foreach sta_net $estimated {
      set extracted [expr {$extracted + [$sta_net wire_capacitance $scene max]}]
    }
    set factor [expr {$extracted / $estimate_sum}]
    dict set ::wire_factors $corner [expr {$factor * $residual}]
    foreach kind {signal clock} {
      set_wire_rc -$kind -corner $corner -resistance [expr {[set ::platform_${kind}_r] * $residual}] \
        -capacitance [expr {[set ::platform_${kind}_c] * $factor * $residual}]
    }
    puts [format "eco: estimate at %-4s wire capacitance x %.3f, extracted over estimated on %d routed nets, x %.3f for changed nets" \
      $corner $factor [llength $estimated] $residual]
  }
}
set wire_factors {}

# Estimates of the nets that a round changed, for the next round to compare
proc write_estimates {file} {
  set stream [open $file w]
  set scene [sta::find_scene slow]
  set length_scale [expr {1e12 / ($::platform_signal_c * [dict get $::wire_factors slow])}]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || ![net_changed $net]} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] != 1} continue
    set cap [$sta_net wire_capacitance $scene max]
    puts $stream [list [$net getName] $cap [expr {$cap * $length_scale}]]
  }
  close $stream
}

# Compare the last round's estimates of its changed nets with their extraction and routing
proc changed_net_gap {file} {
  if {![file exists $file]} {
    return 1.0
  }
  set block [ord::get_db_block]
  set scene [sta::find_scene slow]
  set estimated 0.0
  set extracted 0.0
  set names {}
  set name_lengths {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    lassign $line name cap length
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set estimated [expr {$estimated + $cap}]
    set extracted [expr {$extracted + [[get_nets $name] wire_capacitance $scene max]}]
    lappend names $name
    lappend name_lengths $length
  }
  close $stream
  if {[llength $names] == 0 || $estimated <= 0.0} {
    error "eco: no changed net of the last round found in $file"
  }
  set gap [expr {$extracted / $estimated}]
  puts [format "eco: %d nets changed by the last round, slow corner: %.2f pF estimated, %.2f pF extracted (x %.3f)" \
    [llength $names] [expr {$estimated * 1e12}] [expr {$extracted * 1e12}] $gap]

  # Their routed length against the estimate's, for the record only
  set report [file rootname $file].lengths
  if {[catch {report_wire_length -net $names -detailed_route -file $report} message]} {
    puts "eco: ROUTED LENGTH NOT MEASURED: $message"
  } else {
    set lengths {}
    foreach line [split [exec cat $report] \n] {
      set fields [regexp -all -inline {\S+} $line]
      if {[lindex $fields 0] eq "drt:"} {
        dict set lengths [lindex $fields 1] [lindex $fields 2]
      }
    }
    set routed 0.0
    set matched 0.0
    foreach name $names length $name_lengths {
      if {[dict exists $lengths $name]} {
        set routed [expr {$routed + [dict get $lengths $name]}]
        set matched [expr {$matched + $length}]
      }
    }
    puts [format "eco: %d of the same nets: %.0f um estimated, %.0f um routed (x %.3f)" [dict size $lengths] \
      $matched $routed [expr {$matched > 0 ? $routed / $matched : 0}]]
  }
  return [expr {min(max($gap, 1.0), 1.5)}]
}

# Mark the clock tree's cells dont_touch for the repairs, and clear only those marks.
# Clock gates are left unmarked: their enable pins sit on data nets, and repair_design
# stopped (RSZ-3006) when it could not buffer in front of a held enable pin. They are
# dont_use, so no repair can swap them for another cell.
proc hold_clock_cells {hold} {
  set block [ord::get_db_block]
  foreach name [dict keys $::clock_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    if {$hold && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      dict set ::clock_holds $name 1
    } elseif {!$hold && [dict exists $::clock_holds $name]} {
      $inst setDoNotTouch 0
    }
  }
  if {!$hold} {
    set ::clock_holds {}
  }
}
set clock_holds {}

# Detailed routing, then antenna repair until no antenna violation is left
proc route_round {round} {
  set report $::out/drc_$round.rpt
  file delete $report
  detailed_route -output_drc $report -droute_end_iter $::route_iterations -verbose 1
  step_done "round $round detailed_route"
  set antenna_pass 0
  while {[set antennas [check_antennas -report_file $::out/antennas_${round}_$antenna_pass.rpt]] > 0} {
    if {$antenna_pass == 3} break
    incr antenna_pass
    puts "eco: round $round antenna nets $antennas, repair $antenna_pass"
    repair_antennas
    step_done "round $round repair_antennas $antenna_pass"
    file delete $report
    detailed_route -output_drc $report -droute_end_iter $::route_iterations -verbose 1
    step_done "round $round detailed_route after antenna repair $antenna_pass"
  }
  set markers [marker_count $report]
  if {![design_is_routed -verbose]} {
    error "eco: round $round left unrouted nets"
  }
  return [list $antennas $markers]
}

set edited {}

# Open the routing
# remove_fillers takes every unlocked cell of the fill class, decap included, so the decap
# that the route stage placed is locked first.
set decap_count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    incr decap_count
  }
}
puts "eco: $decap_count decap cells locked"
remove_fillers
global_route -start_incremental
record_design
step_done "round $round open routing"

# Move clk_cfg into the clk_core range
set windows {}
foreach corner $corners {
  set stream [open ${prefix}clock_$corner.txt]
  dict set windows $corner [string trim [read $stream]]
  close $stream
}
set cfg_removed [balance_cfg_root $windows]
step_done "round $round clk_cfg root, $cfg_removed buffers taken out"

# Fix electrical misses by script
set split_count [split_clock_drivers]
set moved_count [move_far_clock_drivers]
set fixed_count [buffer_electrical_misses $out/checks_[expr {$round - 1}].rpt]
global_connect
step_done "round $round split $split_count clock drivers, moved $moved_count, fix $fixed_count electrical misses"

# Estimate every net, then put the extracted parasitics back over the estimates
# The repairs estimate again only the nets they change, and stop (EST-0104) if any net
# was changed outside them after the estimate. So every edit made by script comes first.
set residual [changed_net_gap $out/round_[expr {$round - 1}].estimates]
calibrate_estimate $prefix $residual
estimate_parasitics -placement
restore_parasitics $prefix
step_done "round $round estimate changed nets"

# Repair slew, capacitance and fanout
hold_clock_cells 1
if {[catch {repair_design -match_cell_footprint -verbose} message]} {
  puts "eco: REPAIR_DESIGN STOPPED in round $round: $message; the round goes on with timing repair"
}
step_done "round $round repair_design"

# Repair setup, then hold
# After each pass the extracted parasitics are read again. A pass that leaves the
# extracted slack negative is followed by another, three in all. The setup margin
# covers the wire that the router adds over the estimate on changed nets.
for {set pass 1} {$pass <= 3} {incr pass} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -match_cell_footprint -verbose
  restore_parasitics $prefix
  set slack [sta::worst_slack -max]
  step_done [format "round %d repair_timing -setup pass %d, %.3f ns" $round $pass $slack]
  if {$slack >= $::env(ECO_SETUP_MARGIN) / 2.0} break
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint -verbose
restore_parasitics $prefix
hold_clock_cells 0
step_done [format "round %d repair_timing -hold, %.3f ns setup, %.3f ns hold" $round \
  [sta::worst_slack -max] [sta::worst_slack -min]]
write_estimates $out/round_$round.estimates

# Legalize new and resized cells only
# Cells that the repairs left as they were are locked, so that their wires stay.
set locked 0
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {![dict exists $places $id]} continue
  lassign [dict get $places $id] name master
  if {$name ne [$inst getName] || $master ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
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
step_done "round $round detailed_placement, $locked cells locked"

# Remove the wires of changed nets
# A net changed if its pins changed or one of its cells is new, resized or moved.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[net_changed $net]} {
    dict set changed [$net getId] $net
  }
}
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {[dict exists $places $id] && [dict get $places $id] eq \
    [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getId] $net
    }
  }
}
# The nets at the markers that the last routing left are routed again from scratch.
set marker_report $input_drc
set marked [marker_nets $marker_report]
dict for {id net} $marked {
  dict set changed $id $net
}
puts "eco: round $round [dict size $marked] nets at the markers of [file tail $marker_report] rerouted"
set unwired 0
dict for {id net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
global_route -end_incremental
step_done "round $round global route, [dict size $changed] changed nets, $unwired wires removed"

# Route, repair antennas, fill
lassign [route_round $round] antennas markers
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set odb $out/round_$round.odb
remove_sram_obstructions
write_db $odb
step_done "round $round fill and write, $antennas antenna nets, $markers markers"

# Extract and report
extract $odb $out/round_${round}_
read_constraints $out/round_${round}_ $out/round_$round.sdc
step_done "round $round extract and read constraints"
set figures [round_figures $round]
write_record $round $odb $antennas $markers [clock_misses [clock_windows $odb $out/round_${round}_] $figures]
step_done "report round $round"
