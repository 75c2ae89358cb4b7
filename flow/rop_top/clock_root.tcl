# CLOCK ROOT AND SLICE BRANCHES

# The tree builder would balance every top register against the slices'
# inner insertion delay through the slice gates, and put 900 ps into the
# top's tree. The gates are therefore taken off the clock while it builds the
# top's own tree (clock_root_detach, PRE_CTS_TCL). Afterwards
# (clock_root_attach, POST_CTS_TCL) a root buffer drives the top's tree and a
# line of buffers to each slice. Each gate stands at the end of its line, at
# the slice pin or the channel mouth, because busy leaves a slice about
# 550 ps after its clock pin and cannot reach a gate at the root within the
# cycle. The lines are padded to the latest slice, and whichever side is
# early, the top's tree or the slices, gets a delay line at the root.

source $::env(TOP_FLOW)/enable_cone.tcl

proc clock_root_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_root_xy {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc clock_root_detach {} {
  set ::clock_root_gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_slice_gate*/u_icg" [$inst getName]]} {
      lappend ::clock_root_gates [$inst getName]
      [$inst findITerm CLK] disconnect
    }
  }
  if {[llength $::clock_root_gates] != 8} {
    utl::error FLW 9601 "Found [llength $::clock_root_gates] slice gates, not 8"
  }
  utl::info FLW 9602 "Slice gates taken off the clock: [llength $::clock_root_gates]"
}

