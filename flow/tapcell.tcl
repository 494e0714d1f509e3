# Well taps and end caps

# Taps every 25 um keep each cell within 12.5 um of one, well inside the kit's
# 30 um, also in the short rows of the channels between macros.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 2
