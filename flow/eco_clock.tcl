# clk_cfg against clk_core on a routed database, at one corner
#
# The post-route stage runs this script once for each corner, in a session of its own, on
# the database that a round wrote and on that round's extraction, since the timer mixes the
# corners' clock latencies when several are loaded. It writes a Tcl dictionary to OUT:
#   core   {low mean high}   late arrivals at the clk_core register clock pins
#   cfg    {low mean high}   the same at the clk_cfg register clock pins
#   chain  {{name arrival} ...}  the delay buffers in series at clk_cfg's root, from the
#          port on, each with the late arrival at its input, and last the cell that the
#          chain drives, with the arrival at its input
# The sinks are those of the clock report: register clock pins, SRAMs aside.

foreach name {CORNER ODB SPEF SDC OUT PLATFORM_DIR SRAM_VIEWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_clock: $name is not set"
  }
}
set corner $::env(CORNER)
set corner_libs {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C} typ {typ_1p20V_25C typ_1p20V_25C}}
if {![dict exists $corner_libs $corner]} {
  error "eco_clock: unknown corner $corner"
}
lassign [dict get $corner_libs $corner] cell_corner sram_corner
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $::env(SRAM_VIEWS)/${sram}_$sram_corner.lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::env(SCAN_FREE) 0
source $::env(SDC)
set block [ord::get_db_block]

proc sink_range {clock} {
  set values {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] getType] eq "BLOCK"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e10} {
      error "eco_clock: [get_full_name $pin] of $clock has no clock arrival"
    }
    lappend values $arrival
  }
  if {![llength $values]} {
    error "eco_clock: $clock has no register sinks"
  }
  return [list [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [tcl::mathfunc::max {*}$values]]
}

proc pin_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

# The only input pin on a net, antenna diodes aside, or "" if it has none or several
proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
    lappend loads $iterm
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

# the root chain: buffers named by the balancing, one load each
set port [$block findBTerm clk_cfg]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "eco_clock: no clk_cfg port net"
}
set load [single_load [$port getNet]]
if {$load eq ""} {
  error "eco_clock: the clk_cfg port net does not drive exactly one cell"
}
set chain {}
while {1} {
  set inst [$load getInst]
  lappend chain [list [$inst getName] [pin_arrival $load]]
  if {[[$inst getMaster] getName] ne "sg13g2_buf_2" || ![string match clock_delay_* [$inst getName]]} break
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} break
  set next [single_load [$output getNet]]
  if {$next eq ""} break
  set load $next
}

set result [dict create corner $corner core [sink_range clk_core] cfg [sink_range clk_cfg] chain $chain]
set stream [open $::env(OUT) w]
puts $stream $result
close $stream
lassign [dict get $result core] core_low core_mean core_high
lassign [dict get $result cfg] cfg_low cfg_mean cfg_high
puts [format "eco_clock %s: clk_core %.3f to %.3f ns, clk_cfg %.3f to %.3f ns, %d delay buffers at the clk_cfg root" \
  $corner $core_low $core_high $cfg_low $cfg_high [expr {[llength $chain] - 1}]]
