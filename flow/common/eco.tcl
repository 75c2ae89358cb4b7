# TIMING ECO ON THE ROUTED DATABASE

# Setup is repaired in the sign-off mode on parasitics extracted in this
# session, by threshold-voltage swaps alone. The flavours of a cell share
# their footprint and pins, so no wire changes, and a change of footprint or
# place stops this step. Extraction drops the router's patches from the
# database in memory, so this session only writes the swaps and the SPEF,
# and the level's own eco.tcl makes the swaps on a fresh copy, where it also
# adds and resizes cells and routes them.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(COMMON_FLOW)/eco_repair.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# Extracted parasitics reach the timer only through a SPEF, the same file
# for both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco.spef
}
report_worst_slack -max
report_worst_slack -min
eco_figures "before"

set before {}
set before_master {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getWidth] [$inst getLocation] [$inst getOrient]]
  dict set before_master [$inst getName] [[$inst getMaster] getName]
}

# A level may first trim its clock lines, by flavour swaps too (ECO_CLOCK_TRIM); the cells that
# it names in ::eco_keep keep their flavour from then on
set ::eco_keep {}
if {[info exists ::env(ECO_CLOCK_TRIM)] && $::env(ECO_CLOCK_TRIM) ne ""} {
  source $::env(ECO_CLOCK_TRIM)
  report_worst_slack -max
  report_worst_slack -min
}

# Cells on the worst path take the SLVT flavour, one path at a time
proc eco_swap_worst {margin args} {
  set end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args] 0]
  if {$end eq "" || [get_property $end slack] >= $margin} {
    return 0
  }
  set cells {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && ![dict exists $::eco_keep [$inst getName]]} {
      dict set cells [$inst getName] $inst
    }
  }
  set swapped 0
  foreach inst [dict values $cells] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
      set faster [[ord::get_db] findMaster ${stem}SL]
      if {$faster ne "NULL"} {
        $inst swapMaster $faster
        incr swapped
      }
    }
  }
  return $swapped
}

set swaps 0
for {set round 0} {$round < 200} {incr round} {
  set count [eco_swap_worst $::env(ECO_SETUP_MARGIN)]
  if {$count == 0} break
  incr swaps $count
}
utl::info FLW 9804 "ECO: $swaps cells swapped to SLVT in $round rounds"

# With ECO_INPUT_SETUP_MARGIN, paths from input ports keep a margin of their own. Their budgets
# count from the register nearest the mean clock arrival, and that register is not the same in
# every session: this one loads three corners and leaves the slices out, sign-off times one
# corner a session, and flat timing counts the slices' registers too.
if {[info exists ::env(ECO_INPUT_SETUP_MARGIN)] && $::env(ECO_INPUT_SETUP_MARGIN) ne ""} {
  set input_swaps 0
  for {set round 0} {$round < 200} {incr round} {
    set count [eco_swap_worst $::env(ECO_INPUT_SETUP_MARGIN) -from [all_inputs]]
    if {$count == 0} break
    incr input_swaps $count
  }
  utl::info FLW 9808 "ECO: $input_swaps cells on paths from input ports swapped to SLVT in $round rounds"
  incr swaps $input_swaps
}

# With ECO_HOLD_MARGIN, the cells on each hold path below that margin, worst path first, then
# take a slower flavour (SLVT to LVT, LVT to RVT), one cell at a time, where the path gains and
# the worst setup slack stays at or above the setup margin, or where it was already below it,
# does not drop. A cell is tried once; passes repeat while any swap is made.
proc eco_slower {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)SL$} $master_name -> stem]} {
    return [[ord::get_db] findMaster ${stem}L]
  }
  if {[regexp {^(.*_ASAP7_75t_)L$} $master_name -> stem]} {
    return [[ord::get_db] findMaster ${stem}R]
  }
  return NULL
}

proc eco_worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

# One pass over the hold paths below the margin, worst first; returns the swaps made. Path ends
# do not outlive the next search or a swap, so the endpoints and the cells of their paths are
# read first, and a swap is judged by the endpoint's own slack.
proc eco_hold_pass {margin setup_margin} {
  set paths {}
  foreach end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
                 -slack_max $margin -sort_by_slack] {
    set cells {}
    foreach point [get_property $end points] {
      set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
      if {$inst ne "NULL" && ![dict exists $::eco_keep [$inst getName]]} {
        dict set cells [$inst getName] $inst
      }
    }
    lappend paths [list [get_property $end endpoint] [dict values $cells]]
  }
  set swapped 0
  foreach entry $paths {
    lassign $entry pin cells
    set slack [get_property $pin slack_min]
    foreach inst $cells {
      if {$slack >= $margin} break
      if {[dict exists $::eco_hold_tried [$inst getName]]} continue
      dict set ::eco_hold_tried [$inst getName] 1
      set master [$inst getMaster]
      set slower [eco_slower [$master getName]]
      if {$slower eq "NULL"} continue
      set setup_floor [expr {min($setup_margin, [eco_worst_setup])}]
      $inst swapMaster $slower
      set after [get_property $pin slack_min]
      if {[eco_worst_setup] < $setup_floor || $after <= $slack} {
        $inst swapMaster $master
        continue
      }
      set slack $after
      incr swapped
    }
  }
  return $swapped
}

if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set ::eco_hold_tried {}
  set hold_swaps 0
  for {set round 0} {$round < 20} {incr round} {
    set count [eco_hold_pass $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN)]
    if {$count == 0} break
    incr hold_swaps $count
  }
  utl::info FLW 9807 "ECO: $hold_swaps cells swapped to slower flavours for hold in [expr {$round + 1}] passes"
}

# Only flavours may have changed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 9801 "ECO added $name"
  }
  if {[dict get $before $name] ne [list [[$inst getMaster] getWidth] [$inst getLocation] [$inst getOrient]]} {
    utl::error FLW 9802 "ECO changed the footprint or place of $name"
  }
}
if {[$block getInsts] ne "" && [llength [$block getInsts]] != [dict size $before]} {
  utl::error FLW 9803 "ECO removed cells"
}

report_worst_slack -max
report_worst_slack -min

set out [open $::env(RESULTS_DIR)/eco_swaps.tcl w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict get $before_master $name] ne $master} {
    puts $out [list $name $master]
  }
}
close $out
