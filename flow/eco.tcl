# Post-route ECO on the routed design
#
# Runs flow/eco_round.tcl once a round, each in a session of its own that reads the
# database the round before wrote (see that script). Round 0 reports the routed input;
# a round runs while something is missed or the last database has antenna nets or routing
# markers, up to ECO_ROUNDS rounds, and the rounds stop early when one gains nothing or
# leaves as many markers and antenna nets as the round before. The best clean round is
# copied to ECO_RESULT with its constraints. A round whose inputs hash as in an earlier run
# of this stage is taken from that run.

set out $::env(ECO_DIR)
set script_dir [file dirname [file normalize [info script]]]
set block_start [clock seconds]
set corners {slow fast typ}
file mkdir $out

# Misses that a round can repair, worst first: electrical and hold, then setup
proc miss_score {figures} {
  set misses 0
  set tns 0.0
  dict for {corner values} $figures {
    incr misses [expr {[dict get $values hold_count] + [dict get $values slew] \
      + [dict get $values capacitance] + [dict get $values fanout] + [dict get $values clock]}]
    set tns [expr {$tns + [dict get $values setup_tns]}]
  }
  return [list $misses $tns [dict get $figures slow setup_wns]]
}

proc gains {before after} {
  lassign [miss_score $before] misses_before tns_before wns_before
  lassign [miss_score $after] misses_after tns_after wns_after
  if {$misses_after != $misses_before} {
    return [expr {$misses_after < $misses_before}]
  }
  return [expr {$tns_after > $tns_before + 0.001 || $wns_after > $wns_before + 0.001}]
}

proc nothing_missed {figures} {
  lassign [miss_score $figures] misses tns wns
  return [expr {$misses == 0 && $tns >= 0.0}]
}

# Hash a round's inputs: its database and marker report, the round's scripts, the
# constraints and layer parasitics, and its settings. The driver script is left out.
proc round_key {round input input_drc} {
  set files [list $input]
  if {[file exists $input_drc]} {
    lappend files $input_drc
  }
  foreach script {eco_clock.tcl eco_extract.tcl eco_round.tcl route_layers.tcl} {
    lappend files $::script_dir/$script
  }
  foreach name {FUNC_SDC LAYER_PARASITICS_FILE} {
    if {[info exists ::env($name)] && [file exists $::env($name)]} {
      lappend files $::env($name)
    }
  }
  set settings [list $round]
  foreach name {ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_CAP_MARGIN ECO_ROUTE_ITERATIONS NUM_CORES FILL_CELLS} {
    lappend settings [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  }
  set sums [lmap line [split [exec sha256sum {*}$files] "\n"] {lindex $line 0}]
  return [lindex [exec sha256sum << [join [concat $sums $settings] "\n"]] 0]
}

proc read_record {record} {
  set stream [open $record]
  set entry [string trim [read $stream]]
  close $stream
  foreach key {round odb figures antennas markers} {
    if {![dict exists $entry $key]} {
      error "eco: $record has no $key"
    }
  }
  return $entry
}

# Name every signal net whose pins span a marker's box, widened by ECO_WIDEN_UM, in a copy of
# the marker report, so that the next round reroutes the whole crowd of nets there and not only
# the nets that the router named. A crowd of nets crossing an SRAM on TopMetal1 kept its shorts
# in run full13 when only the named nets were routed again.
proc widen_markers {odb report wide} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {$::env(ECO_WIDEN_UM) * $dbu}]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set boxes {}
  foreach {all x0 y0 x1 y1} [regexp -all -inline -line \
    {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list [expr {$x0 * $dbu - $margin}] [expr {$y0 * $dbu - $margin}] \
      [expr {$x1 * $dbu + $margin}] [expr {$y1 * $dbu + $margin}]]
  }
  if {[llength $boxes] == 0} {
    error "eco: no marker box read from $report"
  }
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength [$net getBTerms]] < 2} continue
    set first 1
    foreach iterm $iterms {
      set pin [$iterm getBBox]
      if {$first} {
        lassign [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] nx0 ny0 nx1 ny1
        set first 0
      } else {
        set nx0 [expr {min($nx0, [$pin xMin])}]
        set ny0 [expr {min($ny0, [$pin yMin])}]
        set nx1 [expr {max($nx1, [$pin xMax])}]
        set ny1 [expr {max($ny1, [$pin yMax])}]
      }
    }
    if {$first} continue
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$nx1 >= $bx0 && $nx0 <= $bx1 && $ny1 >= $by0 && $ny0 <= $by1} {
        lappend names "net:[$net getName]"
        break
      }
    }
  }
  odb::dbDatabase_destroy $db
  set stream [open $wide w]
  puts -nonewline $stream $text
  foreach name $names {
    puts $stream "violation type: Crowd"
    puts $stream "\tsrcs: $name"
  }
  close $stream
  puts "eco: [llength $names] nets whose pins span the [llength $boxes] markers, widened by $::env(ECO_WIDEN_UM) um, rerouted next"
}

