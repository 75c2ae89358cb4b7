# SLICE BRANCHES AND ROOT BALANCE

# Buffers every 60 um on the lines to the slices, BUFx2 steps to pad them
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_root_attach 60 BUFx12_ASAP7_75t_L BUFx2_ASAP7_75t_L \
  [clock_root_slice_insertion $::env(SLICE_SS_LIB)] 10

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
