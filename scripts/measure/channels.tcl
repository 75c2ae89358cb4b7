set out $::env(MEASURE_OUT)
set max_width $::env(MEASURE_CHANNEL_MAX)
set failures {}

if {![file readable $::env(MEASURE_TOP_ODB)]} {
  error "missing database $::env(MEASURE_TOP_ODB)"
}
set db [odb::dbDatabase_create]
odb::read_db $db $::env(MEASURE_TOP_ODB)
set block [[$db getChip] getBlock]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# SLICES

# u_slice0 to u_slice3 form the lower row from west to east, u_slice4 to u_slice7 the upper row
set boxes {}
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_slice$index]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "rop_slice" || ![$inst isPlaced]} {
    error "u_slice$index is not a placed rop_slice"
  }
  set box [$inst getBBox]
  dict set boxes [expr {$index / 4}] [expr {$index % 4}] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set master [[$block findInst u_slice0] getMaster]

# CHANNELS

# {name width_um min_um x0 y0 x1 y1}: the vertical channels between the columns of each row, and
# the gap between the rows over the width of the slices
set channels {}
foreach row {0 1} {
  for {set column 0} {$column < 3} {incr column} {
    lassign [dict get $boxes $row $column] west_x0 west_y0 west_x1 west_y1
    lassign [dict get $boxes $row [expr {$column + 1}]] east_x0 east_y0 east_x1 east_y1
    set first [expr {4 * $row + $column}]
    set least 0.0
    lappend channels [list "channel $first[expr {$first + 1}]" [expr {($east_x0 - $west_x1) / $dbu}] $least \
      $west_x1 [expr {max($west_y0, $east_y0)}] $east_x0 [expr {min($west_y1, $east_y1)}]]
  }
}
set gap_y0 [tcl::mathfunc::max {*}[lmap column {0 1 2 3} {lindex [dict get $boxes 0 $column] 3}]]
set gap_y1 [tcl::mathfunc::min {*}[lmap column {0 1 2 3} {lindex [dict get $boxes 1 $column] 1}]]
lappend channels [list "row gap" [expr {($gap_y1 - $gap_y0) / $dbu}] 0.0 \
  [lindex [dict get $boxes 0 0] 0] $gap_y0 [lindex [dict get $boxes 0 3] 2] $gap_y1]
set strip_height [expr {([tcl::mathfunc::min {*}[lmap column {0 1 2 3} {lindex [dict get $boxes 0 $column] 1}]] \
  - [$core yMin]) / $dbu}]

# CONTENTS

# A plain channel carries wires only. Tap, fill, decap and antenna cells are counted apart
# from cells with a function.
set contents {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set type [$master getType]
  set class logic
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    set class physical
  }
  set box [$inst getBBox]
  foreach channel $channels {
    lassign $channel name width least x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      dict lappend contents $name $class [$inst getName] [$master getName]
    }
  }
}

# SUMMARY

file mkdir $out
set table [open $out/summary.csv w]
puts $table "channel,width_um,min_um,max_um,logic_cells,physical_cells"
set text [open $out/summary.txt w]
puts $text [format "Channels of rop_top, at most %s um wide and plain. Strip %.3f um high." \
  $max_width $strip_height]
puts $text ""
puts $text [format "%-12s %9s %9s %7s %9s" channel "width um" "least um" logic physical]
foreach channel $channels {
  lassign $channel name width least
  set logic {}
  set physical 0
  if {[dict exists $contents $name]} {
    foreach {class inst_name master_name} [dict get $contents $name] {
      if {$class eq "logic"} {
        lappend logic "$inst_name ($master_name)"
      } else {
        incr physical
      }
    }
  }
  puts $table [format "%s,%.3f,%.3f,%s,%d,%d" $name $width $least $max_width [llength $logic] $physical]
  puts $text [format "%-12s %9.3f %9.3f %7d %9d" $name $width $least [llength $logic] $physical]
  if {$width > $max_width} {
    lappend failures [format "%s is %.3f um wide, over %s um" $name $width $max_width]
  }
  if {$width <= 0 || $width < $least} {
    lappend failures [format "%s is %.3f um wide, under %.3f um" $name $width $least]
  }
  if {[llength $logic]} {
    lappend failures "$name holds logic cells ([llength $logic]): [join [lrange $logic 0 4] {, }][expr {[llength $logic] > 5 ? ", ..." : ""}]"
  }
}
puts $text ""
foreach failure $failures {
  puts $text "FAIL: $failure"
}
close $table
close $text
puts [string trimright [read [set channel [open $out/summary.txt]]]]
close $channel

if {[llength $failures]} {
  exit 1
}
