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

# MOUTH OF CHANNEL 12
# With MOUTH_KEEPOUT = D (um), the rows of the strip lose the stretch under the mouth of channel
# 12, from the west end of u_slice1's pin group to the east end of u_slice2's, to a depth of D
# below the strip's top edge, and the taps in it go. There the buses of u_slice5 and u_slice6
# leave the channel and cross the pins of the two lower slices, and the router finds the tracks
# it needs only without cells and their pins (run record rop_top route 2).
if {[info exists ::env(MOUTH_KEEPOUT)] && $::env(MOUTH_KEEPOUT) > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set pin_x1 {}
  set pin_x2 {}
  set strip_top {}
  foreach name {u_slice1 u_slice2} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 9621 "Mouth keep-out: no instance $name"
    }
    set strip_top [[$inst getBBox] yMin]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      set box [$iterm getBBox]
      lappend pin_x1 [$box xMin]
      lappend pin_x2 [$box xMax]
    }
  }
  if {[llength $pin_x1] == 0} {
    utl::error FLW 9622 "Mouth keep-out: u_slice1 and u_slice2 have no signal pins"
  }
  set margin [expr {round(2.0 * $dbu)}]
  set keep_x1 [expr {[tcl::mathfunc::min {*}$pin_x1] - $margin}]
  set keep_x2 [expr {[tcl::mathfunc::max {*}$pin_x2] + $margin}]
  set keep_y1 [expr {$strip_top - round($::env(MOUTH_KEEPOUT) * $dbu)}]
  set keep_y2 $strip_top

  set taps 0
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $keep_x1 && [$box xMin] < $keep_x2 && [$box yMax] > $keep_y1 && [$box yMin] < $keep_y2} {
      odb::dbInst_destroy $inst
      incr taps
    }
  }
  # Each row that meets the stretch is replaced by the parts of it west and east of the stretch
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keep_y1 || [$box yMin] >= $keep_y2} continue
    if {[$box xMax] <= $keep_x1 || [$box xMin] >= $keep_x2} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set name [$row getName]
    set sites [$row getSiteCount]
    set west [expr {max(0, ($keep_x1 - $origin_x) / $spacing)}]
    set east_first [expr {min($sites, ($keep_x2 - $origin_x + $spacing - 1) / $spacing)}]
    odb::dbRow_destroy $row
    if {$west > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west $spacing
    }
    if {$east_first < $sites} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $east_first * $spacing}] $origin_y \
        $orient HORIZONTAL [expr {$sites - $east_first}] $spacing
    }
    incr rows
  }
  if {$rows == 0} {
    utl::error FLW 9623 "Mouth keep-out: no row meets the stretch"
  }
  utl::info FLW 9624 [format "Mouth keep-out: %d rows cut and %d taps removed in (%.2f %.2f) (%.2f %.2f)" \
    $rows $taps [expr {$keep_x1 / double($dbu)}] [expr {$keep_y1 / double($dbu)}] \
    [expr {$keep_x2 / double($dbu)}] [expr {$keep_y2 / double($dbu)}]]
}
