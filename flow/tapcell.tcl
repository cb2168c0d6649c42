# Well taps, every cell within 14 um of one

# Rows stop 2 um short of a macro, so cells never sit under its edge pins
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 2
