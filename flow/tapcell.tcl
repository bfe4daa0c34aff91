# Tap cells

# Cut the rows around each macro and tap every row at the kit's 14 um spacing
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)
