# Times in ps, capacitances in fF. The flow reads this file alone, at the functional periods and
# with scan_en and test_mode free, so that repair covers functional and test paths together.
# rop_top_func.sdc and rop_top_shift.sdc hold the two sign-off modes.
set flow_constraints [expr {![info exists shift_mode]}]
if {$flow_constraints} {
  set shift_mode 0
}

# CLOCKS
if {$shift_mode} {
  set core_period 10000
  set ring_period 10000
} else {
  set core_period 943
  set ring_period 5000
}

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# LOADS AND DRIVERS
set_load 5 [all_outputs]
set_load 5 [all_inputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# DERATES
# The cell derates also scale the delay arcs of the slice views. Their setup and hold arcs were
# timed with the slice's own derates when the views were written, and take none here.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The tile-buffer SRAMs have a typical view only and take 10% each way. Inside the slices they
# never reach a port without a register between, so the slice views take the common derate.
set sram_cells [get_lib_cells -quiet */fakeram7_128x64]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers. In shift mode every port has 2.0 ns.
if {$shift_mode} {
  set frag_budget 2000
  set axi_budget 2000
  set ring_budget 2000
  set core_test_budget 2000
  set ring_test_budget 2000
  set test_control_budget 2000
} else {
  set frag_budget 420
  set axi_budget 470
  set ring_budget 2000
  set core_test_budget 420
  set ring_test_budget 2000
  set test_control_budget 0
}

# The flow repairs input hold against arrivals 15 ps earlier than sign-off times: route 4's repair
# at global route left its input paths at +10 ps on estimated wires, and sign-off read 27 of them
# at up to -5.9 ps at FF on the extracted ones (scan_in and frag_data into their first registers).
set input_min [expr {$flow_constraints ? -15 : 0}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# FRAGMENT PORT (clk)
set frag_inputs [get_ports {frag_valid frag_data[*]}]
set frag_outputs [get_ports frag_ready]
set_input_delay -max $frag_budget {*}$core_clock $frag_inputs
set_input_delay -min $input_min {*}$core_clock $frag_inputs
set_output_delay -max $frag_budget {*}$core_clock $frag_outputs
set_output_delay -min 0 {*}$core_clock $frag_outputs

# AXI WRITE MASTER (clk)
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]}]
set axi_outputs [get_ports {axi_awvalid axi_awaddr[*] axi_awlen[*] axi_wvalid axi_wdata[*] axi_wlast axi_bready}]
set_input_delay -max $axi_budget {*}$core_clock $axi_inputs
set_input_delay -min $input_min {*}$core_clock $axi_inputs
set_output_delay -max $axi_budget {*}$core_clock $axi_outputs
set_output_delay -min 0 {*}$core_clock $axi_outputs

# REGISTER RING (ring_clk)
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay -max $ring_budget {*}$ring_clock $ring_inputs
set_input_delay -min $input_min {*}$ring_clock $ring_inputs
set_output_delay -max $ring_budget {*}$ring_clock $ring_outputs
set_output_delay -min 0 {*}$ring_clock $ring_outputs

# SCAN CHAINS
# Bits 0 to 31 pass through to the slices and bits 32 to 34 are the top's own chains, all on clk.
# Bit 35 is the top's ring_clk chain.
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 35} {incr bit} {
  lappend core_scan_inputs "scan_in\[$bit\]"
  lappend core_scan_outputs "scan_out\[$bit\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set ring_scan_inputs [get_ports {scan_in[35]}]
set ring_scan_outputs [get_ports {scan_out[35]}]

set_input_delay -max $core_test_budget {*}$core_clock $core_scan_inputs
set_input_delay -min $input_min {*}$core_clock $core_scan_inputs
set_output_delay -max $core_test_budget {*}$core_clock $core_scan_outputs
set_output_delay -min 0 {*}$core_clock $core_scan_outputs
set_input_delay -max $ring_test_budget {*}$ring_clock $ring_scan_inputs
set_input_delay -min $input_min {*}$ring_clock $ring_scan_inputs
set_output_delay -max $ring_test_budget {*}$ring_clock $ring_scan_outputs
set_output_delay -min 0 {*}$ring_clock $ring_scan_outputs

# TEST CONTROL
# scan_en and test_mode are static in operation and held by case analysis in each sign-off mode.
# The flow leaves them free and gives their trees a whole core cycle from the clock edge at the
# pin. Their paths into ring_clk registers fall under the crossing bound below.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay -max $test_control_budget -clock clk $test_controls
set_input_delay -min 0 -clock clk $test_controls

# Both are constants in every sign-off mode, so their own paths are never timed there. In the
# flow they stay free for the hold repair of the scan paths, and a false path keeps repair from
# building their trees to a functional cycle.
if {$flow_constraints} {
  set_false_path -from $test_controls
}

# RESETS
# rst_n and ring_rst_n assert the reset synchronizers asynchronously and are released through
# them, so they have no cycle relation to either clock. They are bounded to one core period, which
# keeps the assertion well inside the shortest reset of 40 ns, and take no hold check.
set reset_inputs [get_ports {rst_n ring_rst_n}]
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every path between them goes through the Gray-pointer FIFO
# or the two-flop synchronizers, whose first stage resolves any timing. The bound of one core period keeps
# the bits of a Gray pointer within one sampling edge of each other, and the FIFO data, which is
# read two synchronizer cycles after its write, within that too. Hold between the domains is void.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