# Clock tree cells (clkbuf_*) of one database placed elsewhere in another
proc clock_cells_moved {before after} {
  set places {}
  set moved 0
  foreach {odb pass} [list $before 0 $after 1] {
    set db [odb::dbDatabase_create]
    odb::read_db $db $odb
    foreach inst [[[$db getChip] getBlock] getInsts] {
      if {![string match clkbuf_* [$inst getName]]} continue
      set place [list {*}[$inst getLocation] [$inst getOrient]]
      if {$pass == 0} {
        dict set places [$inst getName] $place
      } elseif {[dict exists $places [$inst getName]] && [dict get $places [$inst getName]] ne $place} {
        incr moved
      }
    }
    odb::dbDatabase_destroy $db
  }
  return $moved
}

# Run one round in a session of its own; its output goes to this log as it comes.
proc run_round {round input input_drc} {
  set record $::out/round_$round.record
  set key [round_key $round $input $input_drc]
  if {[file exists $record] && [file exists $record.key] && [file exists $::out/round_$round.odb]} {
    set stream [open $record.key]
    set kept [string trim [read $stream]]
    close $stream
    if {$kept eq $key} {
      puts "eco: round $round taken from an earlier run with inputs of equal content"
      set entry [read_record $record]
      dict set entry minutes [expr {([clock seconds] - $::block_start) / 60.0}]
      return $entry
    }
  }
  set ::env(ECO_ROUND) $round
  set ::env(ECO_ROUND_INPUT) $input
  set ::env(ECO_ROUND_DRC) $input_drc
  file delete $record $record.key
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  if {[catch {exec $openroad -no_splash -threads $::env(NUM_CORES) -exit \
    $::script_dir/eco_round.tcl >@ stdout 2>@ stderr} message]} {
    error "eco: round $round stopped: $message"
  }
  if {![file exists $record]} {
    error "eco: round $round wrote no $record"
  }
  set entry [read_record $record]
  set stream [open $record.key w]
  puts $stream $key
  close $stream
  dict set entry minutes [expr {([clock seconds] - $::block_start) / 60.0}]
  return $entry
}

set history [list [run_round 0 $::env(ECO_INPUT) $::env(ECO_INPUT_DRC)]]
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set previous [lindex $history end]
  if {[nothing_missed [dict get $previous figures]] && [dict get $previous antennas] == 0 &&
    [dict get $previous markers] == 0} {
    puts "eco: nothing left to repair after round [dict get $previous round]"
    break
  }
  set input_drc [expr {$round == 1 ? $::env(ECO_INPUT_DRC) : "$out/drc_[expr {$round - 1}].rpt"}]
  if {[dict exists $previous widen]} {
    set wide $out/drc_[expr {$round - 1}]_wide.rpt
    widen_markers [dict get $previous odb] $input_drc $wide
    set input_drc $wide
    set ::env(ECO_ROUTE_ITERATIONS) [expr {2 * $::env(ECO_ROUTE_ITERATIONS)}]
  }
  set entry [run_round $round [dict get $previous odb] $input_drc]
  lappend history $entry
  set figures [dict get $entry figures]
  set antennas [dict get $entry antennas]
  set markers [dict get $entry markers]
  # A round that leaves markers or antenna nets is followed by another, which reroutes the
  # nets at them again, if it left fewer than the round before or the round before left
  # none. In run full13 round 1 left four TopMetal1 shorts over a read buffer SRAM after a
  # clean round 0, which kept round 0 with its hold misses.
  if {$antennas > 0 || $markers > 0} {
    set before [expr {[dict get $previous antennas] + [dict get $previous markers]}]
    if {($antennas + $markers < $before || $before == 0) && $round < $::env(ECO_ROUNDS)} {
      puts "eco: round $round left $antennas antenna nets and $markers routing markers, against $before before, so another round follows"
      continue
    }
    # Once the named nets alone have been routed again, try once with the crowd around them.
    if {$markers > 0 && $round < $::env(ECO_ROUNDS) && ![dict exists $previous widen]} {
      puts "eco: round $round left $markers routing markers again, so the next round reroutes the nets around them"
      lset history end [dict set entry widen 1]
      continue
    }
    puts "eco: ROUND $round LEFT $antennas ANTENNA NETS AND $markers ROUTING MARKERS, no further round"
    break
  }
  # A round that moved clock tree drivers repaired its paths on the clock arrivals of its
  # input, so another round follows, whatever its timing. In run full14 round 1 moved two
  # drivers far from their loads, which put the clk_core sinks within 0.52 ns of each other
  # (0.82 ns before), and its repairs, made on the old arrivals, left setup at -0.202 ns and
  # hold at -0.380 ns.
  set moved [clock_cells_moved [dict get $previous odb] [dict get $entry odb]]
  if {$moved > 0 && $round < $::env(ECO_ROUNDS)} {
    puts "eco: round $round moved $moved clock tree cells, so another round follows"
    continue
  }
  # A round that cleared the input's markers or antennas has gained, whatever its timing.
  if {![gains [dict get $previous figures] $figures] &&
    [dict get $previous antennas] == 0 && [dict get $previous markers] == 0} {
    puts "eco: round $round gained nothing"
    break
  }
}

