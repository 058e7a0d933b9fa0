# Lane entry and Gray pointer relation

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
set margin_limit [setting LANE_RELATION_MARGIN 0.1]
set table_file [setting TABLE ""]
set pointer_bits 4
set entry_bits 128
set merge_bits 16

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "lane_relation $::corner: FAIL ([llength $::failures] misses)"
    exit 1
  }
  puts "lane_relation $::corner: PASS"
  exit 0
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# A value that is not a finite number of seconds is a miss, never a figure.
# Path figures are in seconds, pin properties in ns.
proc value {what number {unit 1e-9}} {
  if {![string is double -strict $number] || $number < 0 && [string match *arrival* $what] \
      || abs($number) > 20 * $unit} {
    error "$what is '$number', not a time"
  }
  return $number
}

# clock pins of a path, from the clock source to the register
proc clock_pins {path} {
  set pins {}
  foreach pin [lreverse [$path pins]] {
    lappend pins $pin
    if {[string match */CLK [get_full_name $pin]]} {
      break
    }
  }
  return $pins
}

# Both paths of a pair pass the clock tree's shared part on one edge, so the late and
# early delays on it are the same delay. Credit that part once, as the timer does for the
# launch and capture of one path.
proc common_credit {pins_a pins_b} {
  set common ""
  foreach a $pins_a b $pins_b {
    if {$a ne $b} {
      break
    }
    set common $a
  }
  if {$common eq ""} {
    return [list "none" 0.0]
  }
  set name [get_full_name $common]
  set late [value "late clock arrival at $name" [get_property $common arrival_max_rise] 1]
  set early [value "early clock arrival at $name" [get_property $common arrival_min_rise] 1]
  return [list $name [expr {($late - $early) * 1e-9}]]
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
if {![string is double -strict $margin_limit] || $margin_limit < 0} {
  fail "$corner: LANE_RELATION_MARGIN '$margin_limit' is not a time in ns"
}
if {[llength $failures]} {
  finish
}

puts "lane_relation $corner: reading [file tail $odb_file]"
foreach library $libraries {
  read_liberty $library
}
read_db $odb_file

# clocks
# The relation counts clock arrivals, so it needs the built tree.
foreach clock_port {clk_core rd_clk0 rd_clk1 rd_clk2 rd_clk3} {
  set port [[ord::get_db_block] findBTerm $clock_port]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "$corner: clock port $clock_port is missing"
    finish
  }
  if {[llength [[$port getNet] getITerms]] > 8} {
    fail "$corner: $clock_port has no built clock tree"
  }
}
if {[llength $failures]} {
  finish
}
set ::clock_tree_built 1
set ::env(SCAN_FREE) 0
read_sdc $sdc_file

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
puts "lane_relation $corner: parasitics $parasitics, clocks propagated"

# registers of each lane
# Tie cells of the scan swap take a register's name with a suffix, so only cells with a
# clock pin count.
proc register {cell} {
  return [llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]]
}
set cells {}
foreach cell [get_cells -hierarchical *u_lane_rx.*] {
  if {![register $cell]} {
    continue
  }
  set name [get_full_name $cell]
  if {[regexp {^g_lane\[(\d)\]\.u_lane_rx\.entry\[\d\]\[\d+\]} $name -> lane]} {
    dict lappend cells "$lane entry" $cell
  } elseif {[regexp {^g_lane\[(\d)\]\.u_lane_rx\.u_wr_ptr_sync\.sync_stage1\[\d\]} $name -> lane]} {
    dict lappend cells "$lane stage1" $cell
  }
}
set merge_cells {}
foreach cell [get_cells u_lane_merge.merge_word*] {
  if {[register $cell] && [regexp {^u_lane_merge\.merge_word\[(\d+)\]} [get_full_name $cell] -> bit]} {
    dict set merge_cells $bit $cell
  }
}

