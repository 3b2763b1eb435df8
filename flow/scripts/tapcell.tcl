# Taps of the bank partition

# Cut the rows a halo away from the macros, and tap every row at both ends
# and every 25 um in a checkerboard, well inside the kit's 30 um reach.
# Row pieces under 14 um between macros would get no tap, so they go.
tapcell \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -distance 25 \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
