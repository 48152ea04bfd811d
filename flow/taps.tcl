# Rows are cut around the macros by the halo, which is also their keep-out.
tapcell -distance $TAP_DISTANCE \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $MACRO_HALO \
  -halo_width_y $MACRO_HALO
