set ::eco_wires_file [file normalize [info script]]

# WIRE CODEC

# A wire as a list of steps that eco_wires_encode replays. Junction ids are those of the source
# wire; the encoder maps them to its own.
proc eco_wires_decode {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {1} {
    set op [$decoder next]
    switch $op {
      0 {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      1 {
        lappend steps [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] \
                         [$decoder getWireType]]
      }
      4 {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      }
      5 {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      }
      6 {
        lappend steps [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      }
      7 {
        lappend steps [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      }
      8 {
        # getRect takes references, which Tcl cannot pass, so the offsets are read from the
        # wire's own data
        set id [$decoder getJunctionId]
        lappend steps [list rect [$wire getData $id] [$wire getData [expr {$id + 1}]] \
                         [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
      }
      9 {
        lappend steps [list iterm [[$decoder getITerm] getName]]
      }
      10 {
        lappend steps [list bterm [[$decoder getBTerm] getName]]
      }
      11 {
        lappend steps [list rule [[[$decoder getRule] getNonDefaultRule] getName]]
      }
      12 {
        break
      }
      default {
        utl::error FLW 9850 "ECO wires: the wire of [[$wire getNet] getName] holds a step ($op) that is not copied"
      }
    }
  }
  return $steps
}

proc eco_wires_layer_rule {rule_name layer} {
  set rule [[ord::get_db_block] findNonDefaultRule $rule_name]
  if {$rule eq "NULL"} {
    set rule [[ord::get_db_tech] findNonDefaultRule $rule_name]
  }
  if {$rule eq "NULL"} {
    utl::error FLW 9851 "ECO wires: no non-default rule $rule_name"
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    utl::error FLW 9852 "ECO wires: rule $rule_name has nothing for [$layer getName]"
  }
  return $layer_rule
}

# Replaces the net's wire with the decoded steps
proc eco_wires_encode {net steps} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids {}
  set open {}
  lappend steps {end}
  foreach step $steps {
    set kind [lindex $step 0]

    # A path is begun once the next step shows whether it carries a rule
    if {$open ne ""} {
      lassign $open start type layer
      set rule {}
      if {$kind eq "rule"} {
        set rule [eco_wires_layer_rule [lindex $step 1] $layer]
      }
      if {[string is integer $start]} {
        set start [dict get $ids $start]
      }
      $encoder newPath $start $type {*}$rule
      set open {}
      if {$kind eq "rule"} continue
    }

    switch $kind {
      path {
        lassign $step - layer_name type
        set layer [$tech findLayer $layer_name]
        set open [list $layer $type $layer]
      }
      junction {
        lassign $step - value layer_name type
        set open [list $value $type [$tech findLayer $layer_name]]
      }
      point {
        lassign $step - id x y extension
        if {$extension eq ""} {
          dict set ids $id [$encoder addPoint $x $y]
        } else {
          dict set ids $id [$encoder addPoint $x $y $extension]
        }
      }
      via {
        lassign $step - id name
        dict set ids $id [$encoder addVia [$block findVia $name]]
      }
      tech_via {
        lassign $step - id name
        dict set ids $id [$encoder addTechVia [$tech findVia $name]]
      }
      rect {
        $encoder addRect {*}[lrange $step 1 4]
      }
      iterm {
        $encoder addITerm [$block findITerm [lindex $step 1]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $step 1]]
      }
      rule {
        utl::error FLW 9853 "ECO wires: a rule without a path on [$net getName]"
      }
    }
  }
  $encoder end
}

# Segments, vias and patches of decoded steps, without rules, order or junction ids
proc eco_wires_shapes {steps} {
  set shapes {}
  set layer ""
  set last {}
  foreach step $steps {
    switch [lindex $step 0] {
      path {
        set layer [lindex $step 1]
        set last {}
      }
      junction {
        set layer [lindex $step 2]
        set last {}
      }
      point {
        set here [lrange $step 2 end]
        if {$last ne "" && [lrange $last 0 1] ne [lrange $here 0 1]} {
          lappend shapes [list segment $layer {*}[lsort [list $last $here]]]
        }
        set last $here
      }
      via - tech_via {
        lappend shapes [list via [lindex $step 2] [lrange $last 0 1]]
      }
      rect {
        lappend shapes [list rect $layer [lrange $last 0 1] {*}[lrange $step 1 4]]
      }
    }
  }
  return [lsort -unique $shapes]
}

# Decoded wires of every routed signal net, by name
proc eco_wires_snapshot {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set wires [$net getName] [eco_wires_decode [$net getWire]]
    }
  }
  return $wires
}

