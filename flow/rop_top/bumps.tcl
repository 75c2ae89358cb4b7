# Supply bump points for sign-off's drop analysis, printed as the [power]
# sources of signoff/rop_top.toml. Bumps stand in rows 50 um apart; each
# rail has one on every second M9 strap of its own, so that a rail's bumps
# are about 43 um apart along a row.
read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr {[$die dy] / double($dbu)}]
set pitch 50.0
set rows [expr {int(floor($height / $pitch))}]
set first [expr {($height - ($rows - 1) * $pitch) / 2.0}]

set lines {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set straps [lsort -real -index 0 $straps]
  if {[llength $straps] < 4} {
    utl::error FLW 9501 "$net_name has [llength $straps] M9 straps"
  }
  set points {}
  set index 0
  foreach strap $straps {
    lassign $strap x y1 y2
    if {$index % 2 == 0} {
      for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$first + $row * $pitch}]
        if {$y > $y1 && $y < $y2} {
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
      }
    }
    incr index
  }
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
  utl::info FLW 9502 "$net_name: [llength $points] bump points on [llength $straps] M9 straps"
}
set out [open $::env(BUMP_TOML) w]
puts $out [join $lines "\n"]
close $out
