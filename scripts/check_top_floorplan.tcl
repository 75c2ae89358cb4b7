read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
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

# SLICES

# Two rows of four, u_slice0..3 below and u_slice4..7 above in the same columns, west to east.
# Columns 0 and 1 are R0 and columns 2 and 3 MY.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rop_slice"} {
    dict set slices [$inst getName] $inst
  }
}
set names {}
for {set index 0} {$index < 8} {incr index} {
  lappend names u_slice$index
}
expect {[lsort [dict keys $slices]] eq [lsort $names]} "slices found: [lsort [dict keys $slices]]"

set max_channel [expr {round(12.0 * $dbu)}]
set gaps {}
foreach name [dict keys $slices] {
  set inst [dict get $slices $name]
  regexp {(\d)$} $name -> index
  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  set expected [expr {$column < 2 ? "R0" : "MY"}]
  expect {[$inst getOrient] eq $expected} "$name is [$inst getOrient], expected $expected"
  expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is [$inst getPlacementStatus], not fixed"
  set box [$inst getBBox]
  expect {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin]
          && [$box yMax] <= [$core yMax]} "$name leaves the core"
  dict set boxes $column $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Vertical channels in both rows, and the gap between the rows, at most 12 um
if {[llength $failures] == 0} {
  foreach row {0 1} {
    for {set column 0} {$column < 3} {incr column} {
      lassign [dict get $boxes $column $row] x0 y0 x1 y1
      lassign [dict get $boxes [expr {$column + 1}] $row] next_x0 next_y0
      set width [expr {$next_x0 - $x1}]
      lappend gaps [format "channel %d%d row %d %.3f um" $column [expr {$column + 1}] $row [microns $width]]
      expect {$width > 0 && $width <= $max_channel} [format "channel %d%d in row %d is %.3f um" \
        $column [expr {$column + 1}] $row [microns $width]]
      expect {$next_y0 == $y0} "slices of columns $column and [expr {$column + 1}] in row $row are not level"
    }
  }
  for {set column 0} {$column < 4} {incr column} {
    lassign [dict get $boxes $column 0] x0 y0 x1 y1
    lassign [dict get $boxes $column 1] upper_x0 upper_y0
    set gap [expr {$upper_y0 - $y1}]
    lappend gaps [format "row gap column %d %.3f um" $column [microns $gap]]
    expect {$gap > 0 && $gap <= $max_channel} [format "gap between the rows in column %d is %.3f um" $column [microns $gap]]
    expect {$upper_x0 == $x0} "column $column: upper and lower slice are not aligned"
    if {$column > 0} {
      lassign [dict get $boxes [expr {$column - 1}] 0] west_x0
      expect {$west_x0 < $x0} "column $column is not east of column [expr {$column - 1}]"
    }
  }
  utl::info FLW 9601 [join $gaps ", "]
}

# Every signal pin of a slice on a track of its layer
set off_track 0
foreach inst [dict values $slices] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$layer getDirection] ne "VERTICAL"} {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[lsearch -exact [[$block findTrackGrid $layer] getGridX] $centre] < 0} {
      incr off_track
    }
  }
}
expect {$off_track == 0} "$off_track slice pin shapes off the tracks of their layers"

# KEEP-OUTS

# No row and no cell inside the row halo of a slice
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach slice [dict values $slices] {
    set slice_box [$slice getBBox]
    if {[$box xMin] < [$slice_box xMax] + $halo_x && [$slice_box xMin] - $halo_x < [$box xMax]
        && [$box yMin] < [$slice_box yMax] + $halo_y && [$slice_box yMin] - $halo_y < [$box yMax]} {
      incr intruders
    }
  }
}
expect {$intruders == 0} "$intruders cells inside the slice halos"

# An M7 obstruction over every slice keeps top signals in the channels
set covered 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} {
    continue
  }
  foreach slice [dict values $slices] {
    set slice_box [$slice getBBox]
    if {[$box xMin] <= [$slice_box xMin] && [$box yMin] <= [$slice_box yMin]
        && [$box xMax] >= [$slice_box xMax] && [$box yMax] >= [$slice_box yMax]} {
      incr covered
    }
  }
}
expect {$covered == 8} "$covered of 8 slices under an M7 obstruction"

# PINS

# Fragments on the west edge and AXI on the east edge, both beside the strip, everything else on
# the south edge. No signal pin above M7.
set lowest_slice [expr {min([lindex [dict get $boxes 0 0] 1], [lindex [dict get $boxes 3 0] 1])}]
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
  if {[string match frag_* $name]} {
    set side west
  } elseif {[string match axi_* $name]} {
    set side east
  } else {
    set side south
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      expect {[$layer getRoutingLevel] <= 7} "pin $name is on [$layer getName]"
      switch $side {
        west {
          expect {[$box xMin] == [$die xMin] && [$box yMax] <= $lowest_slice} "pin $name is not on the west edge at the strip"
        }
        east {
          expect {[$box xMax] == [$die xMax] && [$box yMax] <= $lowest_slice} "pin $name is not on the east edge at the strip"
        }
        south {
          expect {[$box yMin] == [$die yMin]} "pin $name is not on the south edge"
        }
      }
    }
  }
}
utl::info FLW 9602 "$pins signal pins checked"

# ROUTING LAYERS

set max_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
expect {[$max_layer getName] eq "M7"} "signals route up to $::env(MAX_ROUTING_LAYER), expected M7"
foreach layer_name {M8 M9} {
  set found 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "POWER"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
          set found 1
        }
      }
    }
  }
  expect {$found} "no power straps on $layer_name"
}

