source $::env(COMMON_FLOW)/place_repair.tcl

# PLACED FIGURES
# Setup binds at the slow corner and hold at the fast one
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/3_place_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $::env(REPORTS_DIR)/3_place_hold_fast.rpt
report_design_area
