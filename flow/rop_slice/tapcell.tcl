# Taps every 40 um, staggered by half in alternate rows, keep every cell within
# 20 um of a tap on both wells, inside the kit's 30 um. The banks are flush with
# the core edges, so no short row forms beside them.
tapcell \
  -distance 40 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
