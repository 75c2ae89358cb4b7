# Plain channels: once global placement has set the strip's logic, the rows and their taps in
# the vertical channels and the gap between the rows are removed, so that the legalizer moves
# every cell out of them. Removed at floorplan, or blocked there, they broke global placement
# (run record rop_top place 6). Blockages after it leave the taps outside any usable row,
# which the placement check fails.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_split [expr {([$core yMin] + [$core yMax]) / 2}]
set lower {}
set upper {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rop_slice"} continue
  set box [$inst getBBox]
  if {[$box yMin] < $row_split} { lappend lower $box } else { lappend upper $box }
}

# CHANNELS
set channels {}
foreach row [list $lower $upper] {
  set row [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $row]
  for {set index 0} {$index < [llength $row] - 1} {incr index} {
    set left [lindex $row $index]
    set right [lindex $row [expr {$index + 1}]]
    lappend channels [list [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
  }
}
set lower_top 0
foreach box $lower { set lower_top [expr {max($lower_top, [$box yMax])}] }
set upper_bottom [$core yMax]
foreach box $upper { set upper_bottom [expr {min($upper_bottom, [$box yMin])}] }
lappend channels [list [$core xMin] $lower_top [$core xMax] $upper_bottom]

proc plain_inside {box channels} {
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      return 1
    }
  }
  return 0
}

# ROWS AND TAPS
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TAPCELL* [$master getName]]} continue
  if {[plain_inside [$inst getBBox] $channels]} {
    odb::dbInst_destroy $inst
    incr taps
  }
}
set rows 0
foreach row [$block getRows] {
  if {[plain_inside [$row getBBox] $channels]} {
    odb::dbRow_destroy $row
    incr rows
  }
}
utl::info FLW 9620 "Plain channels: $rows rows and $taps taps removed"
