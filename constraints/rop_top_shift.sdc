# SHIFT MODE
# scan_en and test_mode are high through every shift cycle, so each chain shifts, every clock gate
# is open and both resets come straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set shift_mode 1
source [file join [file dirname [info script]] rop_top.sdc]
