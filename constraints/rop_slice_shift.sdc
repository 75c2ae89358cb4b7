# SHIFT MODE
# scan_en and test_mode stay high through every shift cycle, so each chain
# shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The chains pass straight through the top, so the slice ports get the top's
# 2.0 ns pin budget plus 0.5 ns of route.
set slice_period 10000
set slice_port_delay 2500
source [file join [file dirname [info script]] rop_slice.sdc]
