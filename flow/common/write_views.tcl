# One corner in the session: with both loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the top
set corner $::env(VIEW_CORNER)
source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
source $::env(LAYER_PARASITICS_FILE)

# A database with its clock tree gives views with propagated clocks, so the
# arcs carry the tree's insertion delay
if {[info exists ::env(VIEW_PROPAGATED)] && $::env(VIEW_PROPAGATED) == 1} {
  set ::clock_tree_built 1
}
# Port delays stay out. write_timing_model sets them aside, and the setup and hold arcs are timed
# again below with delays of their own, which OpenSTA cannot set over one with a reference pin.
rename set_input_delay view_set_input_delay
rename set_output_delay view_set_output_delay
proc set_input_delay {args} {}
proc set_output_delay {args} {}
read_sdc $::env(VIEW_SDC)
rename set_input_delay {}
rename set_output_delay {}
rename view_set_input_delay set_input_delay
rename view_set_output_delay set_output_delay

# Routed wires are extracted, placed ones estimated
if {[info exists ::env(VIEW_PARASITICS)] && $::env(VIEW_PARASITICS) eq "extract"} {
  # The timer sees extracted parasitics only once they are read back
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_SUFFIX).spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

report_worst_slack -max
report_worst_slack -min

set name $::env(DESIGN_NAME)_$::env(VIEW_SUFFIX)
set lib_file $::env(ABSTRACT_DIR)/$name.lib
write_timing_model -library_name $name $lib_file

# write_timing_model leaves the derates out, so the setup and hold arcs are timed again with them
source [file join [file dirname [info script]] view_checks.tcl]
derate_view_checks $lib_file
