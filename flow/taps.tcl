# Well taps and end caps, with the rows cut back around the SRAMs

# Taps every 25 um keep every cell within the kit's 30 um of a tap. The channels
# beside the SRAMs are all wider than 14 um, so their rows get taps too.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
