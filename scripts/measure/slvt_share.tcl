set limit $::env(MEASURE_SLVT_LIMIT)
set out $::env(MEASURE_OUT)
set failures {}

proc load_block {path} {
  if {![file readable $path]} {
    error "missing database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Standard cells of one level, without the instances of blocks. Taps, fill, decap and antenna
# cells are physical only.
proc count_cells {block} {
  set counts [dict create logic 0 logic_slvt 0 physical 0 physical_slvt 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![regexp {^(CORE|ENDCAP)} $type]} {
      continue
    }
    set class logic
    if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      set class physical
    }
    dict incr counts $class
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      dict incr counts ${class}_slvt
    }
  }
  return $counts
}

proc share {slvt cells} {
  return [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
}

# COUNTS

set slice [count_cells [load_block $::env(MEASURE_SLICE_ODB)]]
set top_block [load_block $::env(MEASURE_TOP_ODB)]
set top [count_cells $top_block]
set copies 0
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq "rop_slice"} {
    incr copies
  }
}
if {$copies == 0} {
  lappend failures "the top holds no rop_slice instance"
}
set unit {}
foreach key [dict keys $slice] {
  dict set unit $key [expr {[dict get $top $key] + $copies * [dict get $slice $key]}]
}

# SHARES

# The bar is on logic cells. The share with physical-only cells is reported beside it.
file mkdir $out
set table [open $out/summary.csv w]
puts $table "level,copies,cells,slvt_cells,slvt_pct,cells_with_physical,slvt_with_physical,slvt_with_physical_pct"
set text [open $out/summary.txt w]
puts $text "SLVT share of standard cells (master names ending _ASAP7_75t_SL), limit $limit% of logic cells"
puts $text ""
puts $text [format "%-10s %6s %9s %9s %7s   %9s %9s %7s" level copies cells SLVT share "+physical" SLVT share]
foreach {level counts} [list rop_slice $slice rop_top $top unit $unit] {
  set cells [dict get $counts logic]
  set slvt [dict get $counts logic_slvt]
  set all_cells [expr {$cells + [dict get $counts physical]}]
  set all_slvt [expr {$slvt + [dict get $counts physical_slvt]}]
  set level_copies [expr {$level eq "rop_slice" ? $copies : 1}]
  puts $table [format "%s,%d,%d,%d,%.2f,%d,%d,%.2f" $level $level_copies $cells $slvt [share $slvt $cells] \
    $all_cells $all_slvt [share $all_slvt $all_cells]]
  puts $text [format "%-10s %6d %9d %9d %6.2f%%   %9d %9d %6.2f%%" $level $level_copies $cells $slvt \
    [share $slvt $cells] $all_cells $all_slvt [share $all_slvt $all_cells]]
  if {$cells == 0} {
    lappend failures "$level has no standard cells"
  } elseif {[share $slvt $cells] > $limit} {
    lappend failures [format "%s: SLVT share %.2f%% is over %s%%" $level [share $slvt $cells] $limit]
  }
}
puts $text ""
puts $text "The unit counts the top's own cells and $copies copies of the slice."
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
