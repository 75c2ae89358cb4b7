# Timing views for the top. write_timing_model would count the input driver
# into every arc, and the top derates the views itself, so both stay out.
set slice_drivers 0
set slice_derates 0
set slice_period 943
source [file join [file dirname [info script]] rop_slice.sdc]
