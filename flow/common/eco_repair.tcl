# REPORTS

proc eco_capture {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

proc eco_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    utl::error FLW 9820 "ECO: no pin $name"
  }
  return $pin
}

proc eco_has_corner {corner} {
  return [expr {[lsearch -exact $::env(CORNERS) $corner] >= 0}]
}

# {pin limit slew} for each pin over its slew limit at a corner, in ps
proc eco_slew_violators {corner} {
  if {![eco_has_corner $corner]} {
    return {}
  }
  set found {}
  foreach line [split [eco_capture report_check_types -max_slew -violators -corner $corner] "\n"] {
    if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)} $line -> pin limit slew]} {
      lappend found [list $pin $limit $slew]
    }
  }
  return $found
}

proc eco_pin_slew {pin corner} {
  set text [eco_capture report_slews -corner $corner $pin]
  if {![regexp {\^\s*[-\d.]+:([-\d.]+)\s+v\s*[-\d.]+:([-\d.]+)} $text -> rise fall]} {
    utl::error FLW 9821 "ECO: no slew at [get_full_name $pin]: $text"
  }
  return [expr {max($rise, $fall)}]
}

proc eco_max_slew {pin_names corner} {
  set worst 0.0
  foreach name $pin_names {
    set worst [expr {max($worst, [eco_pin_slew [eco_pin $name] $corner])}]
  }
  return $worst
}

# {pin slew} for each register clock pin over the limit at a corner. Clock gates and hardened
# blocks are left out, as sign-off leaves them: they stand on the lines that the clock trim
# balances.
proc eco_clock_pins_over {corner limit} {
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set slew [eco_pin_slew $pin $corner]
    if {$slew > $limit} {
      lappend found [list [get_full_name $pin] $slew]
    }
  }
  return $found
}

proc eco_worst_slack {delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

proc eco_failing_endpoints {delay corner} {
  return [llength [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
                     -group_path_count 100000 -endpoint_path_count 1]]
}

proc eco_fast_slew_count {} {
  return [llength [eco_slew_violators fast]]
}

# Worst setup at SS, hold at FF, slew pins over their limit at SS and FF and register clock pins over
# ECO_CLOCK_SLEW_LIMIT at TT, as sign-off counts them in its own corner sessions
proc eco_figures {label} {
  set clock_pins 0
  if {[eco_has_corner typical]} {
    set clock_pins [llength [eco_clock_pins_over typical $::env(ECO_CLOCK_SLEW_LIMIT)]]
  }
  set figures [dict create setup [eco_worst_slack max slow] hold [eco_worst_slack min fast] \
                 slew_pins [llength [eco_slew_violators slow]] fast_slew_pins [eco_fast_slew_count] clock_pins $clock_pins]
  utl::info FLW 9810 [format "ECO %s: setup at SS %.1f ps (%d endpoints below 0), hold at FF %.1f ps (%d endpoints below 0), %d pins over the slew limit at SS, %d at FF, %s clock pins over %s ps at TT" \
    $label [dict get $figures setup] [eco_failing_endpoints max slow] \
    [dict get $figures hold] [eco_failing_endpoints min fast] [dict get $figures slew_pins] \
    [dict get $figures fast_slew_pins] \
    [expr {[eco_has_corner typical] ? $clock_pins : "untimed"}] $::env(ECO_CLOCK_SLEW_LIMIT)]
  return $figures
}

# The routed database may not miss anything that the swapped one met
proc eco_check_figures {before after} {
  set worse {}
  foreach {key limit} {setup 0.0 hold 0.0} {
    if {[dict get $after $key] < $limit && [dict get $after $key] < [dict get $before $key]} {
      lappend worse "$key [format %.1f [dict get $after $key]] ps"
    }
  }
  foreach key {slew_pins fast_slew_pins clock_pins} {
    if {[dict get $after $key] > [dict get $before $key]} {
      lappend worse "$key [dict get $after $key]"
    }
  }
  if {$worse ne ""} {
    utl::error FLW 9837 "ECO: the routed database is worse than before its repairs: [join $worse {, }]"
  }
}

# SWAPS

# The flavour swaps that flow/common/eco.tcl chose, on the database as read
proc eco_apply_swaps {file_name} {
  set block [ord::get_db_block]
  set swaps [open $file_name]
  set count 0
  while {[gets $swaps line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      utl::error FLW 9805 "ECO swap $line names no cell or master"
    }
    $inst swapMaster $master
    incr count
  }
  close $swaps
  utl::info FLW 9806 "ECO: $count cells swapped"
}

# SIZING

proc eco_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Stronger masters of a cell in its own flavour, weakest first (BUFx8 gives BUFx10 to BUFx24)
proc eco_stronger {master_name} {
  set form {^(.+?)x(\d+)(?:p(\d+))?(f?)_ASAP7_75t_(SL|L|R)$}
  if {![regexp $form $master_name -> stem whole fraction suffix flavour]} {
    return {}
  }
  set drive [expr {$whole + ($fraction eq "" ? 0 : "0.$fraction")}]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp $form $name -> other_stem other_whole other_fraction other_suffix other_flavour]} continue
      if {$other_stem ne $stem || $other_flavour ne $flavour || [eco_dont_use $name]} continue
      if {[llength [get_lib_cells -quiet */$name]] == 0} continue
      set other_drive [expr {$other_whole + ($other_fraction eq "" ? 0 : "0.$other_fraction")}]
      if {$other_drive > $drive || ($other_drive == $drive && $other_suffix eq "f" && $suffix eq "")} {
        lappend found [list $name $other_drive $other_suffix]
      }
    }
  }
  return [lmap entry [lsort -real -index 1 [lsort -index 2 $found]] {lindex $entry 0}]
}

