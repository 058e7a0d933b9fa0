# Placement gate for CI

set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set failures 0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL $message"
}

# libraries of both corners
define_corners slow fast
foreach {corner suffix sram_suffix} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$suffix.lib
  foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty -corner $corner $::env(SRAM_VIEWS)/${sram}_$sram_suffix.lib
  }
}
read_db $::env(PLACED)
source $platform/setRC.tcl

# Record every object query of the constraints that finds nothing.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command ::check_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::check_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

# constraints of the mode
puts "checking $mode constraints in $::env(SDC)"
read_sdc $::env(SDC)
foreach query $::unmatched {
  fail "$mode: '$query' matches nothing"
}

# unconstrained endpoints and other setup faults
# An input that only a set_max_delay bounds, such as an asynchronous reset, has no input
# delay by design. check_setup lists it all the same, so such ports are let through.
sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
set warning ""
set items {}
foreach line [concat [split $report "\n"] {"Warning: end"}] {
  if {[string match "Warning:*" $line]} {
    if {[string match "*missing set_input_delay*" $warning]} {
      set items [lmap port $items {
        if {[llength [find_timing_paths -from [::check_get_ports $port] -path_delay max -group_path_count 1]]} {
          puts "note: $port is bounded by set_max_delay alone"
          continue
        }
        set port
      }]
    }
    if {$warning ne "" && ([llength $items] || ![string match "*missing set_input_delay*" $warning])} {
      fail "$mode: [string range $warning 9 end] [lrange $items 0 4]"
    }
    set warning $line
    set items {}
  } elseif {[string trim $line] ne ""} {
    lappend items [string trim $line]
  }
}
puts "checking unconstrained paths"
sta::redirect_string_begin
report_checks -unconstrained -path_delay min_max -group_path_count 1 -format end
set report [sta::redirect_string_end]
if {[regexp -nocase {unconstrained} $report]} {
  fail "$mode: report_checks shows an unconstrained path"
}

if {[info exists ::env(LAYOUT)] && $::env(LAYOUT)} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]

  # macros: fixed, inside the core, on the grid, apart from each other
  puts "checking macros"
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $inst
    }
  }
  if {![llength $macros]} {
    fail "no macro in the design"
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
        fail "macro $name lies on row [$row getName]"
        break
      }
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
      set other_box [$other getBBox]
      if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        fail "macros $name and [$other getName] overlap"
      }
    }

    # Allow only unrotated orientations, because the Metal5 straps run east-west and must
    # cross the upright Metal4 supply pins.
    set orient [$inst getOrient]
    set symmetry [list R0 [expr {[[$inst getMaster] getSymmetryX] ? "MX" : ""}] \
      [expr {[[$inst getMaster] getSymmetryY] ? "MY" : ""}] \
      [expr {[[$inst getMaster] getSymmetryX] && [[$inst getMaster] getSymmetryY] ? "R180" : ""}]]
    if {$orient ni $symmetry} {
      fail "macro $name has orientation $orient, allowed are [string trim [join $symmetry]]"
    }

    # halo of 20 um on every side, kept clear of other macros and rows
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      fail "macro $name has no halo"
      continue
    }
    set needed [expr {round(20.0 * $dbu)}]
    if {[$halo xMin] < $needed || [$halo yMin] < $needed || [$halo xMax] < $needed || [$halo yMax] < $needed} {
      fail "macro $name has a halo under 20 um"
    }
    set keep [list [expr {[$box xMin] - $needed}] [expr {[$box yMin] - $needed}] [expr {[$box xMax] + $needed}] [expr {[$box yMax] + $needed}]]
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$other_box xMin] < [lindex $keep 2] && [$other_box xMax] > [lindex $keep 0] && [$other_box yMin] < [lindex $keep 3] && [$other_box yMax] > [lindex $keep 1]} {
        fail "macro [$other getName] lies in the halo of $name"
      }
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < [lindex $keep 2] && [$row_box xMax] > [lindex $keep 0] && [$row_box yMin] < [lindex $keep 3] && [$row_box yMax] > [lindex $keep 1]} {
        fail "row [$row getName] enters the halo of $name"
        break
      }
    }
  }

  # supplies: every supply pin on its net, and the grid whole
  puts "checking supplies"
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr loose
        if {$loose <= 10} {
          fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
      }
    }
  }
  if {$loose > 10} {
    fail "[expr {$loose - 10}] more supply pins are not connected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      fail "grid $net: $message"
    }
  }

  # every macro supply pin reached by a via of its net landing on the pin's layer
  set landings {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend boxes [list [[$via getBottomLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set landings [$net getName] $boxes
  }
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net [$iterm getNet]
      if {[$mterm getSigType] ni {POWER GROUND} || $net eq "NULL"} continue
      set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
      set pin [$iterm getBBox]
      set reached 0
      foreach box [dict get $landings [$net getName]] {
        lassign $box via_layer x0 y0 x1 y1
        if {$via_layer eq $layer && $x0 >= [$pin xMin] && $x1 <= [$pin xMax] && $y0 >= [$pin yMin] && $y1 <= [$pin yMax]} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        fail "supply pin [$inst getName]/[$mterm getName] is not reached by the grid"
      }
    }
  }
}

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "placement checks passed"
