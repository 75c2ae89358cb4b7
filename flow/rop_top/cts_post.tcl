# SLICE BRANCHES AND ROOT BALANCE

# Buffers every 60 um on the lines to the slices, BUFx2 steps to pad them. The top's registers'
# mean arrival is balanced to the slices' registers' mean, taken as the slices' mean pin arrival
# plus the view's insertion delay plus CLOCK_SLICE_OFFSET (config.mk gives its derivation).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_root_attach 60 BUFx12_ASAP7_75t_L BUFx2_ASAP7_75t_L \
  [expr {[clock_root_slice_insertion $::env(SLICE_SS_LIB)] + $::env(CLOCK_SLICE_OFFSET)}] 10

# CLOCK GROUPS AND ROOT BALANCE
source $::env(TOP_FLOW)/clock_groups.tcl
clock_group_balance $::env(CLOCK_GROUP_TOLERANCE) BUFx2_ASAP7_75t_L 16
clock_root_balance_mean BUFx2_ASAP7_75t_L BUFx12_ASAP7_75t_L 10
foreach net [[ord::get_db_block] getNets] {
  if {[string match clock_* [$net getName]]} {
    $net setSigType CLOCK
  }
}
detailed_placement
estimate_parasitics -placement

# TEST ENABLES OF THE SLICE GATES
# The gates now stand at the slices' pins and mouths, up to 450 um apart, on one test-enable net:
# route 4 reached their SE pins with 430 ps of slew at SS (limit 320), since the repairs saw that
# net on estimated wires only. Each gate gets its own buffered line from the net's driver along
# the strip, a buffer every 60 um.
set block [ord::get_db_block]
foreach slice {0 1 2 3 4 5 6 7} {
  set gate [$block findInst u_slice_gate$slice/u_icg]
  set se [$gate findITerm SE]
  set se_net [$se getNet]
  set driver NULL
  foreach iterm [$se_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL"} {
    lassign [clock_root_xy $driver] dx dy
  } else {
    set bterm [lindex [$se_net getBTerms] 0]
    lassign [$bterm getFirstPinLocation] ok bx by
    set dx [expr {$bx / double([$block getDbUnitsPerMicron])}]
    set dy [expr {$by / double([$block getDbUnitsPerMicron])}]
  }
  lassign [clock_root_xy $se] gx gy
  set points [clock_root_points [list [list $dx $dy] [list $dx $gy] [list $gx $gy]] 60]
  lappend points [list $gx $gy]
  clock_root_line [string map {\\ {}} [$se_net getName]] [list u_slice_gate$slice/u_icg/SE] $points \
    BUFx4_ASAP7_75t_R test_line$slice
  utl::info FLW 9609 [format "Test enable of u_slice_gate%d: %d buffers from (%.1f %.1f)" $slice [llength $points] $dx $dy]
}
detailed_placement

# TIMING REPAIR ON THE BUILT TREE

# The port budgets count from the mean clock arrival at the registers, so the
# project's SDC is read again with the clock tree built. SDC_FILE is unset
# by now, so its path comes as TOP_SDC.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# SCAN INPUTS TO THE UPPER SLICES
# The scan inputs run along the strip and up a channel to the upper slices' first scan registers.
# Flat timing of route 8 at SS found four of them 23.9 ps short of setup behind the port's BUFx2
# input buffer (36.4 fF, 244 ps of slew at its load), which the top's own timing hides behind the
# slice's input budget. Input buffers of scan inputs whose net spans over 100 um are made BUFx6f.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUFx2_* $master] && ![string match BUFx3_* $master]} continue
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach load [[$out getNet] getITerms] {
      lassign [$load getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} continue
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {$span > 100} {
      replace_cell [$inst getName] BUFx6f_ASAP7_75t_R
      utl::info FLW 9612 [format "Scan input %s: %s %s made BUFx6f, net over %.1f um" \
        [$bterm getName] [$inst getName] $master $span]
    }
  }
}

# HOLD INTO THE TOP FROM THE SLICES
# Flat timing of route 8 at FF missed hold by up to 12.6 ps at 146 top registers fed by slice
# outputs (output FIFOs into the receive FIFOs' entry registers), where the top's own timing on
# the slice's fast view found +2.8 ps: the view is about 15 ps optimistic there. The repairs of
# the clock tree and global route keep CLOCK_SLICE_HOLD_MARGIN more on those paths, by a minimum
# delay that only the flow reads; sign-off and the ECO read the project's constraints.
set slice_outputs {}
foreach slice {0 1 2 3 4 5 6 7} {
  foreach pin [get_pins -of_objects [get_cells u_slice$slice]] {
    if {[get_property $pin direction] eq "output"} {
      lappend slice_outputs $pin
    }
  }
}
set top_data_pins {}
foreach pin [all_registers -data_pins] {
  if {![regexp {^u_slice[0-7]/} [get_property $pin full_name]]} {
    lappend top_data_pins $pin
  }
}
utl::info FLW 9613 [format "Slice outputs %d, top register data pins %d: hold margin %s ps" \
  [llength $slice_outputs] [llength $top_data_pins] $::env(CLOCK_SLICE_HOLD_MARGIN)]
set_min_delay $::env(CLOCK_SLICE_HOLD_MARGIN) -through $slice_outputs -to $top_data_pins
estimate_parasitics -placement
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/4_cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/4_cts_hold_paths.rpt