set rows {}
foreach lane {0 1 2 3} {
  set lane_clock rd_clk$lane
  foreach kind {entry stage1} count [list $entry_bits $pointer_bits] {
    if {![dict exists $cells "$lane $kind"] || [llength [dict get $cells "$lane $kind"]] != $count} {
      set found [expr {[dict exists $cells "$lane $kind"] ? [llength [dict get $cells "$lane $kind"]] : 0}]
      fail "$corner: lane $lane has $found $kind registers, expected $count"
    }
  }
  # merge_word bits of the lane: its low byte and its high byte
  set merge_pins {}
  foreach byte {0 32} {
    for {set bit [expr {$byte + 8 * $lane}]} {$bit < $byte + 8 * $lane + 8} {incr bit} {
      if {![dict exists $merge_cells $bit]} {
        fail "$corner: u_lane_merge.merge_word\[$bit\] not found"
        continue
      }
      lappend merge_pins [get_pins -of_objects [dict get $merge_cells $bit] -filter "lib_pin_name == D"]
    }
  }
  if {![dict exists $cells "$lane entry"] || ![dict exists $cells "$lane stage1"] || [llength $merge_pins] != $merge_bits} {
    lappend rows [list $lane $corner - - - - - - - - FAIL]
    continue
  }

  # Time the lane's crossing as plain checks between the two clocks, with the launch and
  # capture latencies, in place of the SDC's bound that leaves latency out.
  unset_path_exceptions -from [get_clocks $lane_clock] -to [get_clocks clk_core]

  # latest Gray step at each first stage, against its early clock
  set gray {}
  foreach cell [dict get $cells "$lane stage1"] {
    set d_pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    set ends [find_timing_paths -from [get_clocks $lane_clock] -to $d_pin -path_delay max]
    if {[llength $ends] != 1} {
      fail "$corner: lane $lane no path from $lane_clock to [get_full_name $d_pin]"
      continue
    }
    set path_end [lindex $ends 0]
    set path [$path_end path]
    set start [get_full_name [lindex [lreverse [$path pins]] [llength [clock_pins $path]]]]
    if {![$path_end is_check] || [get_name [$path_end target_clk]] ne "clk_core" \
        || ![string match "g_lane?$lane?.u_lane_rx.wr_gray*" $start]} {
      fail "$corner: lane $lane path to [get_full_name $d_pin] starts at $start, not a timed wr_gray bit"
      continue
    }
    set arrival [value "Gray arrival" [$path_end data_arrival_time]]
    set clock [value "stage1 clock" [$path_end target_clk_delay]]
    set setup [value "stage1 setup" [$path_end margin]]
    lappend gray [dict create end [get_full_name $d_pin] arrival $arrival clock $clock limit $setup \
      term [expr {$arrival - $clock + $setup}] launch [clock_pins $path] \
      capture [clock_pins [$path_end target_clk_path]]]
  }

  # earliest entry bit at each merge_word bit, against its late clock
  set data {}
  set ends [find_timing_paths -from [dict get $cells "$lane entry"] -to $merge_pins -path_delay min \
    -group_path_count [expr {2 * $merge_bits}] -endpoint_path_count 1]
  foreach path_end $ends {
    set path [$path_end path]
    if {![$path_end is_check] || [get_name [$path_end target_clk]] ne "clk_core"} {
      fail "$corner: lane $lane path to [get_full_name [$path_end pin]] is not a timed check on clk_core"
      continue
    }
    set arrival [value "entry arrival" [$path_end data_arrival_time]]
    set clock [value "merge_word clock" [$path_end target_clk_delay]]
    set hold [value "merge_word hold" [$path_end margin]]
    lappend data [dict create end [get_full_name [$path_end pin]] arrival $arrival clock $clock limit $hold \
      term [expr {$arrival - $clock - $hold}] launch [clock_pins $path] \
      capture [clock_pins [$path_end target_clk_path]]]
  }
  if {[llength $data] != $merge_bits} {
    fail "$corner: lane $lane has paths from its entries to [llength $data] merge_word bits, expected $merge_bits"
  }
  if {[llength $gray] != $pointer_bits || ![llength $data]} {
    lappend rows [list $lane $corner - - - - - - - - FAIL]
    continue
  }

  # worst pair of an entry path and a Gray path
  set worst ""
  foreach entry_path $data {
    foreach gray_path $gray {
      lassign [common_credit [dict get $entry_path launch] [dict get $gray_path launch]] launch_point launch_credit
      lassign [common_credit [dict get $entry_path capture] [dict get $gray_path capture]] capture_point capture_credit
      set margin [expr {[dict get $entry_path term] - [dict get $gray_path term] + $launch_credit + $capture_credit}]
      if {$worst eq "" || $margin < [dict get $worst margin]} {
        set worst [dict create margin $margin entry $entry_path gray $gray_path \
          credit [expr {$launch_credit + $capture_credit}] points "$launch_point, $capture_point"]
      }
    }
  }
  set entry_path [dict get $worst entry]
  set gray_path [dict get $worst gray]
  set margin [dict get $worst margin]
  puts [format "  lane %d %-5s Gray  %-58s arrival %s clock %s setup %6s" $lane $corner \
    [dict get $gray_path end] [ns [dict get $gray_path arrival]] [ns [dict get $gray_path clock]] [ns [dict get $gray_path limit]]]
  puts [format "  lane %d %-5s entry %-58s arrival %s clock %s hold  %6s" $lane $corner \
    [dict get $entry_path end] [ns [dict get $entry_path arrival]] [ns [dict get $entry_path clock]] [ns [dict get $entry_path limit]]]
  puts [format "  lane %d %-5s shared clock tree credit %s ns up to %s" $lane $corner [ns [dict get $worst credit]] [dict get $worst points]]
  set verdict PASS
  if {$margin < $margin_limit * 1e-9} {
    fail "$corner: lane $lane margin [ns $margin] ns is under $margin_limit ns"
    set verdict FAIL
  }
  lappend rows [list $lane $corner [ns [dict get $gray_path arrival]] [ns [dict get $gray_path clock]] \
    [ns [dict get $gray_path limit]] [ns [dict get $entry_path arrival]] [ns [dict get $entry_path clock]] \
    [ns [dict get $entry_path limit]] [ns [dict get $worst credit]] [ns $margin] $verdict]
}

# print the table
set format "%-4s %-6s %8s %8s %6s %8s %8s %6s %7s %7s  %s"
set lines [list [format $format lane corner "Gray ns" "clock" setup "entry ns" "clock" hold credit margin verdict]]
foreach row $rows {
  lappend lines [format $format {*}$row]
}
lappend lines "margin = (entry - clock - hold) - (Gray - clock + setup) + credit, at least $margin_limit ns; parasitics $parasitics"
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
