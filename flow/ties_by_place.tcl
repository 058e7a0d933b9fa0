# Tie cells by place

# ties.tcl shares each tie cell among up to eight loads at the floorplan, before anything is
# placed, so it takes them in order of instance name, and a group can span the core. After
# global placement this step groups the loads of the shared cells again by place. The loads of
# each tie kind are split in two across the longer side of their bounding box, at a multiple
# of eight loads, until each group holds eight at most; a group whose loads span more than
# 100 um (half-perimeter) is split again at the widest gap between them. Each group gets a
# tie cell at the median of its loads: first the shared cells, then new ones where the splits
# made more groups. The detailed placement legalizes them. Ports and the spare cells keep
# their own tie cells.
set tie_fanout 8
set tie_block [ord::get_db_block]
set tie_added 0

# split a list of {x y iterm} into groups of at most $fanout loads spanning at most $span nm
proc tie_split {loads fanout span} {
  set n [llength $loads]
  set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$n <= 1 || ($n <= $fanout && $width + $height <= $span)} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  if {$n > $fanout} {
    set groups [expr {($n + $fanout - 1) / $fanout}]
    set left [expr {($groups / 2) * $fanout}]
  } else {
    # the widest gap between neighbours along the axis
    set left 1
    set widest -1
    for {set i 1} {$i < $n} {incr i} {
      set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set left $i
      }
    }
  }
  return [concat [tie_split [lrange $sorted 0 [expr {$left - 1}]] $fanout $span] \
    [tie_split [lrange $sorted $left end] $fanout $span]]
}

# half-perimeter of a tie net's load pins in um, with the number of nets over 100 um
proc tie_spans {nets} {
  set worst 0
  set long 0
  foreach net $nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
    if {$span > $worst} {
      set worst $span
    }
    if {$span > 100} {
      incr long
    }
  }
  return [list $worst $long]
}

# The tie settings of the platform are not in the environment at this stage, so the shared
# cells are taken by name, and each kind by its master, whose one output is the tie port.
set tie_kinds {}
foreach inst [$tie_block getInsts] {
  if {[string match tie_shared_* [$inst getName]]} {
    dict lappend tie_kinds [[$inst getMaster] getName] $inst
  }
}
if {![dict size $tie_kinds]} {
  error "ties_by_place: no tie_shared_* cells in the database"
}

foreach cell [lsort [dict keys $tie_kinds]] {
  set port ""
  foreach mterm [[[ord::get_db] findMaster $cell] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      set port [$mterm getName]
    }
  }
  set cells {}
  set loads {}
  foreach inst [dict get $tie_kinds $cell] {
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL"} continue
    lappend cells $inst
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [$iterm getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  if {![llength $cells]} continue
  set nets [lmap inst $cells {[$inst findITerm $port] getNet}]
  lassign [tie_spans $nets] worst_before long_before

  set groups [tie_split $loads $tie_fanout 100000]
  set master [[ord::get_db] findMaster $cell]
  set added 0
  while {[llength $cells] < [llength $groups]} {
    set name "tie_place_$tie_added"
    incr tie_added
    incr added
    set inst [odb::dbInst_create $tie_block $master $name]
    set net [odb::dbNet_create $tie_block "${name}_net"]
    [$inst findITerm $port] connect $net
    $inst setPlacementStatus PLACED
    lappend cells $inst
    lappend nets $net
  }
  foreach group $groups inst $cells {
    set net [[$inst findITerm $port] getNet]
    foreach load $group {
      set iterm [lindex $load 2]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set xs [lsort -integer [lmap load $group {lindex $load 0}]]
    set ys [lsort -integer [lmap load $group {lindex $load 1}]]
    set half [expr {[llength $group] / 2}]
    $inst setLocation [lindex $xs $half] [lindex $ys $half]
  }
  lassign [tie_spans $nets] worst_after long_after
  puts [format "ties_by_place: %s, %d loads on %d cells (%d new); widest net %.1f um, was %.1f; nets over 100 um %d, were %d" \
    $cell [llength $loads] [llength $cells] $added $worst_after $worst_before $long_after $long_before]
}
