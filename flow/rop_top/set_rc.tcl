source $::env(COMMON_FLOW)/set_rc.tcl

# M8 and M9 carry only the power mesh. The platform gives them no resistance, which stops the
# flow's grid analysis, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.44656E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.89465E-03 -capacitance 1.47030E-01