# Upsizes a cell one step at a time until every watched pin is at or below the target slew; a
# cell that no size brings there keeps its master
proc eco_upsize {inst pin_names target corner} {
  set original [$inst getMaster]
  foreach name [eco_stronger [$original getName]] {
    $inst swapMaster [[ord::get_db] findMaster $name]
    if {[eco_max_slew $pin_names $corner] <= $target} {
      utl::info FLW 9811 [format "ECO: %s from %s to %s" [$inst getName] [$original getName] $name]
      return 1
    }
  }
  $inst swapMaster $original
  return 0
}

proc eco_unique_name {prefix} {
  set block [ord::get_db_block]
  if {![info exists ::eco_serial]} {
    set ::eco_serial 0
  }
  while {[$block findInst ${prefix}_$::eco_serial] ne "NULL" || [$block findNet ${prefix}_$::eco_serial] ne "NULL"} {
    incr ::eco_serial
  }
  set name ${prefix}_$::eco_serial
  incr ::eco_serial
  return $name
}

proc eco_driver {pin} {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach other [get_pins -of_objects $net -filter "direction == output"] {
    return $other
  }
  return ""
}

# CLOCK SLEW

# A new buffer of the leaf driver's master, fed from the driver's own input net and placed at the
# centre of the given clock pins, takes them over. Their far end of the leaf wire is what sets
# their slew, and a stronger driver alone does not reach it.
proc eco_split_leaf {inst pin_names} {
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
    utl::warn FLW 9812 "ECO: clock driver [$inst getName] is no buffer, its pins are left over the limit"
    return 0
  }
  set name [eco_unique_name eco_clock]
  set buffer [odb::dbInst_create $block [$inst getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set x 0
  set y 0
  foreach pin_name $pin_names {
    set iterm [$block findITerm $pin_name]
    set location [[$iterm getInst] getLocation]
    set x [expr {$x + [lindex $location 0]}]
    set y [expr {$y + [lindex $location 1]}]
  }
  $buffer setLocation [expr {$x / [llength $pin_names]}] [expr {$y / [llength $pin_names]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$input getNet]
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    set iterm [$block findITerm $pin_name]
    $iterm disconnect
    $iterm connect $net
  }
  utl::info FLW 9813 "ECO: $name ([[$inst getMaster] getName]) beside [$inst getName] drives [join $pin_names {, }]"
  return 1
}

# Register clock pins over the limit at TT: the leaf driver is upsized, or else split
proc eco_repair_clock_slew {limit target} {
  set by_driver {}
  foreach entry [eco_clock_pins_over typical $limit] {
    lassign $entry pin_name slew
    set driver [eco_driver [eco_pin $pin_name]]
    if {$driver eq ""} {
      utl::error FLW 9814 "ECO: clock pin $pin_name has no driver"
    }
    dict lappend by_driver [get_full_name [get_cells -of_objects $driver]] $pin_name
    utl::info FLW 9815 [format "ECO: clock pin %s at %.1f ps at TT" $pin_name $slew]
  }
  set block [ord::get_db_block]
  dict for {driver_name pin_names} $by_driver {
    set inst [$block findInst $driver_name]
    if {![eco_upsize $inst $pin_names $target typical]} {
      eco_split_leaf $inst $pin_names
    }
  }
}

# SLEW AND LOAD

# Drivers of pins over their slew limit at SS or FF are upsized until those pins and the driver's
# own output are under the limit less ECO_SLEW_MARGIN percent at that corner; nets that no size
# mends go to repair_design. Only the pins that broke the limit are watched, since the slices'
# inputs have none. FF counts as well as SS: the slice rebuilt from a clean checkout at commit
# 50e39e6 passed every pin at SS (worst 315.6 ps) but sign-off found 16 pins of one BUFx10's
# 98-load net at up to 326.5 ps at FF against 320 ps.
proc eco_repair_slew {margin} {
  set left 0
  set block [ord::get_db_block]
  foreach corner {slow fast} {
    if {![eco_has_corner $corner]} continue
    set by_driver {}
    set targets {}
    foreach entry [eco_slew_violators $corner] {
      lassign $entry pin_name limit slew
      set pin [eco_pin $pin_name]
      set driver [eco_driver $pin]
      if {$driver eq "" || [get_cells -quiet -of_objects $driver] eq ""} continue
      set driver_name [get_full_name $driver]
      if {![dict exists $by_driver $driver_name]} {
        dict set by_driver $driver_name [list $driver_name]
      }
      if {$pin_name ne $driver_name} {
        dict lappend by_driver $driver_name $pin_name
      }
      set target [expr {$limit * (1.0 - $margin / 100.0)}]
      if {![dict exists $targets $driver_name] || $target < [dict get $targets $driver_name]} {
        dict set targets $driver_name $target
      }
      utl::info FLW 9840 [format "ECO: %s at %.1f ps at %s (limit %.1f ps)" $pin_name $slew \
        $corner $limit]
    }
    dict for {driver_name pin_names} $by_driver {
      set inst [sta::sta_to_db_inst [[eco_pin $driver_name] instance]]
      if {![eco_upsize $inst $pin_names [dict get $targets $driver_name] $corner]
          && ![eco_split_loads $driver_name [lrange $pin_names 1 end]]} {
        incr left
      }
    }
  }
  if {$left > 0} {
    set before [llength [$block getInsts]]
    repair_design -slew_margin $margin -cap_margin $margin -verbose
    utl::info FLW 9816 "ECO: repair_design on $left nets that upsizing left, [expr {[llength [$block getInsts]] - $before}] cells added"
  }
}

# SLICE INPUTS

# A hardened block's timing view gives each input a scalar setup and hold figure, taken with the
# constraint set's BUFx2 at the pin, so the top's own timing does not see the slew with which a
# top net reaches the pin, although the block's first cells slow down with it. On route 9 of the
# top the scan inputs of the upper slices arrived at 285 to 315 ps at SS after some 100 um of wire
# up a channel, and flat timing missed setup behind them by up to 26.2 ps. Their drivers stand at
# the channel's foot, and no size brings the pins under 120 ps (BUFx24: 165 to 217 ps), so each
# driver of a block input pin that matches ECO_BLOCK_INPUT_PINS and is over the limit at SS takes
# the first size that meets it or else the size that gives the least slew. No buffer is added,
# since the pins stand at the channels. ECO_BLOCK_INPUT_LARGEST caps the drive strength tried: on
# route 9 the sizes above BUFx12 took at most 8 ps more off these pins' slew, for twice the width,
# and the wider a cell, the further it moves when it is legalized.
proc eco_upsize_least_slew {inst pin_names limit corner} {
  set original [$inst getMaster]
  set best_master $original
  set best_slew [eco_max_slew $pin_names $corner]
  set start $best_slew
  set largest 0
  if {[info exists ::env(ECO_BLOCK_INPUT_LARGEST)] && $::env(ECO_BLOCK_INPUT_LARGEST) ne ""} {
    set largest $::env(ECO_BLOCK_INPUT_LARGEST)
  }
  foreach name [eco_stronger [$original getName]] {
    if {$largest > 0 && [regexp {x(\d+)(?:p(\d+))?f?_ASAP7} $name -> whole fraction]
        && $whole + ($fraction eq "" ? 0 : "0.$fraction") > $largest} {
      break
    }
    set master [[ord::get_db] findMaster $name]
    $inst swapMaster $master
    set slew [eco_max_slew $pin_names $corner]
    if {$slew < $best_slew} {
      set best_slew $slew
      set best_master $master
    }
    if {$slew <= $limit} break
  }
  $inst swapMaster $best_master
  if {$best_master ne $original} {
    utl::info FLW 9845 [format "ECO: %s from %s to %s, %s from %.1f to %.1f ps at SS" [$inst getName] \
      [$original getName] [$best_master getName] [join $pin_names {, }] $start $best_slew]
    return 1
  }
  return 0
}

proc eco_repair_block_input_slew {patterns limit} {
  if {![eco_has_corner slow]} {
    utl::error FLW 9846 "ECO: block input slews need the slow corner"
  }
  set block [ord::get_db_block]
  set by_driver {}
  set matched 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
      set pin_name [$inst getName]/[[$iterm getMTerm] getName]
      set wanted 0
      foreach pattern $patterns {
        if {[string match $pattern $pin_name]} {
          set wanted 1
        }
      }
      if {!$wanted} continue
      incr matched
      if {[eco_pin_slew [eco_pin $pin_name] slow] <= $limit} continue
      set driver [eco_driver [eco_pin $pin_name]]
      if {$driver eq "" || [get_cells -quiet -of_objects $driver] eq ""} {
        utl::error FLW 9847 "ECO: block input $pin_name has no cell driver"
      }
      dict lappend by_driver [get_full_name $driver] $pin_name
    }
  }
  if {$matched == 0} {
    utl::error FLW 9848 "ECO: no block input pin matches $patterns"
  }
  set upsized 0
  dict for {driver_name pin_names} $by_driver {
    set inst [sta::sta_to_db_inst [[eco_pin $driver_name] instance]]
    incr upsized [eco_upsize_least_slew $inst $pin_names $limit slow]
  }
  utl::info FLW 9849 [format "ECO: %d block input pins matched, %d drivers over %.0f ps at SS, %d upsized" \
    $matched [dict size $by_driver] $limit $upsized]
}

