# Gray pointer bus report

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting CORNER ""]
set odb_file [setting ODB ""]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/ihp-sg13g2]
set sram_views [setting SRAM_VIEWS build/flow/views]
set sdc_file [setting SDC constraints/alstonite_dmc_func.sdc]
set spef_file [setting SPEF ""]
set delay_limit [setting GRAY_MAX_DELAY 5.5]
set spread_limit [setting GRAY_MAX_SPREAD 1.0]
set table_file [setting TABLE ""]
set pointer_bits 4

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "gray_report $::corner: FAIL ([llength $::failures] misses)"
    exit 1
  }
  puts "gray_report $::corner: PASS"
  exit 0
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# A script error is a miss too, never a silent pass.
if {[catch {

# corner libraries
# Load one corner a session, because with two corners loaded the timer mixes their delays
# on a path that starts and ends in different clocks.
switch -- $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    fail "CORNER must be slow or fast, not '$corner'"
    finish
  }
}
set libraries [list $platform/lib/sg13g2_stdcell_$cell_corner.lib]
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  lappend libraries $sram_views/${sram}_$sram_corner.lib
}
foreach file [concat $libraries [list $odb_file $sdc_file]] {
  if {$file eq "" || ![file readable $file]} {
    fail "$corner: cannot read '$file'"
  }
}
if {$spef_file ne "" && ![file readable $spef_file]} {
  fail "$corner: cannot read SPEF '$spef_file'"
}
if {[llength $failures]} {
  finish
}

puts "gray_report $corner: reading [file tail $odb_file]"
foreach library $libraries {
  read_liberty $library
}
read_db $odb_file

# clocks
# A built tree leaves at most a few sinks on each clock port, while a placed design
# still has every register there.
set tree_built 1
foreach clock_port {clk_core rd_clk0 rd_clk1 rd_clk2 rd_clk3} {
  set port [[ord::get_db_block] findBTerm $clock_port]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "$corner: clock port $clock_port is missing"
    finish
  }
  if {[llength [[$port getNet] getITerms]] > 8} {
    set tree_built 0
  }
}
set tree_built [setting CLOCK_TREE $tree_built]
set ::clock_tree_built $tree_built
if {![info exists ::env(SCAN_FREE)]} {
  set ::env(SCAN_FREE) 0
}
read_sdc $sdc_file
puts "gray_report $corner: clocks [expr {$tree_built ? {propagated through the built tree} : {ideal, no tree yet}}]"

# parasitics
source $platform/setRC.tcl
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "SPEF [file tail $spef_file]"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "gray_report $corner: parasitics $parasitics"

# find the synchronizer first stages
# Every lane has a write pointer into clk_core and a read pointer back into its rd_clk.
set buses {}
foreach cell [get_cells -hierarchical *u_lane_rx.u_*_ptr_sync.sync_stage1*] {
  set name [get_full_name $cell]
  if {![regexp {^g_lane\[(\d+)\]\.u_lane_rx\.u_(wr|rd)_ptr_sync\.sync_stage1\[(\d+)\]} $name -> lane pointer bit]} {
    fail "$corner: unexpected synchronizer cell $name"
    continue
  }
  dict set buses "lane$lane ${pointer}_gray" $bit $cell
}

