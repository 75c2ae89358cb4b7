# CLOCK

if {![info exists slice_period]} {
  set slice_period 943
}
create_clock -name clk -period $slice_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PORT ELECTRICALS

# Each output drives a top-level net to the strip, down a channel of up to
# some 110 um for the upper row: about 20 fF of wire and pin. Route 4 of the
# top read 330 to 394 ps of slew at the far end with the drivers that a
# 5 fF load gave, against 320 ps, so the outputs leave the slice at 120 ps
# under that load and the channel adds the rest.
set_load 20 [all_outputs]
set_max_transition 120 [all_outputs]

if {![info exists slice_drivers] || $slice_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# ON-CHIP VARIATION

if {![info exists slice_derates] || $slice_derates} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay

  # The banks have a typical view only, so they carry twice the margin
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
}

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The functional budget of each port group was set once more from the flat
# run on both levels and is kept in a generated file of its own. In shift
# mode every port has the same budget.
if {![info exists slice_port_delay]} {
  source [file join [file dirname [info script]] rop_slice_budgets.sdc]
} else {
  set shift_inputs [get_ports {q_valid q_data[*] r_ready rst_n test_mode scan_en scan_in[*]}]
  set_input_delay {*}$outside -max $slice_port_delay $shift_inputs
  set_input_delay {*}$outside -min 0 $shift_inputs

  set shift_outputs [get_ports {q_credit r_valid r_data[*] busy scan_out[*]}]
  set_output_delay {*}$outside -max $slice_port_delay $shift_outputs
  set_output_delay {*}$outside -min 0 $shift_outputs
}
