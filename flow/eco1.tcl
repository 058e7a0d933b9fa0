# Metal-only ECO 1: fill notice held for the late overrun report
#
# Reads the final database of release 1.1 and joins spare cells into the read buffer's
# fill notice and the lane merge's quiesce test, as the specification's *Release 1.2* and
# *Spare cells* sections give them. No cell is added, removed, moved or resized. The
# touched nets lose their wires and are routed again incrementally.

set platform $::env(PLATFORM_DIR)
set out $::env(ECO1_DIR)
set script_dir [file dirname [file normalize [info script]]]
set_thread_count $::env(NUM_CORES)
set block_start [clock seconds]
set step_start $block_start
file mkdir $out

proc step_done {name} {
  set now [clock seconds]
  puts [format "eco1: %-56s %5d s (%d min)" $name [expr {$now - $::step_start}] \
    [expr {($now - $::block_start) / 60}]]
  set ::step_start $now
}

read_db $::env(ECO1_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
step_done "read [file tail $::env(ECO1_INPUT)]"

# Routing settings of the route stage
# The database already holds the non-default rules, and create_ndr stops on a name that
# exists (ODB-1005), so a rule is created only if missing.
rename create_ndr flow_create_ndr
proc create_ndr {args} {
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  if {[[ord::get_db_block] findNonDefaultRule $name] eq "NULL"} {
    flow_create_ndr {*}$args
  }
}
# The clock nets already carry their rules. Assigning them again rewrites the rule flags of
# their routed segments, so assign_ndr only checks that the net has the rule.
rename assign_ndr flow_assign_ndr
proc assign_ndr {args} {
  set rule [lindex $args [expr {[lsearch -exact $args -ndr] + 1}]]
  set name [lindex $args [expr {[lsearch -exact $args -net] + 1}]]
  set net [[ord::get_db_block] findNet $name]
  set held [$net getNonDefaultRule]
  if {$held eq "NULL" || [$held getName] ne $rule} {
    error "eco1: clock net $name does not carry the rule $rule of the route stage"
  }
}
source $script_dir/route_layers.tcl
global_route -start_incremental
step_done "open routing"

# Logic that the change joins
# The two flops keep their RTL names. The two gates are the drivers of the lane merge's
# read_hit and quiet in the released netlist, found by make eco1-signals, which compares
# every net with the RTL signal by simulation.
set read_hit_driver $::env(ECO1_READ_HIT)
set quiet_driver $::env(ECO1_QUIET)

proc find_one {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "eco1: [llength $found] instances match $pattern"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin is on no net"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set fill_valid [find_one {u_rbuf.fill_valid*}]
set fill_err [find_one {u_rbuf.fill_err*}]
set read_hit_inst [$block findInst [lindex $read_hit_driver 0]]
set quiet_inst [$block findInst [lindex $quiet_driver 0]]
foreach {inst name} [list $read_hit_inst $read_hit_driver $quiet_inst $quiet_driver] {
  if {$inst eq "NULL"} {
    error "eco1: no instance [lindex $name 0]"
  }
}
set load [pin_net $fill_valid D]
set err_next [pin_net $fill_err D]
set read_hit [pin_net $read_hit_inst [lindex $read_hit_driver 1]]
set quiet [pin_net $quiet_inst [lindex $quiet_driver 1]]
puts "eco1: fill notice [$fill_valid getName] D on [$load getName], [$fill_err getName] D on [$err_next getName]"
puts "eco1: read_hit on [$read_hit getName], quiet on [$quiet getName] with [llength [$quiet getITerms]] pins"

# Spare cells
# A spare gate is free while its output is on no net, a spare flop while its D is on a
# tie net of its cluster, a diode while its pin is open. The nearest free one is taken.
set used {}
set touched {}
set covered_spares {}
set unheld {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getId] $net
  }
}