# The loads over the limit that no driver size mends are handed to a new BUFx8 at their centre,
# the driver keeping the rest: on the slice rebuilt at commit 50e39e6 the 16 far loads of a
# BUFx10's 98-load net stayed at 320.8 to 326.5 ps at FF with its strongest size, and the flow's
# repair_design added a buffer elsewhere on the net that left them as they were
proc eco_split_loads {driver_name pin_names} {
  if {[llength $pin_names] == 0} {
    return 0
  }
  set block [ord::get_db_block]
  set net [get_nets -of_objects [eco_pin $driver_name]]
  set x 0.0
  set y 0.0
  foreach pin_name $pin_names {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      return 0
    }
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
      set location [[$iterm getInst] getLocation]
      lassign $location px py
    }
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [llength $pin_names]
  set location [list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]]
  set name [eco_unique_name eco_split]
  insert_buffer -net [get_full_name $net] -load_pins $pin_names -buffer_cell BUFx8_ASAP7_75t_L \
    -location $location -buffer_name $name -net_name ${name}_net
  utl::info FLW 9841 [format "ECO: %d loads of %s over their slew limit behind %s at (%.1f %.1f)" \
    $count [get_full_name $net] $name {*}$location]
  return 1
}

# HOLD

# Each endpoint under the hold margin gets buffers in front of it, one at a time, while its own
# setup slack stays at or above the setup margin
proc eco_repair_hold {margin setup_margin buffer_cell most} {
  set block [ord::get_db_block]
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 \
                  -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  set added 0
  foreach end_name $ends {
    set pin [eco_pin $end_name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      utl::warn FLW 9817 "ECO: hold endpoint $end_name is a port, left as it is"
      continue
    }
    set location [[$iterm getInst] getLocation]
    set x [ord::dbu_to_microns [lindex $location 0]]
    set y [ord::dbu_to_microns [lindex $location 1]]
    for {set count 0} {$count < $most && [get_property $pin slack_min] < $margin} {incr count} {
      set slack [get_property $pin slack_min]
      # insert_buffer appends a number to the names given
      insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location [list $x $y] \
        -buffer_name eco_hold_ -net_name eco_hold_net_
      set buffer [get_cells -quiet -of_objects [eco_driver $pin]]
      if {[llength $buffer] != 1 || ![string match eco_hold_* [get_full_name $buffer]]} {
        utl::error FLW 9818 "ECO: no hold buffer before $end_name after insert_buffer"
      }
      set name [get_full_name $buffer]
      if {[get_property $pin slack_max] < $setup_margin} {
        # remove_buffers with no cell would take out every buffer in the design
        remove_buffers $buffer
        utl::warn FLW 9819 [format "ECO: %s left at %.1f ps of hold, another buffer would break its setup" $end_name $slack]
        break
      }
      incr added
      utl::info FLW 9822 [format "ECO: %s (%s) before %s, hold %.1f to %.1f ps" $name $buffer_cell $end_name \
        $slack [get_property $pin slack_min]]
    }
  }
  utl::info FLW 9823 "ECO: $added hold buffers"
}

