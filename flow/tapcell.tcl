# Taps every 25 um keep every cell within the 30 um rule. Rows stop one halo
# short of each macro, and pieces shorter than 14 um, which would get no
# tap, are taken out.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 1.08 \
  -halo_width_y 1.08 \
  -row_min_width 14
