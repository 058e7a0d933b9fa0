# Tie cells

# Give each tie cell up to eight loads, taken in order of instance name, so that the bits of
# one register share a cell. The flow's own repair, which the settings skip, gives every tied
# pin a cell of its own: 9,117 at the floorplan, mostly on RESET_B of the flops without a
# reset, which took 2.1% of the core. Ports stay on the synthesized tie cell.
set tie_fanout 8
set block [ord::get_db_block]
set tie_index 0

foreach setting {TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT} {
  lassign $::env($setting) cell port
  set master [[ord::get_db] findMaster $cell]
  set loads {}
  set sources {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL"} continue
    lappend sources $inst
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list [[$iterm getInst] getName] $iterm]
      }
    }
  }
  if {![llength $sources]} continue
  set loads [lsort -index 0 $loads]

  # regroup the loads behind new cells
  for {set start 0} {$start < [llength $loads]} {incr start $tie_fanout} {
    set name "tie_shared_$tie_index"
    incr tie_index
    set tie [odb::dbInst_create $block $master $name]
    set tie_net [odb::dbNet_create $block "${name}_net"]
    [$tie findITerm $port] connect $tie_net
    foreach load [lrange $loads $start [expr {$start + $tie_fanout - 1}]] {
      set iterm [lindex $load 1]
      $iterm disconnect
      $iterm connect $tie_net
    }
  }

  # remove the old cells that drive nothing now
  foreach inst $sources {
    set net [[$inst findITerm $port] getNet]
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  puts "$cell: [llength $loads] loads on [expr {([llength $loads] + $tie_fanout - 1) / $tie_fanout}] shared cells"
}
