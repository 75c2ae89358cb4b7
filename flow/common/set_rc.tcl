source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate is 51 ohm/um, the clock tree runs on M5 at 19
set_wire_rc -clock -layer M5
