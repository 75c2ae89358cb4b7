# The reset synchronizers keep their asynchronous flops, which have no scan twin. test_mode
# bypasses them, so scan still controls every reset.
source $::env(COMMON_FLOW)/scan.tcl
scan_swap_flops scan_en {u_core_reset_sync*/* u_ring_reset_sync*/*}

source $::env(TOP_FLOW)/regions.tcl
