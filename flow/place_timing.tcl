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

puts "worst setup slack (slow): [format %.3f [sta::worst_slack -corner slow -max]] ns"
puts "total negative setup slack (slow): [format %.1f [sta::total_negative_slack -corner slow -max]] ns"
puts "worst hold slack (fast): [format %.3f [sta::worst_slack -corner fast -min]] ns"

# name a register without its bit index and the tool's suffix
proc register_of {pin} {
  set name [get_full_name $pin]
  regsub {/[A-Z_0-9]+$} $name {} name
  regsub {\$_.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

# Report the worst paths, one for each pair of start and end register.
set count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20}]
set seen {}
set rows {}
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set from [register_of [get_property $path startpoint]]
  set to [register_of [get_property $path endpoint]]
  if {[dict exists $seen "$from $to"]} continue
  dict set seen "$from $to" 1
  lappend rows [list [get_property $path slack] $from $to]
  if {[llength $rows] >= $count} break
}
puts "\nworst $count paths by start and end register (slow corner)"
puts [format "%8s  %-60s %s" slack startpoint endpoint]
foreach row $rows {
  lassign $row slack from to
  puts [format "%8.3f  %-60s %s" $slack $from $to]
}

puts "\nworst path in full"
set worst [lindex $paths 0]
report_checks -path_delay max -scenes slow -from [get_property $worst startpoint] -to [get_property $worst endpoint] \
  -format full_clock_expanded -fields {fanout cap slew} -digits 3
