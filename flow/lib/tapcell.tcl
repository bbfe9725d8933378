# ----------------------------------------------------------------------------
# tapcell.tcl    Row keep-outs around macros, end caps and taps
# ----------------------------------------------------------------------------

# Rows stop a halo short of every macro. The 8 um pieces in the pin channels
# of facing pairs stay, so that SRAM clock and hold buffers sit next to the
# pins. Shorter pieces are removed.
cut_rows \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x  $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y  $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(TNR_ROW_MIN_WIDTH)

tapcell \
  -distance       25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y)
