# One corner in the session: with several loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses in the chip
set corner $::env(VIEW_CORNER)
source $::env(PLATFORM_TCL)
foreach lib $::env([dict get {ss WC tt TC ff BC} $corner]_NLDM_LIB_FILES) {
  read_liberty $lib
}
read_liberty $::env(VIEW_SLICE_LIB)
read_db $::env(VIEW_ODB)

# The mode's constraints as sign-off reads them, on the routed tree, without
# driving cells or port delays: write_timing_model would count the clock
# port's driver into every arc, and the setup and hold arcs are timed again
# below with port delays of their own, which OpenSTA cannot set over one with
# a reference pin. The three commands are stubbed for the reading alone, and
# the derates stay in for those arcs.
set ::clock_tree_built 1
rename set_driving_cell view_set_driving_cell
rename set_input_delay view_set_input_delay
rename set_output_delay view_set_output_delay
proc set_driving_cell {args} {}
proc set_input_delay {args} {}
proc set_output_delay {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename set_input_delay {}
rename set_output_delay {}
rename view_set_driving_cell set_driving_cell
rename view_set_input_delay set_input_delay
rename view_set_output_delay set_output_delay

# Sign-off's extraction of the same layout, read once the loads are set
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

report_worst_slack -max
report_worst_slack -min

set name $::env(DESIGN_NAME)_$corner
write_timing_model -library_name $name $::env(VIEW_LIB)

# write_timing_model leaves the derates out, so the setup and hold arcs are timed again with them
source [file join [file dirname [info script]] view_checks.tcl]
derate_view_checks $::env(VIEW_LIB)
