# Placed timing at the slow corner

set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach {corner suffix sram_suffix} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$suffix.lib
  foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty -corner $corner $::env(SRAM_VIEWS)/${sram}_$sram_suffix.lib
  }
}
read_db $::env(PLACED)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set out [open $::env(PATHS_FILE) w]
proc say {text} {
  puts $text
  puts $::out $text
}

# name a register group: no bit index, no generate index, no tool suffix
proc group_of {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    regsub -all {\[[0-9]+\]} $name {} name
    return "port $name"
  }
  regsub {/[A-Z_0-9]+$} $name {} name
  regsub {\$_.*$} $name {} name
  regsub -all {\\} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

proc unit_of {group} {
  if {[string match "port *" $group]} {
    return port
  }
  return [lindex [split $group .] 0]
}

# count the cells a path passes through after its launch, and those that are no buffer
proc depth_of {path} {
  set cells 0
  set logic 0
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    incr cells
    if {![string match sg13g2_buf* $cell] && ![string match sg13g2_inv* $cell] && ![string match sg13g2_dlygate* $cell]} {
      incr logic
    }
  }
  return [list $cells $logic]
}

proc macro_pin {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  return [string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]
}

# summary
say "placed timing, slow corner, functional mode: [file tail $::env(PLACED)]"
say [format "worst setup slack %.3f ns" [sta::worst_slack -corner slow -max]]
say [format "total negative setup slack %.1f ns" [sta::total_negative_slack -corner slow -max]]
say [format "worst hold slack (fast) %.3f ns" [sta::worst_slack -corner fast -min]]
set endpoints [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set failing 0
foreach path $endpoints {
  if {[get_property $path slack] < 0.0} {
    incr failing
  }
}
say "failing setup endpoints $failing of [llength $endpoints]"

# Keep the worst path's ends by name, since a later search frees the path objects.
set worst_ends {}
if {[llength $endpoints]} {
  set worst_ends [list [get_full_name [get_property [lindex $endpoints 0] startpoint]] [get_full_name [get_property [lindex $endpoints 0] endpoint]]]
}

# worst slack, failing endpoints and their total by kind of path, to tell constraint
# faults from logic
set kinds {}
foreach path $endpoints {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set check [expr {[get_property $end direction] eq "input" && [string match *RESET* [get_full_name $end]] ? "recovery" : "setup"}]
  if {[get_property $start is_port]} {
    set kind "input to register"
  } elseif {[get_property $end is_port]} {
    set kind "register to output"
  } elseif {[macro_pin $start]} {
    set kind "SRAM to register"
  } elseif {[macro_pin $end]} {
    set kind "register to SRAM"
  } elseif {$check eq "recovery"} {
    set kind "reset recovery"
  } else {
    set kind "register to register"
  }
  set clocks {}
  foreach property {startpoint_clock endpoint_clock} {
    set clock [get_property $path $property]
    lappend clocks [expr {$clock eq "NULL" || $clock eq "" ? "unclocked" : [get_full_name $clock]}]
  }
  set kind "$kind, [join $clocks { to }]"
  set slack [get_property $path slack]
  if {![dict exists $kinds $kind]} {
    dict set kinds $kind [list $slack 0 0.0]
  }
  lassign [dict get $kinds $kind] worst count total
  if {$slack < 0.0} {
    incr count
    set total [expr {$total + $slack}]
  }
  dict set kinds $kind [list $worst $count $total]
}
say "\nendpoints by kind of path"
say [format "%9s %7s %10s  %s" worst failing tns kind]
dict for {kind figures} $kinds {
  lassign $figures worst count total
  say [format "%9.3f %7d %10.1f  %s" $worst $count $total $kind]
}

# worst paths, one for each pair of start and end register group
set limit [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 30}]
set seen {}
set rows {}
foreach path $endpoints {
  set from [group_of [get_property $path startpoint]]
  set to [group_of [get_property $path endpoint]]
  if {[dict exists $seen "$from $to"]} {
    dict incr seen "$from $to"
    continue
  }
  dict set seen "$from $to" 1
  lappend rows [list $path $from $to]
  if {[llength $rows] >= $limit} break
}
say "\nworst $limit paths by start and end register group (cells: all, logic: no buffers)"
say [format "%3s %8s %5s %5s  %-12s %-12s %-50s %s" # slack cells logic from_unit to_unit startpoint endpoint]
set index 0
foreach row $rows {
  lassign $row path from to
  lassign [depth_of $path] cells logic
  say [format "%3d %8.3f %5d %5d  %-12s %-12s %-50s %s" [incr index] [get_property $path slack] $cells $logic \
    [unit_of $from] [unit_of $to] $from $to]
}

# pick and bank-state update: tracker flags into the scheduler's pick and bank registers
say "\npick path into u_sched, worst slack by register group"
set pick_groups {picked_* issue_onehot* last_* prev_* bank_open_q* open_row_q* row_known_q* act_wait_q* pre_wait_q* col_wait_q* rc_*}
set pick_rows {}
foreach pattern $pick_groups {
  set pins [get_pins -quiet -hierarchical "u_sched.$pattern/D"]
  if {![llength $pins]} {
    say "  no register matches u_sched.$pattern"
    continue
  }
  set path [lindex [find_timing_paths -path_delay max -scenes slow -to $pins -group_path_count 1] 0]
  if {$path eq ""} {
    say "  u_sched.$pattern: no constrained path"
    continue
  }
  lassign [depth_of $path] cells logic
  lappend pick_rows [list [get_property $path slack] [group_of [get_property $path startpoint]] [group_of [get_property $path endpoint]] $cells $logic]
}
foreach row [lsort -real -index 0 $pick_rows] {
  lassign $row slack from to cells logic
  say [format "%8.3f %5d %5d  %-50s %s" $slack $cells $logic $from $to]
}
close $out

puts "\nworst path in full"
if {[llength $worst_ends]} {
  lassign $worst_ends from to
  set from [expr {[llength [get_ports -quiet $from]] ? [get_ports $from] : [get_pins $from]}]
  set to [expr {[llength [get_ports -quiet $to]] ? [get_ports $to] : [get_pins $to]}]
  report_checks -path_delay max -scenes slow -from $from -to $to -format full_clock_expanded -fields {fanout cap slew} -digits 3
}