# Metal2 over a pin
# A spare output had no net when the block was routed, so other nets' Metal2 wires may run
# straight over it, and the router's via onto the pin then shorts them while they are held.
# In a trial, the held route left markers at two such buffer outputs. An output whose
# longest stretch clear of other nets' Metal2 (widened by its spacing) is under 0.4 um is
# passed over. The Metal2 shapes are indexed once in tiles of 10 um.
set metal2_tiles {}
proc index_metal2 {} {
  set layer [[ord::get_db_tech] findLayer Metal2]
  set tile [expr {10 * $::dbu}]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set walker [odb::dbWirePathItr]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL" || ([[$via getTopLayer] getName] ne "Metal2" && [[$via getBottomLayer] getName] ne "Metal2")} continue
        } elseif {[$shape getTechLayer] ne $layer} {
          continue
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getId]]
        for {set tx [expr {[$shape xMin] / $tile}]} {$tx <= [$shape xMax] / $tile} {incr tx} {
          for {set ty [expr {[$shape yMin] / $tile}]} {$ty <= [$shape yMax] / $tile} {incr ty} {
            dict lappend ::metal2_tiles $tx,$ty $box
          }
        }
      }
    }
  }
  step_done "indexed Metal2 in [dict size $::metal2_tiles] tiles"
}

proc covered {iterm} {
  if {[dict size $::metal2_tiles] == 0} {
    index_metal2
  }
  set own {}
  foreach other [[$iterm getInst] getITerms] {
    if {[$other getNet] ne "NULL"} {
      lappend own [[$other getNet] getId]
    }
  }

  # Metal2 of other nets, widened by its spacing, cut from the pin along its long side
  set tile [expr {10 * $::dbu}]
  set spacing [expr {$::dbu * 21 / 100}]
  set pin [$iterm getBBox]
  set upright [expr {[$pin dy] >= [$pin dx]}]
  set low [expr {$upright ? [$pin yMin] : [$pin xMin]}]
  set high [expr {$upright ? [$pin yMax] : [$pin xMax]}]
  set blocked {}
  for {set tx [expr {([$pin xMin] - $spacing) / $tile}]} {$tx <= ([$pin xMax] + $spacing) / $tile} {incr tx} {
    for {set ty [expr {([$pin yMin] - $spacing) / $tile}]} {$ty <= ([$pin yMax] + $spacing) / $tile} {incr ty} {
      if {![dict exists $::metal2_tiles $tx,$ty]} continue
      foreach box [dict get $::metal2_tiles $tx,$ty] {
        lassign $box bx0 by0 bx1 by1 id
        if {$id in $own} continue
        if {$bx0 - $spacing >= [$pin xMax] || $bx1 + $spacing <= [$pin xMin] ||
          $by0 - $spacing >= [$pin yMax] || $by1 + $spacing <= [$pin yMin]} continue
        if {$upright} {
          lappend blocked [list [expr {$by0 - $spacing}] [expr {$by1 + $spacing}]]
        } else {
          lappend blocked [list [expr {$bx0 - $spacing}] [expr {$bx1 + $spacing}]]
        }
      }
    }
  }

  # longest free stretch of the pin
  set free 0
  set from $low
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span a b
    if {$a > $from} {
      set free [expr {max($free, min($a, $high) - $from)}]
    }
    set from [expr {max($from, $b)}]
  }
  set free [expr {max($free, $high - $from)}]
  return [expr {$free < $::dbu * 4 / 10}]
}

# Clusters left out: in trials, the tie nets of clusters merge3, grid50 and merge1 could not
# be routed again around the held wires once a pin had left them. Each kept a Metal2 spacing
# marker that no pass cleared, even with the signal nets within 6 um of it routed again.
proc free_spare {kind x y role} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_(\\w+)_${kind}_\\d+\$" $name -> cluster]} continue
    if {[dict exists $::used $name] || $cluster in $::env(ECO1_AVOID)} continue
    switch $kind {
      flop {
        set net [[$inst findITerm D] getNet]
        if {$net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} continue
      }
      diode {
        if {[[$inst findITerm A] getNet] ne "NULL"} continue
      }
      default {
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {[$output getNet] ne "NULL"} continue
      }
    }
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    if {$kind ni {flop diode} && [covered $output]} {
      dict set ::covered_spares $name 1
      continue
    }
    set best $inst
    set best_distance $distance
  }
  if {$best eq ""} {
    error "eco1: no free spare $kind left for $role"
  }
  dict set ::used [$best getName] [list $role $kind]
  if {[$best isDoNotTouch]} {
    $best setDoNotTouch 0
    dict set ::unheld [$best getName] inst
  }
  puts [format "eco1: %-14s %-24s %6.1f um from its logic" $role [$best getName] \
    [expr {double($best_distance) / $::dbu}]]
  return $best
}

