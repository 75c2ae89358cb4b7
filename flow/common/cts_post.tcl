# TIMING REPAIR ON THE BUILT TREE

# The SRAMs join the tree first. The port budgets count from the mean clock
# arrival at the registers, so the project's SDC is read again with the
# clock tree built; the flow's SDC_FILE is unset by now, so its path comes
# as FLOW_SDC.
cts_banks_attach
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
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
