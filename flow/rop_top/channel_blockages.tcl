# Plain channels: once global placement has set the strip's logic, hard placement blockages
# cover the vertical channels and the gap between the rows, so that the legalizer moves every
# cell out of them. Blocked at floorplan, the global placer took their area from every region
# and diverged (run record rop_top place 6).
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rop_slice"} {
    lappend slices [$inst getBBox]
  }
}
set core [$block getCoreArea]
set lower {}
set upper {}
set row_split [expr {([$core yMin] + [$core yMax]) / 2}]
foreach box $slices {
  if {[$box yMin] < $row_split} { lappend lower $box } else { lappend upper $box }
}

# VERTICAL CHANNELS
set count 0
foreach row [list $lower $upper] {
  set row [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $row]
  for {set index 0} {$index < [llength $row] - 1} {incr index} {
    set left [lindex $row $index]
    set right [lindex $row [expr {$index + 1}]]
    odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]
    incr count
  }
}

# ROW GAP
set lower_top 0
foreach box $lower { set lower_top [expr {max($lower_top, [$box yMax])}] }
set upper_bottom [$core yMax]
foreach box $upper { set upper_bottom [expr {min($upper_bottom, [$box yMin])}] }
odb::dbBlockage_create $block [$core xMin] $lower_top [$core xMax] $upper_bottom
incr count
utl::info FLW 9620 "Channel blockages: $count"
