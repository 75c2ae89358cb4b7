# Top signals cross the slices only in the channels. The slice abstract blocks M1 to M6, and an
# obstruction over each slice keeps M7 signals off it too.
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rop_slice"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# PLAIN CHANNELS
# The vertical channels and the gap between the rows carry wires only. The upper row's buses run
# from the mouth registers in the strip about 110 um to their pins, which needs no repeater. The
# rows there are removed with their taps, so that no cell can be placed in a channel. A placement
# blockage would do the same, but the global placer then takes its area from every region.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rop_slice"} {
    dict set slices [$inst getName] [$inst getBBox]
  }
}
set channels {}
foreach row {0 4} {
  foreach left {0 1 2} {
    set west [dict get $slices u_slice[expr {$row + $left}]]
    set east [dict get $slices u_slice[expr {$row + $left + 1}]]
    lappend channels [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
  }
}
set core [$block getCoreArea]
lappend channels [list [$core xMin] [[dict get $slices u_slice0] yMax] [$core xMax] [[dict get $slices u_slice4] yMin]]

proc inside_channel {box channels} {
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      return 1
    }
  }
  return 0
}

set removed_rows 0
foreach row [$block getRows] {
  if {[inside_channel [$row getBBox] $channels]} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
set removed_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[inside_channel [$inst getBBox] $channels]} {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      utl::error FLW 9702 "[$inst getName] stands in a channel before placement"
    }
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}
utl::info FLW 9701 "Channels and the row gap: $removed_rows rows and $removed_cells taps removed"
