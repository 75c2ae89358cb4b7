# Top signals cross the slices only in the channels. The slice abstract blocks M1 to M6, and an
# obstruction over each slice keeps M7 signals off it too.
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rop_slice"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
