# write_timing_model would count an input driver into every arc, so the drivers stay out. It sets
# the derates aside, and the setup and hold arcs are timed again with them, so they stay in.
set block_drivers 0
set block_derates 1
source [file join [file dirname [info script]] ocv_block.sdc]
