# CLOCK
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [all_clocks]

# PORT ELECTRICALS
# The inputs have no driving cell. The block's view is written for an ideal edge at its pins, and
# so both sessions see the same edges, and differ only where the view does.
set_load 5 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
set_input_delay -max 400 -clock clk [get_ports {top_in[*]}]
set_input_delay -min 150 -clock clk [get_ports {top_in[*]}]
set_output_delay -max 400 -clock clk [get_ports top_out]
set_output_delay -min 0 -clock clk [get_ports top_out]
