# ----------------------------------------------------------------------------
# tapcell.tcl
# Row cuts around macros and well taps
# ----------------------------------------------------------------------------

# Rows in the decoder's 8 um pin channels and in the gaps between macro
# pairs fall below the minimum width and go, so these channels carry wires
# only.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROW_HALO_X_UM) \
    -halo_width_y $::env(MACRO_ROW_HALO_Y_UM) \
    -row_min_width $::env(ROW_MIN_WIDTH_UM)