# PLACEMENT AND ROUTING

proc eco_snapshot {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Cells added or given another master since the snapshot; a removed cell stops the ECO
proc eco_changes {snapshot} {
  set changed {}
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name]} {
      dict set changed $name added
      continue
    }
    incr kept
    if {[dict get $snapshot $name] ne [[$inst getMaster] getName]} {
      dict set changed $name resized
    }
  }
  if {$kept != [dict size $snapshot]} {
    utl::error FLW 9836 "ECO: [expr {[dict size $snapshot] - $kept}] cells were removed"
  }
  return $changed
}

# Cells that are new or resized are legalized with every other cell locked in place
proc eco_legalize {changed} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $changed [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before {}
  dict for {name kind} $changed {
    dict set before $name [[$block findInst $name] getLocation]
  }
  set arguments {}
  if {[info exists ::env(DETAIL_PLACEMENT_ARGS)]} {
    set arguments $::env(DETAIL_PLACEMENT_ARGS)
  }
  detailed_placement {*}$arguments
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {name location} $before {
    set now [[$block findInst $name] getLocation]
    set moved [expr {abs([lindex $now 0] - [lindex $location 0]) + abs([lindex $now 1] - [lindex $location 1])}]
    if {$moved > 0} {
      utl::info FLW 9824 [format "ECO: %s legalized %.2f um away" $name [ord::dbu_to_microns $moved]]
    }
  }
}

