# Clock tree balancing

# The tree builder balances each clock alone. clk_cfg shares rising edges with clk_core,
# so its sinks are delayed into the clk_core sink range, and the SRAM clock pins, which
# pre_cts.tcl kept off the tree, are hung on it early to give their read paths time.
# Arrivals are the late ones of the loaded corners. Parasitics are estimated once before
# and once after: each inserted cell sits next to its load, so its new net is short.

set balance_block [ord::get_db_block]
set balance_dbu [$balance_block getDbUnitsPerMicron]
set ::balance_count 0

# delay cells, shortest first, with a first guess of their delay at the slow corner
# The guesses are high, so that a first step does not overshoot. Each is replaced by the
# delay measured where the cell was last used.
set ::balance_cells {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1}
set ::balance_delay {sg13g2_buf_2 0.15 sg13g2_dlygate4sd1_1 0.6 sg13g2_dlygate4sd3_1 1.2}

proc balance_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# register clock pins, SRAMs aside
proc balance_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] getType] ne "BLOCK"} {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc balance_arrivals {pins} {
  return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

proc balance_range {clock} {
  set values [balance_arrivals [balance_sinks $clock]]
  return [list [tcl::mathfunc::min {*}$values] [balance_mean $values] [tcl::mathfunc::max {*}$values]]
}

proc balance_location {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# connected signal input and output of a buffer or gate
proc balance_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  error "[$inst getName] has no connected input"
}

proc balance_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc balance_pin_location {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Put a cell in front of one input pin, next to the pin.
proc balance_insert {pin_name cell {prefix clock_delay}} {
  set iterm [[ord::get_db_block] findITerm $pin_name]
  set name "${prefix}_$::balance_count"
  incr ::balance_count
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] -buffer_name $name \
    -net_name "${name}_net" -location [balance_pin_location $iterm]
}

# Put repeaters at most spacing apart on the wire from a driver to one buffer's input, the
# first at the load, so that a long branch keeps a sharp clock edge.
proc balance_repeaters {load_pin from to {spacing 200.0}} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set repeaters [expr {int($distance / $spacing)}]
  set load [get_pins $load_pin]
  for {set step $repeaters} {$step >= 1} {incr step -1} {
    set fraction [expr {double($step) / $repeaters}]
    set name "clock_repeater_$::balance_count"
    incr ::balance_count
    set repeater [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $load -buffer_name $name \
      -net_name "${name}_net" -location [list [expr {$from_x + $fraction * ($to_x - $from_x)}] \
        [expr {$from_y + $fraction * ($to_y - $from_y)}]]]
    set load [get_pins -of_objects $repeater -filter "direction == input"]
  }
  return $repeaters
}

# Delay one input pin until the mean of the sinks behind it reaches the target. Each step
# takes the longest cell that does not overshoot by more than 30 ps, and the last step the
# shortest cell if that overshoots by less than the deficit it mends.
proc balance_pin {pin_name sinks target} {
  set arrival [balance_mean [balance_arrivals $sinks]]
  while {1} {
    set deficit [expr {$target - $arrival}]
    if {$deficit < 0.04} {
      return $arrival
    }
    set choice ""
    foreach cell $::balance_cells {
      if {[dict get $::balance_delay $cell] <= $deficit + 0.03} {
        set choice $cell
      }
    }
    if {$choice eq ""} {
      set shortest [lindex $::balance_cells 0]
      if {[dict get $::balance_delay $shortest] >= 2 * $deficit} {
        return $arrival
      }
      set choice $shortest
    }
    balance_insert $pin_name $choice
    set next [balance_mean [balance_arrivals $sinks]]
    dict set ::balance_delay $choice [expr {max($next - $arrival, 0.02)}]
    set arrival $next
  }
}

# Input pin to delay for the sinks of one net. A net that also feeds other tree buffers
# gets a buffer of its own for these sinks first, so that the delay reaches no other leaf.
proc balance_leaf_input {net sinks} {
  set driver ""
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[lsearch -exact [lmap pin $sinks {get_full_name $pin}] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] < 0} {
      incr others
    }
  }
  if {$driver eq ""} {
    return ""
  }
  if {$others} {
    set name "clock_leaf_$::balance_count"
    incr ::balance_count
    set driver [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $sinks \
      -buffer_name $name -net_name "${name}_net" \
      -location [balance_location [[sta::sta_to_db_pin [lindex $sinks 0]] getInst]]]]
  }
  foreach input [$driver getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      return "[$driver getName]/[[$input getMTerm] getName]"
    }
  }
  return ""
}

