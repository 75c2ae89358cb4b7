# CLOCK
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [all_clocks]

# PORT ELECTRICALS
set_load 5 [all_outputs]
if {![info exists block_drivers] || $block_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# ON-CHIP VARIATION
if {![info exists block_derates] || $block_derates} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}

# PORT BUDGETS
set_input_delay -max 400 -clock clk [get_ports data_in]
set_input_delay -min 0 -clock clk [get_ports data_in]
set_output_delay -max 400 -clock clk [get_ports data_out]
set_output_delay -min 0 -clock clk [get_ports data_out]