# SCAN

# Each top chain runs from its scan_in pin to its scan_out pin through scan flops of one clock,
# every top scan flop lies on exactly one chain, and no chain ends on a synchronizer's first stage
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return "NULL"
}

proc through_buffers {net direction} {
  while {1} {
    if {$direction eq "forward"} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        return $loads
      }
      set inst [[lindex $loads 0] getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        return $loads
      }
      set net [[$inst findITerm Y] getNet]
    } else {
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return $driver
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
}

proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    set input [expr {[$gate findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$gate findITerm $input] getNet]
  }
  return ""
}

# The scan flops whose SI the net reaches, through buffers that repair may have added
proc scan_load {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[[$iterm getMTerm] getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[scan_load [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc reaches_port {net port} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]
        && [reaches_port [[$inst findITerm Y] getNet] $port]} {
      return 1
    }
  }
  return 0
}

set on_chain {}
set chain_clocks {32 clk 33 clk 34 clk 35 ring_clk}
dict for {bit clock} $chain_clocks {
  set loads [through_buffers [[$block findBTerm "scan_in\[$bit\]"] getNet] forward]
  set flops {}
  if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "SI"} {
    set flops [list [[lindex $loads 0] getInst]]
  }
  set length 0
  set last ""
  while {[llength $flops] == 1} {
    set flop [lindex $flops 0]
    if {[dict exists $on_chain [$flop getName]]} {
      lappend failures "scan flop [$flop getName] is on chain $bit and chain [dict get $on_chain [$flop getName]]"
      break
    }
    dict set on_chain [$flop getName] $bit
    if {[clock_port $flop] ne $clock} {
      lappend failures "chain $bit on $clock holds [$flop getName] on [clock_port $flop]"
    }
    incr length
    set last $flop
    set flops [scan_load [[$flop findITerm QN] getNet]]
  }
  if {[llength $flops] > 1} {
    lappend failures "chain $bit forks after [$last getName]"
  }
  if {$length == 0 || ![reaches_port [[$last findITerm QN] getNet] "scan_out\[$bit\]"]} {
    lappend failures "chain $bit is not closed from scan_in\[$bit\] to scan_out\[$bit\] ($length flops)"
  } elseif {[string match */stage1* [$last getName]]} {
    lappend failures "chain $bit ends on the synchronizer stage [$last getName]"
  }
  utl::info FLW 9603 "Chain $bit on $clock: $length flops"
}

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    expect {[dict exists $on_chain [$inst getName]]} "scan flop [$inst getName] is on no chain"
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain_flops [$inst getName]
  }
}
utl::info FLW 9604 "$scan_flops scan flops, [dict size $on_chain] on the top's chains"
foreach name $plain_flops {
  expect {[string match u_*_reset_sync*/* $name]} "flop $name has no scan twin and is no reset synchronizer stage"
}

# Slice chains pass through: scan_in[4s+c] reaches u_slice<s>/scan_in[c], and scan_out alike
foreach name [dict keys $slices] {
  regexp {(\d)$} $name -> slice
  for {set chain 0} {$chain < 4} {incr chain} {
    set bit [expr {4 * $slice + $chain}]
    set loads [through_buffers [[$block findBTerm "scan_in\[$bit\]"] getNet] forward]
    set pin_name "$name/scan_in\[$chain\]"
    expect {[llength $loads] == 1 && "[[[lindex $loads 0] getInst] getName]/[[[lindex $loads 0] getMTerm] getName]" eq $pin_name} \
      "scan_in\[$bit\] does not reach $pin_name alone"
    set driver [through_buffers [[$block findBTerm "scan_out\[$bit\]"] getNet] backward]
    set pin_name "$name/scan_out\[$chain\]"
    expect {$driver ne "NULL" && "[[$driver getInst] getName]/[[$driver getMTerm] getName]" eq $pin_name} \
      "scan_out\[$bit\] is not driven by $pin_name"
  }
}

# CLOCK GATES

# The eight slice gates sit at the centre, within 30 um of the clock pin along the strip
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
for {set slice 0} {$slice < 8} {incr slice} {
  set gate [$block findInst "u_slice_gate$slice/u_icg"]
  if {$gate eq "NULL"} {
    lappend failures "no clock gate u_slice_gate$slice/u_icg"
    continue
  }
  set box [$gate getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $clock_x)}]
  expect {$distance <= 30 * $dbu} [format "u_slice_gate%d is %.1f um from the clock pin" $slice [microns $distance]]
}

# UTILIZATION

# Cells and taps over the core outside the slices
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set free_area [expr {double([$core dx]) * [$core dy]}]
foreach slice [dict values $slices] {
  set box [$slice getBBox]
  set free_area [expr {$free_area - double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {100.0 * $cell_area / $free_area}]
utl::info FLW 9605 [format "Die %.3f x %.3f um, top cells %.0f um2, %.1f%% of the core outside the slices" \
  [microns [$die dx]] [microns [$die dy]] [expr {$cell_area / $dbu / $dbu}] $utilization]
expect {$utilization <= 60.0} [format "utilization outside the slices %.1f%% is over 60%%" $utilization]

# VERDICT

foreach failure $failures {
  puts "CHECK FAIL: $failure"
}
if {[llength $failures]} {
  utl::error FLW 9606 "[llength $failures] floorplan checks failed"
}
utl::info FLW 9607 "Floorplan checks passed"
