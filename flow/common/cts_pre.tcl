source $::env(COMMON_FLOW)/cts_banks.tcl
cts_banks_detach fakeram7_128x64 clk
