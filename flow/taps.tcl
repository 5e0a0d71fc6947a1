# Taps
source flow/settings.tcl
read_db $::env(IN_DB)

# Insert end caps and well taps in every row
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
global_connect

write_db $::env(OUT_DB)
puts "taps: wrote $::env(OUT_DB)"
