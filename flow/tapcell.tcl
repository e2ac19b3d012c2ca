# Well taps and end caps

# Taps 25 um apart in each row leave every cell within 12.5 um of one, well inside the 30 um rule.
# The short rows in the bank channels still get a tap at each end.
set tap_master TAPCELL_ASAP7_75t_L
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
