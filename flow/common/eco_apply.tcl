# The swaps that eco.tcl chose, made on the routed database as it stands
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set swaps [open $::env(RESULTS_DIR)/eco_swaps.tcl]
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
write_db $::env(RESULTS_DIR)/6_1_fill_eco.odb