# Drivers above the fanout limit
# Where a lane's sinks sit close together, the tree builder's H-tree collapses and its root
# buffer drives all 32 branch buffers. Split every tree net with more than eight loads into
# groups of at most eight by their angle around the driver, each behind a buffer at its
# centre, so that every branch gains exactly one buffer and stays balanced.
set fanout_limit 8
set split_buffers 0
# A net of more than 64 loads needs a second pass over the buffers of the first.
for {set pass 0} {$pass < 3} {incr pass} {
  set split_before $split_buffers
  foreach net [$balance_block getNets] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    if {[$net getSigType] ne "CLOCK" && ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $fanout_limit} continue
    lassign [balance_pin_location $driver] driver_x driver_y
    set sorted {}
    foreach iterm $loads {
      lassign [balance_pin_location $iterm] x y
      lappend sorted [list [expr {atan2($y - $driver_y, $x - $driver_x)}] $x $y \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set sorted [lsort -real -index 0 $sorted]
    set groups [expr {([llength $sorted] + $fanout_limit - 1) / $fanout_limit}]
    set size [expr {([llength $sorted] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
      set group [lrange $sorted $first [expr {$first + $size - 1}]]
      set pins {}
      foreach sink $group {
        lappend pins {*}[get_pins [lindex $sink 3]]
      }
      set name "clock_split_$::balance_count"
      incr ::balance_count
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name $name -net_name "${name}_net" \
        -location [list [balance_mean [lmap sink $group {lindex $sink 1}]] [balance_mean [lmap sink $group {lindex $sink 2}]]]
      incr split_buffers
    }
    puts "[$net getName]: [llength $loads] loads split behind $groups buffers"
  }
  if {$split_buffers == $split_before} break
}
puts "tree nets above $fanout_limit loads: $split_buffers split buffers"

# Far sinks
# The tree builder hangs some registers straight on a branch net, up to 1,100 um from its
# buffer, where the clock slew reaches 0.38 ns at the typical corner. Give each group of
# such registers a buffer of its own at their centre. A register on a branch net also
# arrives one buffer earlier than its neighbours under leaf buffers, so this balances too.
set far_limit 150.0
set group_reach 100.0
set far_groups 0
set far_repeaters 0
set long_branch 400.0
set long_groups {}
set stage_delay 0.10
# The nets that the tree builder makes behind a clock gate are not marked as clock nets,
# so a tree net is also known by its buffer's name.
foreach net [$balance_block getNets] {
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  if {[$net getSigType] ne "CLOCK" && ![string match clkbuf_* [[$driver getInst] getName]]} continue
  lassign [balance_pin_location $driver] driver_x driver_y
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master getType] eq "BLOCK"} continue
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} continue
    lassign [balance_pin_location $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      lappend far [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set far [lsort -real -index 0 $far]
  while {[llength $far]} {
    lassign [lindex $far 0] seed_x seed_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink x y
      if {[llength $group] < 8 && abs($x - $seed_x) + abs($y - $seed_y) <= $group_reach} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set center_x [balance_mean [lmap sink $group {lindex $sink 0}]]
    set center_y [balance_mean [lmap sink $group {lindex $sink 1}]]
    set name "clock_local_$::balance_count"
    incr ::balance_count
    set pins {}
    foreach sink $group {
      lappend pins {*}[get_pins [lindex $sink 2]]
    }
    if {[llength $pins] != [llength $group]} {
      error "found [llength $pins] of the [llength $group] far clock pins on [$net getName]"
    }
    set local [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -buffer_name $name -net_name "${name}_net" -location [list $center_x $center_y]]
    incr far_groups
    set distance [expr {abs($center_x - $driver_x) + abs($center_y - $driver_y)}]
    if {$distance > $long_branch} {
      lappend long_groups [list [sta::sta_to_db_inst $local] [$driver getInst] $pins]
    }
  }
}
puts "registers more than $far_limit um from their clock driver: $far_groups local buffers"

estimate_parasitics -placement
lassign [balance_range clk_core] core_low core_mean core_high
puts [format "clk_core sinks %.3f to %.3f ns, mean %.3f ns" $core_low $core_high $core_mean]

# Register clock pins behind a group's pins. A clock gate in a group has its own tree
# behind it, so the group is judged by the registers at the ends of that tree, not by the
# gate's clock pin.
proc balance_registers_behind {pins} {
  set block [ord::get_db_block]
  set found {}
  set nets {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [$master getName]]} {
      lappend nets [[balance_output [$iterm getInst]] getNet]
    } else {
      lappend found [get_full_name $pin]
    }
  }
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK"} continue
      if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [$master getName]]} {
        lappend nets [[balance_output $inst] getNet]
      } else {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  # one name at a time: the names carry escaped brackets that a list of them would double
  set result {}
  foreach name $found {
    lappend result {*}[get_pins $name]
  }
  return $result
}

