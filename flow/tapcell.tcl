# ============================================================================
# tapcell.tcl    Well taps and end caps beside the macros
# ============================================================================

# Rows end a keep-out short of each macro. The short rows in the bank channels get end caps at both ends,
# which also serve as their taps.
tapcell \
  -distance       25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y)
