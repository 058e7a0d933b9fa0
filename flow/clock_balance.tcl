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

# Delay one input pin until the mean of the sinks behind it reaches the target. Each step
# takes the longest cell that does not overshoot by more than 30 ps.
proc balance_pin {pin_name sinks target} {
  set arrival [balance_mean [balance_arrivals $sinks]]
  while {1} {
    set deficit [expr {$target - $arrival}]
    set choice ""
    foreach cell $::balance_cells {
      if {[dict get $::balance_delay $cell] <= $deficit + 0.03} {
        set choice $cell
      }
    }
    if {$choice eq "" || $deficit < 0.04} {
      return $arrival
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

# Far sinks
# The tree builder hangs some registers straight on a branch net, up to 1,100 um from its
# buffer, where the clock slew reaches 0.38 ns at the typical corner. Give each group of
# such registers a buffer of its own at their centre. A register on a branch net also
# arrives one buffer earlier than its neighbours under leaf buffers, so this balances too.
set far_limit 150.0
set group_reach 100.0
set far_groups 0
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
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -buffer_name $name -net_name "${name}_net" -location [list $center_x $center_y]
    incr far_groups
  }
}
puts "registers more than $far_limit um from their clock driver: $far_groups local buffers"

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
lassign [balance_range clk_cfg] cfg_low cfg_mean cfg_high
puts [format "clk_cfg after: %.3f to %.3f ns, %d delay cells" $cfg_low $cfg_high $::balance_count]

# SRAM clock pins
# Hang each SRAM on a new buffer next to the latest clk_core tree buffer that is early
# enough for it, then delay its pin to a fixed lead on the clk_core mean.
set sram_lead 0.25
set sram_buffer sg13g2_buf_16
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
  lassign [balance_location $inst] sram_x sram_y

  # nearest tap between 0.2 and 0.6 ns ahead of the target
  set best ""
  set best_distance 1e12
  foreach tap $taps {
    lassign $tap tap_inst tap_net tap_arrival
    if {$tap_arrival > $target - 0.2 || $tap_arrival < $target - 0.6} continue
    lassign [balance_location $tap_inst] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clk_core tree buffer between [expr {$target - 0.6}] and [expr {$target - 0.2}] ns for [$inst getName]"
  }
  lassign $best tap_inst tap_net tap_arrival

  # Join the pin to the tap's net, then split it off behind a buffer at the tap.
  incr sram_count
  $clock_pin connect $tap_net
  estimate_parasitics -placement
  lassign [balance_location $tap_inst] tap_x tap_y
  insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins [$inst getName]/A_CLK] \
    -buffer_name "sram_clock_$::balance_count" -net_name "sram_clock_${::balance_count}_net" \
    -location [list $tap_x $tap_y]
  incr ::balance_count

  # A second buffer at the pin keeps the clock slew there low after a long wire.
  if {$best_distance > 200.0} {
    balance_insert [$inst getName]/A_CLK sg13g2_buf_8 sram_repeater
  }

  set pin [get_pins [$inst getName]/A_CLK]
  set arrival [balance_pin [$inst getName]/A_CLK [list $pin] $target]
  puts [format "[$inst getName]/A_CLK from [$tap_inst getName] (%.3f ns, %.0f um away) at %.3f ns, %.3f ns before the clk_core mean" \
    $tap_arrival $best_distance $arrival [expr {$core_mean - $arrival}]]
}

estimate_parasitics -placement
lassign [balance_range clk_core] core_low core_mean core_high
lassign [balance_range clk_cfg] cfg_low cfg_mean cfg_high
puts [format "after balancing: clk_core %.3f to %.3f ns, clk_cfg %.3f to %.3f ns, %d delay cells, %d SRAM buffers" \
  $core_low $core_high $cfg_low $cfg_high $::balance_count $sram_count]