# Move a pin to a net, clearing the marks that stop the database (ODB-0370, ODB-0373)
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  foreach held [list $old $net] {
    if {$held ne "NULL" && [$held isDoNotTouch]} {
      $held setDoNotTouch 0
      dict set ::unheld [$held getName] net
    }
  }
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Gate output on a net of its own
proc drive {inst pin name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [$inst findITerm $pin] connect $net
  touch $net
  return $net
}

# Carry a net across the block
# The lane merge and the read buffer's fill logic lie about a millimetre apart, and a spare
# gate cannot drive that far within the transition limit. A net whose far end lies more than
# ECO1_REPEAT_UM from its driver gets a chain of spare buffers, the first beside the driver
# and one every ECO1_REPEAT_UM or less on the straight line to the far end, each the free
# buffer nearest its point. The last buffer's net is returned for the far loads.
proc repeat {net role x0 y0 x1 y1 {kind inv}} {
  set step [expr {$::env(ECO1_REPEAT_UM) * $::dbu}]
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil(double($distance) / $step))}]
  if {$count < 2} {
    return $net
  }
  # an even number of inverters keeps the polarity
  if {$kind eq "inv"} {
    set count [expr {$count + $count % 2}]
  }
  set output [expr {$kind eq "inv" ? "Y" : "X"}]
  set previous $net
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / $count}]
    set y [expr {$y0 + ($y1 - $y0) * $index / $count}]
    set stage [free_spare $kind $x $y "${role}_$index"]
    attach $stage A $previous
    set previous [drive $stage $output eco1_${role}_$index]
  }
  return $previous
}

# Where the change sits
# The fill notice starts from the merge's own registers (rb_wr_valid, rb_wr_half), through a
# NAND beside them, so the delay flops and the window's gates go beside that NAND. From there
# three nets leave: the pending notice to the quiesce test, about 1.3 mm away, and the
# delayed notice and the window's fault to the fill registers beside the host front end.
# read_hit comes to the window from its driver, on the way to the fill registers. Trials
# that built the pending notice beside the front end missed setup on the quiesce path by
# 1.50 ns, and one that built it beside the quiesce test ran the NAND's net 1.3 mm, to a
# transition of 2.4 ns.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco1: [$net getName] has no driver"
}

# The notice's driver is an inverter; behind it, through buffers, lies the NAND beside the
# merge's registers.
set load_n_inst [driver_of [pin_net [driver_of $load] A]]
while {[string match sg13g2_buf* [[$load_n_inst getMaster] getName]]} {
  set load_n_inst [driver_of [pin_net $load_n_inst A]]
}
if {![string match sg13g2_nand2* [[$load_n_inst getMaster] getName]]} {
  error "eco1: the notice's inverse comes from [$load_n_inst getName], not a NAND"
}
lassign [centre $load_n_inst] x y

# Notice delay
# The notice (wr_valid && wr_half) is formed again beside the merge from the inverse that
# its driver there gives, and three spare flops delay it. Their CLK, RESET_B and scan pins
# stay as they are.
set load_n [pin_net $load_n_inst Y]
puts "eco1: notice inverse [$load_n getName] from [$load_n_inst getName]"
set again [free_spare inv $x $y notice]
attach $again A $load_n
set previous [drive $again Y eco1_notice]
set stages {}
foreach stage {0 1 2} {
  set flop [free_spare flop $x $y notice_delay$stage]
  attach $flop D $previous
  set previous [pin_net $flop Q]
  lappend stages $previous
}

# Pending notice: the write itself or any delay stage
set first [free_spare nor2 $x $y pending_early_n]
attach $first A [lindex $stages 0]
attach $first B [lindex $stages 1]
set early_n [drive $first Y eco1_pending_early_n]
set second [free_spare nand2 $x $y pending_early]
attach $second A $early_n
attach $second B $load_n
set early [drive $second Y eco1_pending_early]
set third [free_spare nor2 $x $y pending_n]
attach $third A $early
attach $third B [lindex $stages 2]
set pending_n [drive $third Y eco1_fill_pending_n]
set fourth [free_spare inv $x $y pending]
attach $fourth A $pending_n
set pending [drive $fourth Y eco1_fill_pending]