# A chain of buffers on net, each at the next point, driving the given loads
proc clock_root_line {net_name loads points cell prefix} {
  set index 0
  foreach point $points {
    set buffer_name ${prefix}_$index
    set new_net ${prefix}_net_$index
    insert_buffer -net $net_name -load_pins $loads -buffer_cell $cell \
      -location $point -buffer_name $buffer_name -net_name $new_net
    # The command may number the names it is given: the new net is the one
    # that now reaches the first load
    set load [lindex $loads 0]
    set slash [string last / $load]
    set inst [[ord::get_db_block] findInst [string range $load 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $load [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 9607 "No net reaches $load after insert_buffer"
    }
    set net_name [string map {\\ {}} [$net getName]]
    incr index
  }
  return $net_name
}

# Points every step um along a polyline, the first one step from its start
proc clock_root_points {corners step} {
  set points {}
  set carry 0.0
  for {set i 0} {$i < [llength $corners] - 1} {incr i} {
    lassign [lindex $corners $i] x1 y1
    lassign [lindex $corners [expr {$i + 1}]] x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set position [expr {$step - $carry}]
    while {$position < $length} {
      set fraction [expr {$position / $length}]
      lappend points [list [expr {$x1 + ($x2 - $x1) * $fraction}] [expr {$y1 + ($y2 - $y1) * $fraction}]]
      set position [expr {$position + $step}]
    }
    set carry [expr {$length - ($position - $step)}]
  }
  return $points
}

proc clock_root_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc clock_root_attach {step buffer_cell delay_cell inner_ps tolerance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm clk] getNet]
  set port_name [$port_net getName]

  # Root buffer at the pin, driving the top's tree; the gates join its net
  set root_loads {}
  foreach iterm [$port_net getITerms] {
    lappend root_loads [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  }
  set gate_x 0.0
  set gate_y 0.0
  foreach name $::clock_root_gates {
    lassign [clock_root_xy [[$block findInst $name] findITerm CLK]] x y
    set gate_x [expr {$gate_x + $x / 8.0}]
    set gate_y [expr {$gate_y + $y / 8.0}]
  }
  set root_net [clock_root_line $port_name $root_loads [list [list $gate_x $gate_y]] $buffer_cell clock_root]
  foreach name $::clock_root_gates {
    [[$block findInst $name] findITerm CLK] connect [$block findNet $root_net]
  }

  # Geometry of the channels from the placed slices
  set strip_top 1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rop_slice"} continue
    set box [$inst getBBox]
    dict set slice_box [$inst getName] [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    set strip_top [expr {min($strip_top, [$box yMin] / double($dbu))}]
  }
  lassign [dict get $slice_box u_slice0] x1 y1 x2 y2
  lassign [dict get $slice_box u_slice4] u1 row_gap_top
  set row_gap [expr {($y2 + $row_gap_top) / 2.0}]
  set mouths {}
  foreach left {0 1 2} {
    set right [expr {$left + 1}]
    dict set mouths $left [expr {([lindex [dict get $slice_box u_slice$left] 2] + [lindex [dict get $slice_box u_slice$right] 0]) / 2.0}]
  }
  # The channel under each upper slice's pins, and the mouth that holds its gate: GATE_SLICES,
  # in the form of MOUTH_SLICES, and by default the mouth of its link stage (MOUTH_SLICES, as
  # regions.tcl reads it)
  set slice_pin_mouth {4 0 5 1 6 1 7 2}
  set served [expr {[info exists ::env(MOUTH_SLICES)] ? $::env(MOUTH_SLICES) : "0 4 5, 1 2, 3 7 6"}]
  if {[info exists ::env(GATE_SLICES)] && $::env(GATE_SLICES) ne ""} {
    set served $::env(GATE_SLICES)
  }
  set slice_mouth {}
  foreach mouth_index {0 1 2} slices_served [split $served ,] {
    foreach slice $slices_served {
      dict set slice_mouth $slice $mouth_index
    }
  }
  set lane_y [expr {$strip_top - 3.0}]

  # Each gate moves to the end of its line in the strip: under its slice's
  # pin for the lower row, at the channel mouth for the upper row. The line
  # of buffers from the root reaches its clock input, and one buffer beside
  # the gate drives the slice pin.
  foreach name $::clock_root_gates {
    regexp {u_slice_gate([0-7])} $name -> slice
    set gate [$block findInst $name]
    set pin_iterm [[$block findInst u_slice$slice] findITerm clk]
    lassign [clock_root_xy $pin_iterm] tx ty
    if {$slice < 4} {
      set end [list $tx $lane_y]
    } else {
      set end [list [dict get $mouths [dict get $slice_mouth $slice]] $lane_y]
    }
    set corners [list [list $gate_x $gate_y] [list $gate_x $lane_y] $end]
    set points [clock_root_points $corners $step]
    dict set line_end $slice $end
    lassign $end ex ey
    $gate setLocation [clock_root_um $ex] [clock_root_um [expr {$ey - 2.0}]]
    $gate setPlacementStatus PLACED
    # The gate's enable logic joins it, since busy leaves the slice late in the cycle: left where
    # placement put it in the mouth's region, route 5's first global route missed setup by 25 ps
    # at u_slice_gate7
    set cone [enable_cone $name [list "u_link$slice/*" "u_slice_gate$slice/*"]]
    foreach cell_name $cone {
      set cell [$block findInst $cell_name]
      $cell setLocation [clock_root_um $ex] [clock_root_um [expr {$ey - 4.0}]]
      $cell setPlacementStatus PLACED
    }
    utl::info FLW 9610 "Enable of u_slice_gate$slice: [llength $cone] cells moved beside it"
    clock_root_line $root_net [list [string map {\\ {}} $name]/CLK] $points $buffer_cell clock_line$slice
    # One buffer beside the gate drives the slice pin. A gate at another mouth than the channel
    # under its slice's pins first drives a line along the strip to that channel.
    set slice_points {}
    if {$slice >= 4 && [dict get $slice_mouth $slice] != [dict get $slice_pin_mouth $slice]} {
      set pin_x [dict get $mouths [dict get $slice_pin_mouth $slice]]
      set slice_points [clock_root_points [list $end [list $pin_x $ey]] $step]
      lappend slice_points [list $pin_x [expr {$ey + 1.0}]]
    } else {
      lappend slice_points [list $ex [expr {$ey + 1.0}]]
    }
    set gclk [$gate findITerm GCLK]
    clock_root_line [string map {\\ {}} [[$gclk getNet] getName]] [list u_slice$slice/clk] \
      $slice_points $buffer_cell clock_slice$slice
  }
  detailed_placement
  estimate_parasitics -placement

  # Pad the early lines to the latest slice, a delay cell at a time
  set pads 0
  while {1} {
    set latest -1e9
    set earliest 1e9
    foreach slice {0 1 2 3 4 5 6 7} {
      set a [clock_root_arrival u_slice$slice/clk]
      set latest [expr {max($latest, $a)}]
      if {$a < $earliest} {
        set earliest $a
        set early_slice $slice
      }
    }
    if {$latest - $earliest < 2 * $tolerance || $pads >= 64} break
    set gate_name u_slice_gate$early_slice/u_icg
    set clk_iterm [[$block findInst $gate_name] findITerm CLK]
    clock_root_line [string map {\\ {}} [[$clk_iterm getNet] getName]] [list $gate_name/CLK] \
      [list [dict get $line_end $early_slice]] $delay_cell clock_pad${early_slice}_$pads
    estimate_parasitics -placement
    incr pads
  }
  utl::info FLW 9603 [format "Slice pins within %.1f ps after %d pad cells" [expr {$latest - $earliest}] $pads]

  # The branches of the top's tree and of the slices, for clock_root_balance_mean once the top's
  # clock groups are level (cts_post.tcl)
  set top_loads $root_loads
  set gate_pins {}
  foreach iterm [[$block findNet $root_net] getITerms] {
    set pin_name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin_name ni $top_loads} {
      lappend gate_pins $pin_name
    }
  }
  set ::clock_root_state [dict create top_net $root_net slice_net $root_net top_loads $top_loads \
    gate_pins $gate_pins x $gate_x y $gate_y inner $inner_ps delays 0]

  # The lines, pads and delays are clock nets for the router's layers
  foreach net [$block getNets] {
    if {[string match clock_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }

  # The upper row's slices take their clock from a buffer at the channel mouth, up some 95 um of
  # channel where no cell may stand. On minimum-width wires those nets reached the slice pins
  # with 135 to 207 ps of slew at SS against 23 ps in the lower row, and the slices' trees
  # then ran 20 to 30 ps later than their pin arrival said (run record rop_top route 3). They
  # are routed at twice the width and spacing on M3, M4, M6 and M7. M5 keeps the default rule:
  # the slice's clock pin is a 24 nm M5 stub among its other pins, and a double-width M5 wire
  # onto it left 16 router violations (non-rectangular M5 and spacing) at the four pins through
  # every pass (route 6).
  if {[$block findNonDefaultRule CLOCK_LINE_2W2S] eq "NULL"} {
    create_ndr -name CLOCK_LINE_2W2S -spacing {M3:M4 *2 M6:M7 *2} -width {M3:M4 *2 M6:M7 *2}
  }
  foreach slice {4 5 6 7} {
    set slice_net [[[$block findInst u_slice$slice] findITerm clk] getNet]
    assign_ndr -ndr CLOCK_LINE_2W2S -net [$slice_net getName]
    utl::info FLW 9608 "Clock net [$slice_net getName] to u_slice$slice routed at twice the width and spacing"
  }
  detailed_placement
  estimate_parasitics -placement
}

# Delay cells at the root until the mean of the top's registers' arrivals is within tolerance
# of the slices' registers' mean: on the top's branch when the top is early, on the slices' when late.
# The slices' branch drives the eight lines' first wires, some 480 um, so its delay cells are the
# lines' own buffers.
proc clock_root_balance_mean {delay_cell slice_delay_cell tolerance} {
  dict with ::clock_root_state {
    while {1} {
      set slice_mean [clock_root_slice_target]
      set top_mean [clock_root_top_mean]
      set gap [expr {$slice_mean - $top_mean}]
      utl::info FLW 9604 [format "Top registers' mean at %.1f ps, slice registers' at %.1f ps" $top_mean $slice_mean]
      if {abs($gap) < $tolerance || $delays >= 64} break
      if {$gap > 0} {
        # The top's loads as they now stand: clock_groups.tcl may have put delay cells ahead of them
        set top_loads {}
        foreach iterm [[[ord::get_db_block] findNet $top_net] getITerms] {
          set pin_name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
          if {[$iterm isInputSignal] && $pin_name ni $gate_pins} {
            lappend top_loads $pin_name
          }
        }
        set top_net [clock_root_line $top_net $top_loads [list [list $x $y]] $delay_cell clock_delay_top_$delays]
      } else {
        set slice_net [clock_root_line $slice_net $gate_pins [list [list $x $y]] $slice_delay_cell \
          clock_delay_slices_$delays]
      }
      estimate_parasitics -placement
      incr delays
    }
  }
}

# Where the slices' registers are clocked, from their pins' mean arrival
proc clock_root_slice_target {} {
  set sum 0.0
  foreach slice {0 1 2 3 4 5 6 7} {
    set sum [expr {$sum + [clock_root_arrival u_slice$slice/clk]}]
  }
  return [expr {$sum / 8.0 + [dict get $::clock_root_state inner]}]
}

# Middle of the clock arrivals at the top's own clk registers, between the earliest and latest
proc clock_root_top_middle {} {
  set low 1e9
  set high -1e9
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne "clk"} continue
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [expr {($low + $high) / 2.0}]
}

# Mean clock arrival at the top's own clk registers
proc clock_root_top_mean {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne "clk"} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 9605 "No clk register at the top"
  }
  return [expr {$sum / $count}]
}

# Insertion delay of the slice from its clock pin to its latest register, as
# its slow Liberty view gives it
proc clock_root_slice_insertion {lib_file} {
  set text [read [set channel [open $lib_file]]]
  close $channel
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
    utl::error FLW 9606 "No max_clock_tree_path in $lib_file"
  }
  return $value
}
