set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set channel $::env(CHANNEL_WIDTH)
set strip_top [expr {$core_y1 + $::env(STRIP_HEIGHT)}]

# SLICES
# Lower row u_slice0..3 and upper row u_slice4..7, west to east. Columns 2 and 3 are mirrored, so
# that every pin group, at the east end of a slice's south edge, faces an inner channel.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rop_slice"} {
    lappend slices [$inst getName] $inst
  }
}
if {[dict size $slices] != 8} {
  error "expected eight rop_slice instances, found [dict size $slices]"
}
set master [[dict get $slices u_slice0] getMaster]
set slice_height [expr {[$master getHeight] / double($dbu)}]

# place_macro puts the pins on the tracks of their layers. Along x its legal positions repeat at
# the common multiple of the vertical pin layers' pitches, and a slice steps by that much.
set grid 1
foreach term [$master getMTerms] {
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [$box getTechLayer]
      if {[$layer getDirection] ne "VERTICAL"} continue
      set pitch [$layer getPitch]
      set a $grid
      set b $pitch
      while {$b} {
        set t [expr {$a % $b}]
        set a $b
        set b $t
      }
      set grid [expr {$grid / $a * $pitch}]
    }
  }
}
set grid [expr {$grid / double($dbu)}]

proc slice_box {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set slice_x1 {}
set slice_x2 {}
foreach row {0 1} {
  set target_x $core_x1
  set y [expr {$strip_top + $row * ($slice_height + $channel)}]
  foreach column {0 1 2 3} {
    set name u_slice[expr {4 * $row + $column}]
    set orient [expr {$column < 2 ? "R0" : "MY"}]
    set request [expr {$column == 0 ? $target_x : $target_x - $grid}]
    place_macro -macro_name $name -location [list $request $y] -orientation $orient
    lassign [slice_box [dict get $slices $name]] x1
    if {$column == 0} {
      set steps [expr {int(ceil(($target_x - $x1) / $grid - 1e-6))}]
    } else {
      set steps [expr {int(floor(($target_x - $x1) / $grid + 1e-6))}]
    }
    if {$steps != 0} {
      [dict get $slices $name] setPlacementStatus PLACED
      place_macro -macro_name $name -location [list [expr {$x1 + $steps * $grid}] $y] \
        -orientation $orient -exact -allow_overlap
    }
    lassign [slice_box [dict get $slices $name]] x1 y1 x2 y2
    if {$x2 > $core_x2 + 1e-6 || $y2 > $core_y2 + 1e-6} {
      error "$name at $x1 $y1 $x2 $y2 leaves the core"
    }
    dict set slice_x1 $column $x1
    dict set slice_x2 $column $x2
    set target_x [expr {$x2 + $channel}]
  }
}

# Channel mouths, where the upper row's buses enter the strip
set mouth {}
foreach channel_name {01 12 23} left {0 1 2} {
  dict set mouth $channel_name [expr {([dict get $slice_x2 $left] + [dict get $slice_x1 [expr {$left + 1}]]) / 2}]
}

# PINS
# Fragments enter on the west edge and AXI leaves on the east edge, both beside the strip. Ring,
# clock, reset and scan pins are on the south edge: each slice's chains at its channel mouth, the
# clocks, resets and test controls at the clock root, and the ring beside the ring node.
set strip_range "[expr {$core_y1 + 1}]-[expr {$strip_top - 1}]"
set_io_pin_constraint -region left:$strip_range -pin_names [get_ports {frag_*}]
set_io_pin_constraint -region right:$strip_range -pin_names [get_ports {axi_*}]

set slice_mouth {0 01 4 01 1 12 5 12 2 12 6 12 3 23 7 23}
foreach slice {0 1 2 3 4 5 6 7} {
  set chains {}
  for {set chain 0} {$chain < 4} {incr chain} {
    set bit [expr {4 * $slice + $chain}]
    lappend chains "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set x [dict get $mouth [dict get $slice_mouth $slice]]
  set_io_pin_constraint -region bottom:[expr {$x - 12}]-[expr {$x + 12}] -pin_names [get_ports $chains]
}

# The top's own clk chains are stitched by location from west to east, so their pins follow
set centre [dict get $mouth 12]
set_io_pin_constraint -region bottom:[expr {$centre - 20}]-[expr {$centre + 20}] \
  -pin_names [get_ports {clk rst_n test_mode scan_en scan_in[33] scan_out[33]}]
set_io_pin_constraint -region bottom:[expr {[dict get $mouth 01] - 40}]-[expr {[dict get $mouth 01] - 15}] \
  -pin_names [get_ports {scan_in[32] scan_out[32]}]
set_io_pin_constraint -region bottom:[expr {[dict get $mouth 23] + 15}]-[expr {[dict get $mouth 23] + 40}] \
  -pin_names [get_ports {scan_in[34] scan_out[34]}]
set_io_pin_constraint -region bottom:[expr {$centre + 20}]-[expr {$centre + 85}] \
  -pin_names [get_ports {ring_* scan_in[35] scan_out[35]}]

place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks

# The flow's pin step runs again in placement. With the pins fixed and their constraints
# cleared it finds nothing to move.
clear_io_pin_constraints
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
