# One corner in the session: with both loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the top
set corner $::env(VIEW_CORNER)
source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(VIEW_SDC)
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

set name $::env(DESIGN_NAME)_$::env(VIEW_SUFFIX)
write_timing_model -library_name $name $::env(ABSTRACT_DIR)/$name.lib