# Quiesce waits for the pending notice
set loads [lmap iterm [$quiet getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
lassign [centre $quiet_inst] qx qy
set invert [free_spare inv $qx $qy quiet_n]
attach $invert A $quiet
set quiet_n [drive $invert Y eco1_quiet_n]
set hold [free_spare nor2 $qx $qy quiet_held]
attach $hold A $quiet_n
attach $hold B [repeat $pending pending {*}[centre $fourth] $qx $qy]
set quiet_held [drive $hold Y eco1_quiet_held]
foreach iterm $loads {
  attach [$iterm getInst] [[$iterm getMTerm] getName] $quiet_held
}

# Fault in the window: read_hit while a notice is pending
# read_hit arrives late (5.1 ns at the slow corner) and is carried to the window's NAND by
# spare buffers, the stronger cell. Carried by inverters it missed setup at the fill register
# by 0.025 ns in a trial, and with the NAND beside read_hit's driver, fed by a chain of the
# pending notice, by 1.0 ns.
set fault [free_spare nand2 $x $y window_fault_n]
attach $fault A [repeat $read_hit read_hit {*}[centre $read_hit_inst] {*}[centre $fault] buf]
attach $fault B $pending
set fault_n [drive $fault Y eco1_window_fault_n]

# Delayed notice and fault across to the fill registers
lassign [centre $fill_valid] vx vy
attach $fill_valid D [repeat $previous notice [lindex [centre $flop] 0] [lindex [centre $flop] 1] $vx $vy]
lassign [centre $fill_err] ex ey
set fault_far [repeat $fault_n window_fault_n {*}[centre $fault] $ex $ey]

# Unit error: the fill register's next state, or the fault
set restore [free_spare inv $ex $ey fill_err_next_n]
attach $restore A $err_next
set next_n [drive $restore Y eco1_fill_err_next_n]
set either [free_spare nand2 $ex $ey fill_err_next]
attach $either A $next_n
attach $either B $fault_far
set next [drive $either Y eco1_fill_err_next]
attach $fill_err D $next
step_done "rewired [dict size $used] spare cells, [dict size $touched] nets touched,\
  [dict size $covered_spares] spare outputs under Metal2 passed over"

# Hold every other net as special wiring
# The detailed router rips up and reroutes neighbours of the nets it routes, clock trunks
# among them, whatever their wires' status. In a trial on the routed base it moved 237 other
# nets, 108 of them clock nets. So each other net's wire is detached and copied into fixed
# special wiring, which the router takes as an obstacle and never reroutes, and after
# routing the copy is destroyed and the original wire attached again unchanged. Their
# routing guides are cleared, because the router stops on the guides of a net that it
# cannot join to its pins (DRT-0218).
set held {}

# Patch rectangles of routed nets, by net id, from a DEF written now
# The wire path walker gives a net's segments and vias but not its patches (DEF's RECT, the
# router's minimum-area and via-enclosure fills), and neither the wire decoder's getRect nor
# dbWire getShape can be read from Tcl. A held copy without its patches let the router put
# two wires 0.17 um from a held net's Metal2 patch, which the sign-off's routing check found.
proc patch_rects {} {
  set def $::out/held_nets.def
  write_def $def
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set rects {}
  set count 0
  set net_id ""
  set in_nets 0
  set scale 1.0
  set fh [open $def]
  while {[gets $fh line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
        set scale [expr {double($::dbu) / $units}]
      }
      if {[regexp {^NETS \d+} $line]} {
        set in_nets 1
      }
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net eq "NULL"} {
        close $fh
        error "eco1: $def names a net $name that the database lacks"
      }
      set net_id [$net getId]
      continue
    }
    if {[string first RECT $line] < 0} continue
    if {![regexp {(?:NEW|ROUTED|FIXED|COVER) (\S+)(?: TAPER| TAPERRULE \S+| STYLE \d+)* \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
          $line -> layer_name x y dx0 dy0 dx1 dy1]} {
      close $fh
      error "eco1: unparsed patch line in $def: $line"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      close $fh
      error "eco1: patch on unknown layer $layer_name: $line"
    }
    dict lappend rects $net_id [list $layer \
      [expr {round(($x + $dx0) * $scale)}] [expr {round(($y + $dy0) * $scale)}] \
      [expr {round(($x + $dx1) * $scale)}] [expr {round(($y + $dy1) * $scale)}]]
    incr count
  }
  close $fh
  if {!$in_nets} {
    error "eco1: $def has no NETS section"
  }
  if {$count == 0} {
    error "eco1: $def holds no patch rectangle; the routed base has thousands"
  }
  file delete $def
  step_done "read $count patch rectangles of [dict size $rects] nets"
  return $rects
}

proc hold_others {routed} {
  set rects [patch_rects]
  set patches 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set walker [odb::dbWirePathItr]
  set shapes 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getId]]} continue
    if {$::env(ECO1_HOLD) eq "clock" && [$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set copy [odb::dbSWire_create $net FIXED]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $copy $via $x $y NONE
        } else {
          odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    if {[dict exists $rects [$net getId]]} {
      foreach rect [dict get $rects [$net getId]] {
        odb::dbSBox_create $copy {*}$rect NONE
        incr patches
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
        [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    dict set ::held [$net getId] [list $net $wire $guides]
  }
  step_done "held [dict size $::held] nets as special wiring, $shapes shapes and $patches patches"
}

proc release_others {} {
  dict for {id entry} $::held {
    lassign $entry net wire guides
    foreach copy [$net getSWires] {
      odb::dbSWire_destroy $copy
    }
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via x0 y0 x1 y1 congested term jumper
      set restored [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $restored setIsConnectedToTerm $term
      $restored setIsJumper $jumper
    }
  }
  step_done "released [dict size $::held] held nets"
  set ::held {}
}

# Route the touched nets again
# A route that leaves markers against held nets is followed by another, in which the held
# signal nets named by the markers are routed again too, at most ECO1_NEIGHBOUR_ROUNDS times.
# Clock nets are never released. In the trial with spare buffers the held route left 11
# markers, all between a touched net and a signal net beside it.
set neighbours {}
proc marker_nets {report} {
  set names {}
  foreach {match list} [regexp -all -inline -line {^\s*srcs:(.*)$} [exec cat $report]] {
    foreach {item name} [regexp -all -inline {net:(\S+)} $list] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# Signal nets with Metal2 within 2 um per round of a marker, from the index of the routed
# base, since the nets that a marker names were not always the ones in the way
proc nets_near_markers {report round} {
  set names {}
  set tile [expr {10 * $::dbu}]
  set reach [expr {2 * $round * $::dbu}]
  set block [ord::get_db_block]
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} [exec cat $report]] {
    set x0 [expr {round($x0 * $::dbu) - $reach}]
    set y0 [expr {round($y0 * $::dbu) - $reach}]
    set x1 [expr {round($x1 * $::dbu) + $reach}]
    set y1 [expr {round($y1 * $::dbu) + $reach}]
    for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
      for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
        if {![dict exists $::metal2_tiles $tx,$ty]} continue
        foreach box [dict get $::metal2_tiles $tx,$ty] {
          lassign $box bx0 by0 bx1 by1 id
          if {$bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0} continue
          set name [[odb::dbNet_getNet $block $id] getName]
          if {$name ni $names} {
            lappend names $name
          }
        }
      }
    }
  }
  return $names
}

proc route_held {nets} {
  set unwired 0
  dict for {id net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  global_route -end_incremental
  step_done "global route, [dict size $nets] nets, $unwired wires removed"

  hold_others $nets
  set report $::out/drc.rpt
  file delete $report
  # The router takes the pin access points that the route stage saved. Computing them again
  # with the other nets held stopped the router with a crash while it wrote them back
  # (dbITerm::setAccessPoint).
  detailed_route -output_drc $report -droute_end_iter $::env(ECO1_ROUTE_ITERATIONS) -no_pin_access -verbose 1
  step_done "detailed_route"
  release_others
  if {![file exists $report]} {
    error "eco1: the router wrote no report $report"
  }
  set markers [llength [regexp -all -inline -line {violation type} [exec cat $report]]]
  if {$markers == 0 && [file size $report] > 0} {
    error "eco1: $report is not empty and lists no marker that can be counted"
  }
  return $markers
}

proc reroute {nets} {
  set markers [route_held $nets]
  for {set round 1} {$markers > 0 && $round <= $::env(ECO1_NEIGHBOUR_ROUNDS)} {incr round} {
    set added 0
    foreach name [concat [marker_nets $::out/drc.rpt] [nets_near_markers $::out/drc.rpt $round]] {
      # the report escapes brackets, which some database names hold escaped and some not
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {\\ ""} $name]]
      }
      if {$net eq "NULL"} {
        error "eco1: marker names no net $name"
      }
      if {[dict exists $nets [$net getId]] || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      dict set nets [$net getId] $net
      dict set ::neighbours [$net getId] $net
      incr added
    }
    puts "eco1: $markers markers, $added signal nets beside them routed again"
    if {$added == 0} break
    global_route -start_incremental
    set markers [route_held $nets]
  }
  return $markers
}
set markers [reroute $touched]

