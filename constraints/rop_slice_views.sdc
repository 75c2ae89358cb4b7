# Timing views for the top. write_timing_model would count the input driver into every arc, so
# the drivers stay out. It sets the derates aside, and the view script times the setup and hold
# arcs again with them, so they stay in.
set slice_drivers 0
set slice_derates 1
set slice_period 943
source [file join [file dirname [info script]] rop_slice.sdc]