# Signal nets on the new and resized cells
proc eco_touched_nets {changed} {
  set block [ord::get_db_block]
  set nets {}
  dict for {name kind} $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

proc eco_destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

proc eco_route_once {} {
  detailed_route {*}$::eco_route_arguments
}

# Detailed routing with the flow's settings. A pin that has lost its access (DRT-1231, seen on nets
# that no change touched) has its net's wires destroyed, and routing runs again.
proc eco_detailed_route {} {
  set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set ::eco_route_arguments $arguments
  set block [ord::get_db_block]
  set log $::env(LOG_DIR)/eco_route_attempt.log
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    # tee would read the router's options as its own
    if {![catch {tee -file $log eco_route_once} message]} {
      return
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    set nets {}
    foreach {match pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 9825 "ECO: detailed routing stopped on $pin_name ($message)"
      }
      lappend nets [$iterm getNet]
    }
    if {$nets eq ""} {
      utl::error FLW 9826 "ECO: detailed routing stopped: $message"
    }
    utl::warn FLW 9827 "ECO: pin access lost on [llength $nets] nets, their wires are destroyed and routing runs again"
    eco_destroy_wires $nets
  }
  utl::error FLW 9828 "ECO: detailed routing did not finish in three attempts"
}

proc eco_wireless_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend found $net
    }
  }
  return $found
}

