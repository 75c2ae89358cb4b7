read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc expect {condition message} {
  global failures
  if {![uplevel 1 [list expr $condition]]} {
    lappend failures $message
  }
}

# Cells, taps and macros over the core, fill left out
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

# UTILIZATION

# The floorplan starts at 54%, within a point either way. Placement takes out
# the synthesis buffers and repair adds its own, up to 62% in all.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(CHECK_START_ODB)
set start [utilization [[$start_db getChip] getBlock]]
set placed [utilization $block]
utl::info FLW 9501 [format "Utilization %.1f%% at the floorplan, %.1f%% placed, core %.3f x %.3f um" \
  $start $placed [microns [$core dx]] [microns [$core dy]]]
expect {$start >= 53.0 && $start <= 55.0} [format "starting utilization %.1f%% is outside 53%% to 55%%" $start]
expect {$placed >= 50.0 && $placed <= 62.0} [format "placed utilization %.1f%% is outside 50%% to 62%%" $placed]
set aspect [expr {double([$core dx]) / [$core dy]}]
expect {$aspect >= 1.4 && $aspect <= 1.6} [format "core aspect %.2f is not near 3:2" $aspect]

# BANKS

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {buffers\[(\d)\]\.words\[(\d)\]} $name -> buffer word]} {
    dict set banks [expr {2 * $buffer + $word}] $inst
  }
}
expect {[lsort [dict keys $banks]] eq {0 1 2 3}} "banks found: [lsort [dict keys $banks]], expected 0 to 3"

set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach bank [dict keys $banks] {
  set inst [dict get $banks $bank]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$bank % 2 == 0} {
    expect {$orient eq "MY"} "bank $bank is $orient, expected MY on the west edge"
    expect {[$box xMin] == [$core xMin]} "bank $bank is not flush with the west core edge"
  } else {
    expect {$orient eq "R0"} "bank $bank is $orient, expected R0 on the east edge"
    expect {[$box xMax] == [$core xMax]} "bank $bank is not flush with the east core edge"
  }
  if {$bank < 2} {
    expect {[$box yMax] == [$core yMax]} "bank $bank is not flush with the north core edge"
  } elseif {[dict exists $banks [expr {$bank - 2}]]} {
    set north_box [[dict get $banks [expr {$bank - 2}]] getBBox]
    expect {[$box yMax] < [$north_box yMin] && [$north_box yMin] - [$box yMax] <= 2 * $dbu} \
      "bank $bank is not stacked right below bank [expr {$bank - 2}]"
  }
  expect {([$box yMin] + [$box yMax]) / 2 > $core_middle} "bank $bank is not in the northern part"
}

# KEEP-OUTS

# No row and no cell inside the halo of a bank, and a soft blockage along each
# stack's pin edge for pin access and hold buffers
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
expect {$halo_x >= $dbu && $halo_y >= $dbu / 2} "bank halo [microns $halo_x] x [microns $halo_y] um is below 1 x 0.5 um"
set keepouts {}
dict for {bank inst} $banks {
  set box [$inst getBBox]
  lappend keepouts [list $bank [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout bank x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend failures "row [$row getName] runs into the halo of bank $bank"
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout bank x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      incr intruders
    }
  }
}
expect {$intruders == 0} "$intruders cells inside bank halos"
set access_strips 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr access_strips
  }
}
expect {$access_strips >= 2} "$access_strips soft blockages along the bank pin edges, expected 2"

# PINS

# Every signal pin on the south edge in the east quarter, on M3 or M5
set east_part [expr {[$die xMin] + 3 * [$die dx] / 4}]
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set name [$bterm getName]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend failures "pin $name is not placed"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M3 M5}} {
        lappend failures "pin $name is on $layer"
      }
      if {[$box yMin] != [$die yMin]} {
        lappend failures "pin $name is not on the south edge"
      }
      if {[$box xMin] < $east_part} {
        lappend failures "pin $name at x [microns [$box xMin]] is west of the east quarter"
      }
    }
  }
}
expect {$pins == 241} "$pins signal pins, expected 241"

# ROUTING LAYERS

expect {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M6"} \
  "routing layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), expected M2 to M6"
set top_level [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend failures "[$net getName] has a strap on [$layer getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend failures "pin [$bterm getName] is on [$layer getName]"
      }
    }
  }
}

# SCAN CHAINS

# Each chain is traced back from its scan_out port through buffers to the
# scan input of every flop, and must end at its own scan_in port
set flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set flops [$inst getName] 0
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    incr plain_flops
  }
}
expect {$plain_flops == 0} "$plain_flops flops without scan"

set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set start ""
  for {set step 0} {$step < 2 * [dict size $flops] + 1000} {incr step} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      set start [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[dict exists $flops $name]} {
      dict incr flops $name
      incr length
      set net [[$inst findITerm SI] getNet]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        lappend failures "chain $chain runs into $name ([[$inst getMaster] getName]), not a buffer"
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
    if {$net eq "NULL"} {
      lappend failures "chain $chain is open at $name"
      break
    }
  }
  expect {$start eq "scan_in\[$chain\]"} "chain $chain starts at '$start', expected scan_in\[$chain\]"
  utl::info FLW 9502 "Chain $chain: $length flops from $start to scan_out\[$chain\]"
  lappend lengths $length
}
set missing 0
set repeated 0
dict for {name count} $flops {
  if {$count == 0} {
    incr missing
  } elseif {$count > 1} {
    incr repeated
  }
}
expect {$missing == 0} "$missing scan flops on no chain"
expect {$repeated == 0} "$repeated scan flops on more than one chain"
expect {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chains are not balanced: $lengths"

# VT SHARE

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]
      || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
utl::info FLW 9503 [format "SLVT %d of %d cells, %.1f%%" $slvt $cells $share]
expect {$share <= 32.0} [format "SLVT share %.1f%% is over 32%%" $share]

# VERDICT

foreach failure $failures {
  puts "CHECK FAIL: $failure"
}
if {[llength $failures]} {
  utl::error FLW 9504 "[llength $failures] floorplan and scan checks failed"
}
utl::info FLW 9505 "Floorplan and scan checks passed"