proc eco_wires_changed {before skip} {
  set after [eco_wires_snapshot]
  set changed {}
  foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    if {$name in $skip} continue
    if {![dict exists $before $name] || ![dict exists $after $name]
        || [dict get $before $name] ne [dict get $after $name]} {
      lappend changed $name
    }
  }
  return $changed
}

# ROUTER OPTIONS

# The flow's own options for detailed_route. -repair_pdn_vias is left out, since it edits the power
# grid, and the passes end at ECO_WIRES_END_ITERATION (2 by default): up to the third pass the
# router rips up only nets that have no wire, later ones may move any net near a fault.
proc eco_wires_route_options {report} {
  set options [list -output_drc $report -verbose 1]
  foreach {variable flag takes_value} {
    dbProcessNode -db_process_node 1
    OR_SEED -or_seed 1
    OR_K -or_k 1
    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    DISABLE_VIA_GEN -disable_via_gen 0
  } {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} continue
    if {$takes_value} {
      lappend options $flag $::env($variable)
    } elseif {$::env($variable) eq "1"} {
      lappend options $flag
    }
  }
  set end 2
  if {[info exists ::env(ECO_WIRES_END_ITERATION)]} {
    set end $::env(ECO_WIRES_END_ITERATION)
  }
  lappend options -droute_end_iter $end
  return $options
}

# WINDOW

proc eco_wires_merge {box x1 y1 x2 y2} {
  if {$box eq ""} {
    return [list $x1 $y1 $x2 $y2]
  }
  lassign $box a1 b1 a2 b2
  return [list [expr {min($a1, $x1)}] [expr {min($b1, $y1)}] [expr {max($a2, $x2)}] [expr {max($b2, $y2)}]]
}

proc eco_wires_overlaps {box x1 y1 x2 y2} {
  lassign $box a1 b1 a2 b2
  return [expr {$x1 <= $a2 && $x2 >= $a1 && $y1 <= $b2 && $y2 >= $b1}]
}

# Pins and route guides of the nets, ECO_WIRES_MARGIN um (10 by default) around them, in DBU
proc eco_wires_window {nets} {
  set box {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      set box [eco_wires_merge $box [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    }
    foreach bterm [$net getBTerms] {
      set pin [$bterm getBBox]
      set box [eco_wires_merge $box [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    }
    foreach guide [$net getGuides] {
      set area [$guide getBox]
      set box [eco_wires_merge $box [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
    }
  }
  set margin 10.0
  if {[info exists ::env(ECO_WIRES_MARGIN)]} {
    set margin $::env(ECO_WIRES_MARGIN)
  }
  set margin [ord::microns_to_dbu $margin]
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

proc eco_wires_steps_box {steps} {
  set box {}
  foreach step $steps {
    if {[lindex $step 0] eq "point"} {
      lassign $step - - x y
      set box [eco_wires_merge $box $x $y $x $y]
    }
  }
  return $box
}

# Cells, nets and power shapes that do not reach the window are taken out of the scratch copy.
# What reaches it stays whole, so that no cut end makes a fault of its own: a held net keeps the
# cells on its pins too, else its wire ends on bare vias at its far pins. On the scratch copy of
# route 9's fifth ECO try (34 nets, a window of 356 x 134 um), the router's first pass had found
# 4,370 faults at 60% of its work with those cells taken out, and 495 with them kept.
proc eco_wires_crop {window keep wires} {
  set block [ord::get_db_block]

  # A held net without a wire would be routed, so it goes too
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {$name in $keep} {
      dict set held $name 1
      continue
    }
    if {[dict exists $wires $name]} {
      set box [eco_wires_steps_box [dict get $wires $name]]
      if {$box ne "" && [eco_wires_overlaps $window {*}$box]} {
        dict set held $name 1
      }
    }
  }

  set cells 0
  set far 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[eco_wires_overlaps $window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
    set on_held 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [dict exists $held [$net getName]]} {
        set on_held 1
        break
      }
    }
    if {$on_held} {
      incr far
      continue
    }
    odb::dbInst_destroy $inst
    incr cells
  }

  set nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $held [$net getName]]} continue
    odb::dbNet_destroy $net
    incr nets
  }

  set shapes 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![eco_wires_overlaps $window [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
          odb::dbSBox_destroy $sbox
          incr shapes
        }
      }
    }
  }
  utl::info FLW 9854 "ECO wires: scratch copy without $cells cells, $nets nets and $shapes power shapes outside the window; $far cells outside it kept on held nets"
}

