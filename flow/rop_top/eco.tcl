source $::env(SCRIPTS_DIR)/load.tcl
source $::env(COMMON_FLOW)/eco_repair.tcl
source $::env(COMMON_FLOW)/eco_wires.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_dont_use $::env(DONT_USE_CELLS)

# SWAPS
# The swaps change no pin, so the SPEF extracted before them times them exactly
eco_apply_swaps $::env(RESULTS_DIR)/eco_swaps.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco.spef
}
set swapped [eco_figures "after swaps"]

# REPAIRS
# Cells are added and resized on the extracted parasitics. New nets carry no wire until they are
# routed, so the figures after the repairs are estimates, and those after routing count.
remove_fillers
if {[info exists ::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental
set snapshot [eco_snapshot]

# Hold goes first, on the extracted parasitics of the swapped database, while every clock pin
# still has its routed wire. The platform's delay cells are all of the barred *xp* sizes, so hold
# takes the slowest buffer.
eco_repair_hold $::env(ECO_BUFFER_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) BUFx2_ASAP7_75t_R 4
eco_repair_slew $::env(ECO_SLEW_MARGIN)
if {[info exists ::env(ECO_BLOCK_INPUT_PINS)]} {
  eco_repair_block_input_slew $::env(ECO_BLOCK_INPUT_PINS) $::env(ECO_BLOCK_INPUT_SLEW)
}
eco_repair_clock_slew $::env(ECO_CLOCK_SLEW_LIMIT) [expr {$::env(ECO_CLOCK_SLEW_LIMIT) - 5.0}]
eco_figures "after repairs, new nets unrouted"

# ROUTING
eco_place_and_route [eco_changes $snapshot]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill_eco.odb

# ROUTED FIGURES
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_routed.spef
}
eco_check_figures $swapped [eco_figures "after routing"]
