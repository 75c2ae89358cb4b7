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
read_sdc $::env(VIEW_SDC)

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
write_timing_model -library_name $name $::env(ABSTRACT_DIR)/$name.lib