# Far groups on long branches
# A group more than 400 um from its branch buffer would arrive late behind the long wire
# or behind repeaters. Take it instead from the lowest buffer up its tree that is early
# enough for the repeaters on the way and for the tree behind any clock gate in the group,
# never past a clock gate, and delay it until the registers behind it reach the mean of
# their own clock.
foreach entry $long_groups {
  lassign $entry local driver pins
  lassign [balance_location $local] center_x center_y
  set input [balance_input $local]
  set registers [balance_registers_behind $pins]
  if {![llength $registers]} {
    error "[$local getName]: no registers behind its [llength $pins] clock pins"
  }
  # delay from the group's pins to the registers behind them
  set behind [expr {[balance_mean [balance_arrivals $registers]] - [balance_mean [balance_arrivals $pins]]}]
  set clock [get_name [lindex [get_property [lindex $registers 0] clocks] 0]]
  lassign [balance_range $clock] clock_low clock_mean clock_high
  set source ""
  set inst $driver
  while {$inst ne "NULL"} {
    set output [balance_output $inst]
    set arrival [get_property [get_pins "[$inst getName]/[[$output getMTerm] getName]"] arrival_max_rise]
    lassign [balance_location $inst] x y
    set stages [expr {1 + int((abs($center_x - $x) + abs($center_y - $y)) / 200.0)}]
    if {$arrival + $stages * $stage_delay + $behind <= $clock_mean - 0.05} {
      set source [list $inst [$output getNet] $x $y]
      break
    }
    if {[regexp {gcp} [[$inst getMaster] getName]]} break
    set upstream [[balance_input $inst] getNet]
    set inst "NULL"
    foreach iterm [$upstream getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
  }
  if {$source eq ""} {
    puts "[$local getName]: no buffer early enough up its tree, left on its branch"
    incr far_repeaters [balance_repeaters "[$local getName]/[[$input getMTerm] getName]" \
      [balance_location $driver] [list $center_x $center_y]]
    continue
  }
  lassign $source source_inst source_net source_x source_y
  $input disconnect
  $input connect $source_net
  estimate_parasitics -placement
  incr far_repeaters [balance_repeaters "[$local getName]/[[$input getMTerm] getName]" \
    [list $source_x $source_y] [list $center_x $center_y]]
  set arrival [balance_pin "[$local getName]/[[$input getMTerm] getName]" $registers $clock_mean]
  puts [format "[$local getName]: $clock from [$source_inst getName], %d pins, %d registers at %.3f ns (%.3f ns behind the pins), mean %.3f ns" \
    [llength $pins] [llength $registers] $arrival $behind $clock_mean]
}
puts "far groups on long branches: [llength $long_groups], $far_repeaters repeaters"

estimate_parasitics -placement
lassign [balance_range clk_core] core_low core_mean core_high
set core_middle [expr {($core_low + $core_high) / 2}]
puts [format "clk_core sinks %.3f to %.3f ns, mean %.3f ns" $core_low $core_high $core_mean]

# clk_cfg
# Delay the root so that the latest leaf lands on the middle of the clk_core range, then
# delay each earlier leaf buffer's input up to the same point.
set cfg_sinks [balance_sinks clk_cfg]
set leaves {}
foreach pin $cfg_sinks {
  dict lappend leaves [[sta::sta_to_db_pin $pin] getNet] $pin
}
lassign [balance_range clk_cfg] cfg_low cfg_mean cfg_high
puts [format "clk_cfg before: %d sinks on %d leaves, %.3f to %.3f ns" \
  [llength $cfg_sinks] [dict size $leaves] $cfg_low $cfg_high]

set latest 0.0
dict for {net sinks} $leaves {
  set latest [expr {max($latest, [balance_mean [balance_arrivals $sinks]])}]
}
# clk_cfg is delayed by buffers alone. With delay cells at its root, a tree balanced at the
# slow corner (clk_cfg 1.959 to 2.149 ns inside clk_core's 1.686 to 2.177 ns, commit 2998c6d,
# placement estimate) fell below clk_core at the fast corner (0.862 to 1.003 ns against
# 0.892 to 1.270 ns): from slow to fast the clk_cfg mean fell to 0.45 of its value, the
# clk_core mean, whose tree is all buffers, to 0.54. A buffer chain scales as that tree does.
set balance_saved_cells $::balance_cells
set ::balance_cells {sg13g2_buf_2}
set root_input ""
foreach iterm [[[$balance_block findBTerm clk_cfg] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set root_input "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
if {$root_input eq ""} {
  error "clk_cfg drives no buffer"
}
balance_pin $root_input $cfg_sinks [expr {$cfg_mean + $core_middle - $latest}]

dict for {net sinks} $leaves {
  set input [balance_leaf_input $net $sinks]
  if {$input eq ""} {
    error "leaf net [$net getName] of clk_cfg has no driving buffer"
  }
  balance_pin $input $sinks $core_middle
}
set ::balance_cells $balance_saved_cells
lassign [balance_range clk_cfg] cfg_low cfg_mean cfg_high
puts [format "clk_cfg after: %.3f to %.3f ns, %d delay cells" $cfg_low $cfg_high $::balance_count]

# SRAM clock pins
# Each SRAM takes its clock from a branch of its own: a buffer at an early clk_core tree
# buffer, repeaters at most 200 um apart along the way, and delay cells at the pin up to a
# fixed lead on the clk_core mean. The last node sits at the SRAM, so routing adds no long
# wire after the estimate. In run full1 a single buffer 770 um from the write queue's SRAM
# arrived late after routing and caused every hold miss at its data pins.
# The lead is set on the placement estimate, and routing shortens it: in run full13, set at
# 0.25 to 0.34 ns, it came out at -0.004 to 0.216 ns on the extracted slow corner, because
# the routed clk_core mean fell by 0.155 ns while the SRAM branches moved by -0.08 to
# +0.09 ns (the longest, 975 um with four repeaters, the most). A lead of 0.42 ns should
# then land at about 0.17 to 0.35 ns, and at about half that at the fast corner, inside
# 0 to 0.5 ns at every corner.
set sram_lead 0.42
set sram_buffer sg13g2_buf_16
# A branch stage (the SRAM buffer or a repeater) took 0.14 ns at the slow corner on the
# estimate of run full13 and of a first tree of run full14, nearly all of it in the cell
# (400 um of wire adds about 0.01 ns by an Elmore estimate). With repeaters 200 um apart, the write queue's SRAM, farthest from the
# clock port, found no tap early enough for the lead but the tree's first level, 1,190 um
# away behind five repeaters, and still came 0.288 ns before the mean. Repeaters 400 um apart
# halve the stages.
set sram_spacing 400.0
set sram_stage_delay 0.14

# Take taps only from the ungated clk_core tree. A tree behind a clock gate carries clk_core
# too, and in run full13 the read queue's SRAM was joined to the camera's gated east clock.
proc balance_ungated {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      return 0
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net [$input getNet]
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk_core"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst $driver
  }
  return 0
}

set taps {}
foreach inst [$balance_block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name $clocks] ne "clk_core"} continue
  if {![balance_ungated $inst]} continue
  lappend taps [list $inst [$output getNet] [get_property $pin arrival_max_rise]]
}
puts "clk_core tree buffers that can take an SRAM: [llength $taps]"

