# taps every 25 um keep every cell within the kit's 30 um; short rows in the
# cache channels and beside the macros keep their end taps
set tap_master $::env(TAP_CELL_NAME)
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x 1 \
  -halo_width_y 1 \
  -row_min_width 1
