# rows are cut 2 um around the macros; pieces under 14 um get no tap, so none are kept
tapcell \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -distance 25 \
  -halo_width_x 2 \
  -halo_width_y 2 \
  -row_min_width 14
