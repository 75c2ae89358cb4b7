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
# from the mouth registers in the strip about 110 um to their pins, which needs no repeater, so a
# hard placement blockage keeps every cell out. Taps stay, since they are placed before this.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rop_slice"} {
    dict set slices [$inst getName] [$inst getBBox]
  }
}
foreach row {0 4} {
  foreach left {0 1 2} {
    set west [dict get $slices u_slice[expr {$row + $left}]]
    set east [dict get $slices u_slice[expr {$row + $left + 1}]]
    odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]
  }
}
set lower [dict get $slices u_slice0]
set upper [dict get $slices u_slice4]
set last [dict get $slices u_slice3]
odb::dbBlockage_create $block [$lower xMin] [$lower yMax] [$last xMax] [$upper yMin]
utl::info FLW 9701 "Channels and the row gap blocked for placement"