proc eco_unrouted_nets {} {
  return [llength [eco_wireless_nets]]
}

# Fillers out, changed cells legalized, their nets global and detail routed, antennas repaired,
# fillers back
proc eco_place_and_route {changed} {
  if {[dict size $changed] == 0} {
    utl::info FLW 9829 "ECO: no cell added or resized, the wires stay as routed"
    return
  }
  eco_legalize $changed
  set nets [eco_touched_nets $changed]
  set added [llength [lsearch -all [dict values $changed] added]]
  utl::info FLW 9830 "ECO: $added cells added and [expr {[dict size $changed] - $added}] resized, wires of [eco_destroy_wires $nets] of their [llength $nets] nets destroyed"
  set scratch [expr {[info exists ::env(ECO_ROUTE_SCRATCH)] && $::env(ECO_ROUTE_SCRATCH) == 1}]
  if {$scratch} {
    set wires_before [eco_wires_snapshot]
  }
  global_route -end_incremental

  # A routed top is rerouted on a cropped scratch copy (eco_wires.tcl): a new router session over
  # the whole top flags the tapered pin pieces of its CTS rule nets and rewrites them
  # Every net left without a wire is routed too: on the slice rebuilt at commit 50e39e6 the input
  # net of a driver that eco_upsize had tried in other sizes and restored (net5796) came out of
  # the incremental global route without its wire, and sign-off found it open
  # The incremental global route also strips the wires of untouched nets that it reroutes around
  # the new cells: on route 9 of the top one split buffer beside channel 12 took the wires of 242
  # nets, and the scratch router could not route them all again without violations. Such a net's
  # pins have not changed, so its wire as the detailed router left it goes back unchanged; only a
  # net that had no wire before is routed again.
  if {$scratch} {
    set names [lmap net $nets {$net getName}]
    set restored 0
    foreach net [eco_wireless_nets] {
      set name [$net getName]
      if {$name in $names} continue
      if {[dict exists $wires_before $name]} {
        set steps [dict get $wires_before $name]
        eco_wires_encode $net $steps
        if {[eco_wires_shapes [eco_wires_decode [$net getWire]]] ne [eco_wires_shapes $steps]} {
          utl::error FLW 9844 "ECO: the wire of $name was not restored exactly"
        }
        incr restored
      } else {
        lappend names $name
        utl::info FLW 9842 "ECO: $name has no wire and is routed again"
      }
    }
    utl::info FLW 9843 "ECO: $restored untouched nets that the incremental global route stripped take back their routed wires"
    eco_reroute_nets $names
    set unrouted [eco_unrouted_nets]
    if {$unrouted != 0} {
      utl::error FLW 9833 "ECO: $unrouted nets without wires"
    }
    utl::info FLW 9834 "ECO: routed with no violation"
    return
  }
  eco_detailed_route

  set iterations [expr {[info exists ::env(MAX_REPAIR_ANTENNAS_ITER_DRT)] ? $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) : 3}]
  for {set round 0} {$round < $iterations && [check_antennas] > 0} {incr round} {
    repair_antennas
    eco_detailed_route
  }
  if {[check_antennas] > 0} {
    utl::error FLW 9831 "ECO: antenna violations left after $iterations repairs"
  }

  set violations [drt::detailed_route_num_drvs]
  if {$violations != 0} {
    utl::error FLW 9832 "ECO: $violations routing violations left"
  }
  set unrouted [eco_unrouted_nets]
  if {$unrouted != 0} {
    utl::error FLW 9833 "ECO: $unrouted nets without wires"
  }
  utl::info FLW 9834 "ECO: routed with no violation"
}
