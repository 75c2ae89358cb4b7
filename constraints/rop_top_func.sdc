# FUNCTIONAL MODE
# scan_en and test_mode stay low in operation. Holding them takes the scan multiplexers, the
# reset bypass and the test enable of the clock gates out of the functional paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set shift_mode 0
source [file join [file dirname [info script]] rop_top.sdc]
