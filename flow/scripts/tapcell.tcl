# Taps every 25 um in each row keep every cell within 12.5 um of one, well inside the kit's 30 um.
# Macros stand on the core edges, so no row shorter than the tap distance is left beside them.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