# Keep the best clean round
# A round with markers or antenna nets is never kept over a clean one.
set best ""
foreach entry $history {
  if {[dict get $entry antennas] != 0 || [dict get $entry markers] != 0} continue
  if {$best eq "" || [gains [dict get $best figures] [dict get $entry figures]]} {
    set best $entry
  }
}
if {$best eq ""} {
  set best [lindex $history end]
}

# Round table
puts "eco: round  setup slow (ns)   tns (ns)  endpoints  hold slow  hold fast  hold typ  slew  cap  fanout  clock  antennas  markers  minutes"
foreach entry $history {
  set figures [dict get $entry figures]
  set electrical {}
  foreach kind {slew capacitance fanout} {
    lappend electrical [tcl::mathfunc::max {*}[lmap corner $corners {dict get $figures $corner $kind}]]
  }
  # corners where a clk_cfg sink lies outside the clk_core range
  lappend electrical [tcl::mathop::+ {*}[lmap corner $corners {dict get $figures $corner clock}]]
  puts [format "eco: %5d  %15.3f  %9.3f  %9d  %9.3f  %9.3f  %8.3f  %4d  %3d  %6d  %5d  %8d  %7d  %7.1f" \
    [dict get $entry round] [dict get $figures slow setup_wns] [dict get $figures slow setup_tns] \
    [dict get $figures slow setup_count] [dict get $figures slow hold_wns] [dict get $figures fast hold_wns] \
    [dict get $figures typ hold_wns] {*}$electrical [dict get $entry antennas] [dict get $entry markers] \
    [dict get $entry minutes]]
}
puts "eco: round [dict get $best round] kept"

# The kept database must be clean
if {[dict get $best antennas] != 0 || [dict get $best markers] != 0} {
  error "eco: round [dict get $best round] has [dict get $best antennas] antenna nets and [dict get $best markers] routing markers"
}
# Delay cells on the paths that the kept round left short of setup are made smaller
# (flow/eco_hold_trim.tcl), in a session of its own.
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set ::env(ECO_TRIM_INPUT) [dict get $best odb]
set ::env(ECO_TRIM_SPEF_PREFIX) $out/round_[dict get $best round]_
set ::env(ECO_TRIM_OUTPUT) $out/trim.odb
set ::env(ECO_TRIM_DRC) $out/drc_trim.rpt
if {[catch {exec $openroad -no_splash -threads $::env(NUM_CORES) -exit \
  $::script_dir/eco_hold_trim.tcl >@ stdout 2>@ stderr} message]} {
  error "eco: hold trim step stopped: $message"
}

# SRAM clock pins that the kept round left late get new drivers (flow/eco_sram_clock.tcl),
# in a session of its own, which writes the result.
set ::env(ECO_SRAM_INPUT) $out/trim.odb
set ::env(ECO_SRAM_SPEF) $out/round_[dict get $best round]_slow.spef
set ::env(ECO_SRAM_OUTPUT) $::env(ECO_RESULT)
set ::env(ECO_SRAM_DRC) $out/drc_sram.rpt
if {[catch {exec $openroad -no_splash -threads $::env(NUM_CORES) -exit \
  $::script_dir/eco_sram_clock.tcl >@ stdout 2>@ stderr} message]} {
  error "eco: SRAM clock step stopped: $message"
}
file copy -force $out/round_[dict get $best round].sdc [file rootname $::env(ECO_RESULT)].sdc
puts "eco: [file tail $::env(ECO_RESULT)] written from round [dict get $best round], [expr {([clock seconds] - $block_start) / 60}] min in all"