# Rules that widen no layer are taken off the held nets in the scratch copy, which brings their
# pin pieces back to the default spacing they were routed at. Rules that widen a layer stay: the
# reader takes every wire at the default width, and only the rule's spacing then keeps new wires
# clear of the wide ones.
proc eco_wires_release_rules {keep} {
  set tech [ord::get_db_tech]
  set released 0
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getName] in $keep} continue
    set widens 0
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
        set widens 1
      }
    }
    if {!$widens} {
      $net setNonDefaultRule NULL
      incr released
    }
  }
  return $released
}

# Wires on a rule that widens a layer are read back at the default width, so a new wire could
# pass as close to a wide clock line as to a thin one (route 7: three M4 spacing faults against
# clock_slice7's line in channel 23, seen only by sign-off). Each wide segment in the window gets
# an obstruction of its true outline in the scratch copy.
proc eco_wires_wide_obstructions {window keep} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set count 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getName] in $keep || [$net getWire] eq "NULL"} continue
    set layer ""
    set rule_name ""
    set last {}
    foreach step [eco_wires_decode [$net getWire]] {
      switch [lindex $step 0] {
        path {
          set layer [$tech findLayer [lindex $step 1]]
          set rule_name ""
          set last {}
        }
        junction {
          set layer [$tech findLayer [lindex $step 2]]
          set rule_name ""
          set last {}
        }
        rule {
          set rule_name [lindex $step 1]
        }
        point {
          set here [lrange $step 2 3]
          set width [eco_wires_rule_width $rule_name $layer]
          if {$width > 0 && $last ne "" && $last ne $here} {
            set half [expr {$width / 2}]
            lassign $last x1 y1
            lassign $here x2 y2
            set box [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                       [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
            if {[eco_wires_overlaps $window {*}$box]} {
              odb::dbObstruction_create $block $layer {*}$box
              incr count
            }
          }
          set last $here
        }
        via - tech_via {
          # The path goes on from the via's position on its other layer
          if {[lindex $step 0] eq "via"} {
            set via [$block findVia [lindex $step 2]]
          } else {
            set via [$tech findVia [lindex $step 2]]
          }
          if {[[$via getBottomLayer] getName] eq [$layer getName]} {
            set layer [$via getTopLayer]
          } else {
            set layer [$via getBottomLayer]
          }
        }
      }
    }
  }
  return $count
}

# Width that a rule gives a layer where it is wider than the default, else 0
proc eco_wires_rule_width {rule_name layer} {
  if {$rule_name eq ""} {
    return 0
  }
  set rule [[ord::get_db_block] findNonDefaultRule $rule_name]
  if {$rule eq "NULL"} {
    set rule [[ord::get_db_tech] findNonDefaultRule $rule_name]
  }
  if {$rule eq "NULL"} {
    return 0
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL" || [$layer_rule getWidth] <= [$layer getWidth]} {
    return 0
  }
  return [$layer_rule getWidth]
}

# SCRATCH SESSION