# Antennas
# Each gate pin that fails the antenna check gets the nearest free spare diode on its net,
# and the net is routed again.
proc antenna_pins {report} {
  set pins {}
  set net ""
  set pin ""
  foreach line [split [exec cat $report] \n] {
    if {[regexp {^Net:\s*(\S+)} $line -> net]} continue
    if {[regexp {^\s*Pin:\s*(\S+)} $line -> pin]} continue
    if {[string match "*(VIOLATED)*" $line] && $pin ne "" && [lsearch -exact $pins [list $net $pin]] < 0} {
      lappend pins [list $net $pin]
    }
  }
  return $pins
}

set antenna_pass 0
while {[set antennas [check_antennas -report_file $out/antennas_$antenna_pass.rpt]] > 0} {
  if {$antenna_pass == 3} break
  set pins [antenna_pins $out/antennas_$antenna_pass.rpt]
  if {[llength $pins] == 0} {
    error "eco1: check_antennas found $antennas nets, $out/antennas_$antenna_pass.rpt names no failing pin"
  }
  incr antenna_pass
  global_route -start_incremental
  set failing {}
  foreach entry $pins {
    lassign $entry name pin
    set net [$block findNet $name]
    set inst [$block findInst [lindex [split $pin /] 0]]
    if {$net eq "NULL" || $inst eq "NULL"} {
      error "eco1: antenna report names $name $pin, not found"
    }
    lassign [centre $inst] x y
    set diode [free_spare diode $x $y "diode $pin"]
    attach $diode A $net
    dict set failing [$net getId] $net
  }
  set markers [reroute $failing]
}
if {$antennas > 0} {
  error "eco1: $antennas antenna nets left after $antenna_pass passes"
}


