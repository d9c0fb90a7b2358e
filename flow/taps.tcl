# Tap cells, with the rows cut back around the macros as their keep-out
source flow/settings.tcl
load_checkpoint 2_3_macros.odb {}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_checkpoint 2_4_taps