# Markers of the router's report that name a rerouted net, the others in the window and those
# outside it. A marker that names no rerouted net lies on held wiring, which the scratch copy only
# changes by the crop: a held wire whose cell was taken out ends on a bare via, which breaks the
# minimum area of M1 and M2.
proc eco_wires_count_markers {report window names} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  # The database and the report both escape a bus bit's brackets (r_data\[383\]): compare the
  # names without the escapes. Route 9's ECO counted a spacing fault of r_data\[383\] against a
  # slice as held wiring, and sign-off found it.
  set plain [lmap name $names {string map {\\ {}} $name}]
  set ours 0
  set near 0
  set far 0
  foreach {- sources x1 y1 x2 y2} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    set named 0
    foreach source [split [string trim $sources]] {
      if {[string match net:* $source] && [string map {\\ {}} [string range $source 4 end]] in $plain} {
        set named 1
      }
    }
    set box [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]
    if {$named} {
      incr ours
    } elseif {[eco_wires_overlaps $window {*}$box]} {
      incr near
    } else {
      incr far
    }
  }
  return [list $ours $near $far]
}

# Runs in the scratch session: reads the copy, crops it, routes the nets and writes their wires
proc eco_wires_scratch {} {
  read_db $::env(ECO_WIRES_DB)
  set block [ord::get_db_block]
  set names $::env(ECO_WIRES_NETS)
  set window $::env(ECO_WIRES_WINDOW)

  set wires [eco_wires_snapshot]
  eco_wires_crop $window $names $wires
  set wide [eco_wires_wide_obstructions $window $names]
  utl::info FLW 9872 "ECO wires: $wide wide clock segments held by obstructions of their true width"
  set released [eco_wires_release_rules $names]
  utl::info FLW 9855 "ECO wires: spacing rules of $released held nets released in the scratch copy"

  # Held nets lose their route guides: the router rips up no net without guides, and guides cut
  # by the window fail its check that every pin is visited
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getName] ni $names} {
      $net clearGuides
    }
  }
  set held [eco_wires_snapshot]
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  detailed_route {*}[eco_wires_route_options $::env(ECO_WIRES_REPORT)]
  lassign [eco_wires_count_markers $::env(ECO_WIRES_REPORT) $window $names] ours near far
  utl::info FLW 9871 "ECO wires: [drt::detailed_route_num_drvs] router markers: $ours on the rerouted nets, $near on held wiring in the window, $far outside it"
  if {$ours != 0} {
    utl::error FLW 9856 "ECO wires: $ours routing violations on the rerouted nets, see $::env(ECO_WIRES_REPORT)"
  }

  # Held wires keep their shapes; the router may still rewrite a net's rules. A held net that the
  # router moved is taken with the rerouted ones when it is a signal net with a wire and no marker:
  # the crop keeps every net that reaches the window whole, and the copy back checks that its new
  # wire stays inside the window. On the slice's first ECO with an added buffer, the router moved
  # one signal net beside it (net5755, 14 pins), which left no marker.
  set moved {}
  foreach name [dict keys $held] {
    if {$name in $names} continue
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 9857 "ECO wires: the router took the wire of held net $name"
    }
    if {[eco_wires_shapes [eco_wires_decode [$net getWire]]] ne [eco_wires_shapes [dict get $held $name]]} {
      if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
        utl::error FLW 9857 "ECO wires: the router moved held net $name"
      }
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} {
    lassign [eco_wires_count_markers $::env(ECO_WIRES_REPORT) $window [concat $names $moved]] ours near far
    if {$ours != 0} {
      utl::error FLW 9856 "ECO wires: $ours routing violations on the rerouted and moved nets, see $::env(ECO_WIRES_REPORT)"
    }
    utl::info FLW 9873 "ECO wires: [llength $moved] held signal nets moved by the router, taken with the new wires: [join $moved {, }]"
  }

  set routed {}
  foreach name [concat $names $moved] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      utl::error FLW 9858 "ECO wires: $name has no wire after routing"
    }
    dict set routed $name [eco_wires_decode $wire]
  }
  set channel [open $::env(ECO_WIRES_STEPS) w]
  puts $channel $routed
  close $channel
}

# REROUTE

