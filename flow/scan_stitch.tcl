# Scan chain stitching

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Chains 0 to 7 run on clk_core, chain 8 on clk_cfg and chains 9 to 12 on rd_clk0 to rd_clk3,
# so no chain crosses a clock domain and none needs a lockup latch.
set domains {clk_core 8 clk_cfg 1 rd_clk0 1 rd_clk1 1 rd_clk2 1 rd_clk3 1}

# Serpentine band height within a chain's strip
set band 40.0

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_x {a b} {
  return [expr {[lindex [center $a] 0] - [lindex [center $b] 0]}]
}

# Order a strip of flops as a U: down the west half and back up the east half, each half
# in serpentine bands, so that both ends of the chain lie near the north edge.
proc u_order {flops band_dbu} {
  set flops [lsort -command by_x $flops]
  set half [expr {[llength $flops] / 2}]
  set order {}
  foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] down {1 0} {
    if {![llength $part]} continue
    set ys [lmap inst $part {lindex [center $inst] 1}]
    set top [tcl::mathfunc::max {*}$ys]
    set bottom [tcl::mathfunc::min {*}$ys]
    set keyed {}
    foreach inst $part {
      lassign [center $inst] x y
      set row [expr {int(($down ? $top - $y : $y - $bottom) / $band_dbu)}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

# net of an instance pin, made if the pin has none
proc pin_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# A flop whose D comes from another clock domain or from a tie cell is the first stage of
# a synchronizer. A chain must not end on one.
proc first_stage {inst clock_of} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    if {[dict exists $clock_of [$source getName]]} {
      return [expr {[dict get $clock_of [$source getName]] ne [dict get $clock_of [$inst getName]]}]
    }
    return 0
  }
  return 0
}

# scan flops of each domain
set clock_of {}
set members {}
foreach {clock count} $domains {
  set flops {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
      dict set clock_of [$inst getName] $clock
    }
  }
  dict set members $clock $flops
  puts "scan flops on $clock: [llength $flops]"
}

set total 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr total
  }
}
if {$total != [dict size $clock_of]} {
  error "[expr {$total - [dict size $clock_of]}] scan flops are on no clock of the constraints"
}

# split each domain into strips of equal length, west to east
set chains {}
foreach {clock count} $domains {
  set flops [lsort -command by_x [dict get $members $clock]]
  set length [expr {double([llength $flops]) / $count}]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {int(round($part * $length))}]
    set last [expr {int(round(($part + 1) * $length)) - 1}]
    set order [u_order [lrange $flops $first $last] [expr {$band * $dbu}]]
    # move the last flop that is no synchronizer stage to the end
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $order $index] $clock_of]} break
    }
    if {$index < 0} {
      error "chain [llength $chains] on $clock holds only synchronizer first stages"
    }
    set tail [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $tail]]
    lappend chains [list $clock $order]
  }
}

# stitch scan_in through every flop to scan_out
set scan_enable [[$block findBTerm scan_en] getNet]
set chain 0
foreach item $chains {
  lassign $item clock order
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_in\[$chain\] or scan_out\[$chain\] is missing from the ports"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $order {
    foreach {pin net} [list SCD $previous SCE $scan_enable] {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
    set previous [pin_net $block $inst Q]
  }

  # The RTL ties scan_out low, so take the port off its tie cell.
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL" && ![llength [$old getBTerms]]} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {![llength [$old getITerms]]} {
      odb::dbNet_destroy $old
    }
  }
  puts [format "chain %2d on %-8s %5d flops, ends on %s" $chain $clock [llength $order] [[lindex $order end] getName]]
  incr chain
}