set table {}
foreach lane {0 1 2 3} {
  foreach pointer {wr rd} {
    set bus "lane$lane ${pointer}_gray"
    if {$pointer eq "wr"} {
      set launch_clock rd_clk$lane
      set capture_clock clk_core
    } else {
      set launch_clock clk_core
      set capture_clock rd_clk$lane
    }
    if {![dict exists $buses $bus]} {
      fail "$corner: $bus not found"
      lappend table [list $bus $corner 0 - - FAIL]
      continue
    }
    set bits [dict get $buses $bus]
    set bit_count [dict size $bits]
    if {$bit_count != $pointer_bits || [lsort -integer [dict keys $bits]] ne {0 1 2 3}} {
      fail "$corner: $bus has bits [lsort -integer [dict keys $bits]], expected 0 to [expr {$pointer_bits - 1}]"
    }

    # time each bit from the launching clock pin to the first stage
    set delays {}
    foreach bit [lsort -integer [dict keys $bits]] {
      set cell [dict get $bits $bit]
      set d_pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
      set ends [find_timing_paths -to $d_pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        fail "$corner: $bus bit $bit has no path to [get_full_name $d_pin]"
        continue
      }
      set path_end [lindex $ends 0]
      set path [$path_end path]
      if {![$path_end is_path_delay]} {
        fail "$corner: $bus bit $bit is not bounded by set_max_delay"
        continue
      }

      # find the launching register and its clock
      set launch ""
      foreach pin [lrange [$path pins] 1 end] {
        set instance [$pin instance]
        if {[get_property $pin direction] eq "output" && $instance ne "NULL" \
            && [llength [get_pins -quiet -of_objects $instance -filter "lib_pin_name == CLK"]]} {
          set launch $instance
          break
        }
      }
      if {$launch eq ""} {
        fail "$corner: $bus bit $bit starts at no register"
        continue
      }
      set launch_name [get_full_name $launch]
      if {![regexp {^\S+ \S+ \S+ (\S+) [v^]} [$path tag] -> start_clock]} {
        fail "$corner: $bus bit $bit, cannot read the launching clock from '[$path tag]'"
        continue
      }
      if {$start_clock ne $launch_clock || [get_name [$path_end target_clk]] ne $capture_clock} {
        fail "$corner: $bus bit $bit runs from $start_clock to [get_name [$path_end target_clk]], not $launch_clock to $capture_clock"
      }

      # The SDC bounds these paths with -ignore_clock_latency, so the arrival counts
      # from the launching clock pin.
      set delay [$path_end data_arrival_time]
      lappend delays $delay
      set from [sta::sta_to_db_inst $launch]
      set to [sta::sta_to_db_inst $cell]
      set distance [expr {(abs([lindex [$from getLocation] 0] - [lindex [$to getLocation] 0]) + \
          abs([lindex [$from getLocation] 1] - [lindex [$to getLocation] 1])) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
      puts [format "  %-16s bit %d  %-40s %7.1f um  %s ns" $bus $bit $launch_name $distance [ns $delay]]
    }

    # judge the bus
    if {![llength $delays]} {
      lappend table [list $bus $corner $bit_count - - FAIL]
      continue
    }
    set largest [tcl::mathfunc::max {*}$delays]
    set spread [expr {$largest - [tcl::mathfunc::min {*}$delays]}]
    set verdict PASS
    if {[llength $delays] != $bit_count || $bit_count != $pointer_bits} {
      set verdict FAIL
    }
    if {$largest > $delay_limit * 1e-9} {
      fail "$corner: $bus delay [ns $largest] ns is over $delay_limit ns"
      set verdict FAIL
    }
    if {$spread > $spread_limit * 1e-9} {
      fail "$corner: $bus spread [ns $spread] ns is over $spread_limit ns"
      set verdict FAIL
    }
    lappend table [list $bus $corner $bit_count [ns $largest] [ns $spread] $verdict]
  }
}

# print the table
set lines [list [format "%-16s %-6s %4s %10s %10s  %s" bus corner bits "delay ns" "spread ns" verdict]]
foreach row $table {
  lappend lines [format "%-16s %-6s %4s %10s %10s  %s" {*}$row]
}
lappend lines "limits: delay $delay_limit ns, spread $spread_limit ns; late arrivals with the SDC's derate; parasitics $parasitics"
puts ""
puts [join $lines "\n"]
if {$table_file ne ""} {
  set out [open $table_file w]
  puts $out [join $lines "\n"]
  close $out
}

} message]} {
  fail "$corner: script error: $message"
}

finish