set sram_count 0
foreach inst [$balance_block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set clock_pin [$inst findITerm A_CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    error "[$inst getName]/A_CLK was not taken off the tree before clock tree synthesis"
  }
  set target [expr {$core_mean - $sram_lead}]
  lassign [balance_pin_location $clock_pin] pin_x pin_y

  # nearest tap early enough for the buffers of its branch
  set best ""
  set best_distance 1e12
  foreach tap $taps {
    lassign $tap tap_inst tap_net tap_arrival
    lassign [balance_location $tap_inst] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set stages [expr {1 + int($distance / $sram_spacing)}]
    if {$tap_arrival + $stages * $sram_stage_delay > $target - 0.03} continue
    if {$distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clk_core tree buffer early enough for [$inst getName]"
  }
  lassign $best tap_inst tap_net tap_arrival
  lassign [balance_location $tap_inst] tap_x tap_y

  # Join the pin to the tap's net, then split it off behind a buffer at the tap.
  incr sram_count
  $clock_pin connect $tap_net
  estimate_parasitics -placement
  insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins [$inst getName]/A_CLK] \
    -buffer_name "sram_clock_$::balance_count" -net_name "sram_clock_${::balance_count}_net" \
    -location [list $tap_x $tap_y]
  incr ::balance_count

  # repeaters from the tap to the pin
  set repeaters [balance_repeaters "[$inst getName]/A_CLK" [list $tap_x $tap_y] [list $pin_x $pin_y] $sram_spacing]

  set pin [get_pins [$inst getName]/A_CLK]
  set arrival [balance_pin [$inst getName]/A_CLK [list $pin] $target]
  puts [format "[$inst getName]/A_CLK from [$tap_inst getName] (%.3f ns, %.0f um away, %d repeaters) at %.3f ns, %.3f ns before the clk_core mean" \
    $tap_arrival $best_distance $repeaters $arrival [expr {$core_mean - $arrival}]]
}

estimate_parasitics -placement
lassign [balance_range clk_core] core_low core_mean core_high
lassign [balance_range clk_cfg] cfg_low cfg_mean cfg_high
puts [format "after balancing: clk_core %.3f to %.3f ns, clk_cfg %.3f to %.3f ns, %d delay cells, %d SRAM buffers" \
  $core_low $core_high $cfg_low $cfg_high $::balance_count $sram_count]
