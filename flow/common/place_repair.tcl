# SETUP REPAIR

# Repair runs on the legal placement with placement parasitics, and the
# cells that it adds or resizes are legalized again. The margin is kept for
# the clock tree and the routed parasitics.
estimate_parasitics -placement
repair_timing_helper -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
global_connect
detailed_placement
optimize_mirroring
utl::info FLW 9301 "Placement violations [check_placement -verbose]"
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_place_setup_paths.rpt
