# FUNCTIONAL MODE
# scan_en and test_mode stay low in operation, which takes the scan
# multiplexers and the test enable of the clock gates out of every path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set slice_period 943
source [file join [file dirname [info script]] rop_slice.sdc]
