set out $::env(MEASURE_OUT)
set start_target $::env(MEASURE_START_UTILIZATION)
set start_tolerance $::env(MEASURE_START_TOLERANCE)
lassign $::env(MEASURE_ASPECT_RANGE) aspect_min aspect_max
set failures {}

proc load_block {path} {
  if {![file readable $path]} {
    error "missing database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Outline and areas in um and um2. Cells count with their taps, fill and decap are left out,
# and a block instance counts as a macro with the part of it inside the core.
proc measure {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set cell_area 0.0
  set macro_area 0.0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
      set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
      if {$width > 0 && $height > 0} {
        set macro_area [expr {$macro_area + double($width) * $height}]
      }
      incr macros
    } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_ANTENNACELL}} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  if {$core_area <= 0} {
    error "[$block getName] has no core area"
  }
  return [dict create \
    die_width [expr {[$die dx] / $dbu}] die_height [expr {[$die dy] / $dbu}] \
    core_width [expr {[$core dx] / $dbu}] core_height [expr {[$core dy] / $dbu}] \
    core_area [expr {$core_area / $dbu / $dbu}] cell_area [expr {$cell_area / $dbu / $dbu}] \
    macro_area [expr {$macro_area / $dbu / $dbu}] macros $macros \
    cells_pct [expr {$core_area > $macro_area ? 100.0 * $cell_area / ($core_area - $macro_area) : 100.0}] \
    with_macros_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    aspect [expr {double([$die dx]) / [$die dy]}]]
}

# FIGURES

set figures [dict create \
  rop_slice [measure [load_block $::env(MEASURE_SLICE_ODB)]] \
  rop_slice_start [measure [load_block $::env(MEASURE_SLICE_FLOORPLAN_ODB)]] \
  rop_top [measure [load_block $::env(MEASURE_TOP_ODB)]]]

# BARS

# The slice outline is near 3:2, and its floorplan starts at the target utilization counting
# cells, taps and macros. The final figures of both levels are reported only.
set slice [dict get $figures rop_slice]
set start [dict get $figures rop_slice_start]
if {[dict get $slice aspect] < $aspect_min || [dict get $slice aspect] > $aspect_max} {
  lappend failures [format "slice outline %.3f x %.3f um has an aspect of %.3f, outside %s to %s" \
    [dict get $slice die_width] [dict get $slice die_height] [dict get $slice aspect] $aspect_min $aspect_max]
}
if {abs([dict get $start with_macros_pct] - $start_target) > $start_tolerance} {
  lappend failures [format "slice starting utilization %.1f%% differs from %s%% by more than %s" \
    [dict get $start with_macros_pct] $start_target $start_tolerance]
}
foreach key {die_width die_height} {
  if {abs([dict get $slice $key] - [dict get $start $key]) > 0.001} {
    lappend failures "the slice floorplan and final databases differ in $key"
  }
}

# SUMMARY

set keys {die_width die_height aspect core_width core_height core_area cell_area macros macro_area cells_pct with_macros_pct}
file mkdir $out
set table [open $out/summary.csv w]
puts $table [join [list database {*}$keys] ,]
set text [open $out/summary.txt w]
puts $text "Outline and utilization, areas in um2"
puts $text "Cells count with taps, fill and decap left out. Macros are the SRAMs in the slice and the slices in the top."
puts $text ""
puts $text [format "%-16s %-20s %6s %-20s %9s %9s %9s %7s %7s" database "die, um" aspect "core, um" core cells macros \
  "cells %" "all %"]
dict for {name values} $figures {
  puts $table [join [list $name {*}[lmap key $keys {format %.3f [dict get $values $key]}]] ,]
  puts $text [format "%-16s %8.3f x %-9.3f %6.3f %8.3f x %-9.3f %9.1f %9.1f %9.1f %6.1f%% %6.1f%%" $name \
    [dict get $values die_width] [dict get $values die_height] [dict get $values aspect] \
    [dict get $values core_width] [dict get $values core_height] [dict get $values core_area] \
    [dict get $values cell_area] [dict get $values macro_area] [dict get $values cells_pct] \
    [dict get $values with_macros_pct]]
}
puts $text ""
puts $text "Cells % is cell area over the core without its macros, all % counts the macros with the cells."
puts $text "Bars: slice aspect $aspect_min to $aspect_max, slice starting utilization (all %)\
  [expr {$start_target - $start_tolerance}]% to [expr {$start_target + $start_tolerance}]%."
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
