source $::env(COMMON_FLOW)/scan.tcl
scan_swap_flops scan_en