if {$markers > 0} {
  error "eco1: $markers routing markers left, see $out/drc.rpt"
}
if {![design_is_routed -verbose]} {
  error "eco1: unrouted nets left"
}

# Keep the used spares and the tie nets as before
dict for {name kind} $unheld {
  if {$kind eq "inst"} {
    [$block findInst $name] setDoNotTouch 1
  } else {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
}

# Record what was used
set stream [open $out/spares_used.txt w]
dict for {name entry} $used {
  lassign $entry role kind
  set inst [$block findInst $name]
  lassign [centre $inst] cx cy
  puts $stream [format "%-24s %-6s %-22s %9.2f %9.2f" $name $kind $role \
    [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
}
close $stream
set stream [open $out/nets_touched.txt w]
dict for {id net} [dict merge $touched $neighbours] {
  puts $stream [$net getName]
}
close $stream
puts "eco1: [dict size $touched] nets touched by the change, [dict size $neighbours] signal nets beside them routed again:\
  [lmap net [dict values $neighbours] {$net getName}]"

# Write the variant's database
# The route settings put Metal4 obstructions over the SRAMs, which no written database holds.
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach obs [$block getObstructions] {
  set box [$obs getBBox]
  if {[[$box getTechLayer] getName] eq "Metal4" &&
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $outlines} {
    odb::dbObstruction_destroy $obs
  }
}
puts "eco1: [llength [$block getObstructions]] obstructions left"
write_db $::env(ECO1_RESULT)
step_done "wrote [file tail $::env(ECO1_RESULT)], [dict size $used] spares, [dict size $touched] nets touched"