# Reroutes the named nets on the loaded database and changes no other wire. A new router session
# does not read a routed database as the router left it: the reader drops the taper marks of nets
# on a non-default rule, so the pin pieces of every net on a CTS_NDR rule come back under the
# rule's double spacing, are reported against pins, rails and neighbours, and get rewritten. The
# nets are therefore routed in a scratch session on a cropped copy, and only their new wires come
# back into the loaded database.
proc eco_reroute_nets {names} {
  # A scratch session that came to this point would start another one
  if {[info exists ::env(ECO_WIRES_DB)]} {
    utl::error FLW 9870 "ECO wires: eco_reroute_nets called inside a scratch session"
  }
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 9859 "ECO wires: no net $name"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      utl::error FLW 9860 "ECO wires: $name is a supply net"
    }
    # The router leaves a net without route guides alone
    if {[llength [$net getGuides]] == 0} {
      utl::error FLW 9861 "ECO wires: $name has no route guides"
    }
    lappend nets $net
  }
  set window [eco_wires_window $nets]
  utl::info FLW 9862 [format "ECO wires: %d nets rerouted in a window of %.1f x %.1f um at (%.1f %.1f)" \
    [llength $names] [ord::dbu_to_microns [expr {[lindex $window 2] - [lindex $window 0]}]] \
    [ord::dbu_to_microns [expr {[lindex $window 3] - [lindex $window 1]}]] \
    [ord::dbu_to_microns [lindex $window 0]] [ord::dbu_to_microns [lindex $window 1]]]

  # Scratch copy and session
  set before [eco_wires_snapshot]
  set folder $::env(OBJECTS_DIR)/eco_wires
  file mkdir $folder
  write_db $folder/scratch.odb
  set script $folder/scratch.tcl
  set channel [open $script w]
  puts $channel "source $::eco_wires_file"
  puts $channel "eco_wires_scratch"
  close $channel
  set ::env(ECO_WIRES_NETS) $names
  set ::env(ECO_WIRES_WINDOW) $window
  set ::env(ECO_WIRES_STEPS) $folder/wires.tcl
  set ::env(ECO_WIRES_REPORT) $::env(REPORTS_DIR)/eco_wires_drc.rpt
  file delete $folder/wires.tcl
  set threads 1
  if {[info exists ::env(NUM_CORES)]} {
    set threads $::env(NUM_CORES)
  }
  set log $::env(LOG_DIR)/eco_wires_scratch.log
  set ::env(ECO_WIRES_DB) $folder/scratch.odb
  set failed [catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $threads $script >& $log} message]
  unset ::env(ECO_WIRES_DB)
  if {$failed} {
    utl::error FLW 9863 "ECO wires: the scratch session failed, see $log: [lindex [split $message \n] 0]"
  }
  if {![file exists $folder/wires.tcl]} {
    utl::error FLW 9864 "ECO wires: the scratch session wrote no wires, see $log"
  }
  set channel [open $folder/wires.tcl]
  set routed [read $channel]
  close $channel

  # New wires, each read back as written
  dict for {name steps} $routed {
    set net [$block findNet $name]
    set box [eco_wires_steps_box $steps]
    if {![eco_wires_overlaps $window {*}$box] || [lindex $box 0] < [lindex $window 0]
        || [lindex $box 1] < [lindex $window 1] || [lindex $box 2] > [lindex $window 2]
        || [lindex $box 3] > [lindex $window 3]} {
      utl::error FLW 9865 "ECO wires: the new wire of $name leaves the window"
    }
    eco_wires_encode $net $steps
    if {[eco_wires_shapes [eco_wires_decode [$net getWire]]] ne [eco_wires_shapes $steps]} {
      utl::error FLW 9866 "ECO wires: the wire of $name was not copied exactly"
    }
  }

  foreach name $names {
    if {![dict exists $routed $name]} {
      utl::error FLW 9874 "ECO wires: $name came back without a wire"
    }
  }
  set all [dict keys $routed]
  set changed [eco_wires_changed $before $all]
  if {$changed ne ""} {
    utl::error FLW 9867 "ECO wires: [llength $changed] other nets changed, such as [lindex $changed 0]"
  }
  foreach name $all {
    if {[check_antennas -net $name] > 0} {
      utl::error FLW 9868 "ECO wires: $name breaks an antenna rule"
    }
  }
  utl::info FLW 9869 "ECO wires: [llength $names] nets rerouted and [expr {[llength $all] - [llength $names]}] moved with no routing violation, no other wire changed"
}
