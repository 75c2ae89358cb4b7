# Clock arrival at every clk register of the top on a database of the flow, with placement
# parasitics and propagated clocks, one row each: arrival (ps, SS), the clock gate above it
# (or root), buffers between, location (um) and name. A development report for the clock
# structure, not a measurement of the final layout: flat timing is that.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ARRIVAL_STAGE).odb 4_cts.sdc
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
# The clock gate above each register, found by walking up the clock net drivers
proc upstream {inst} {
  set depth 0
  set cur $inst
  set path {}
  while {$depth < 60} {
    set ck [$cur findITerm CLK]
    if {$ck eq "NULL"} { set ck [$cur findITerm A] }
    if {$ck eq "NULL"} { return [list root $depth] }
    set net [$ck getNet]
    if {$net eq "NULL"} { return [list nonet $depth] }
    set drv ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv [$it getInst] } }
    if {$drv eq ""} { return [list port $depth] }
    set m [[$drv getMaster] getName]
    if {[string match ICG* $m]} { return [list [$drv getName] $depth] }
    incr depth
    set cur $drv
  }
  return [list deep $depth]
}
set rows {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_full_name $clocks] ne "clk"} continue
  set a [get_property $pin arrival_max_rise]
  set inst [sta::sta_to_db_inst $cell]
  lassign [upstream $inst] gate depth
  set loc [$inst getLocation]
  lappend rows [list $a $gate $depth [expr {[lindex $loc 0]/1000.0}] [expr {[lindex $loc 1]/1000.0}] [get_full_name $cell]]
}
set out [open $::env(ARRIVAL_TABLE) w]
foreach r [lsort -real -index 0 $rows] { puts $out $r }
close $out
puts "rows [llength $rows]"
