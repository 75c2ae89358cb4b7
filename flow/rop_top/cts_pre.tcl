source $::env(TOP_FLOW)/clock_root.tcl
clock_root_detach
