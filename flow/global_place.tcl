# Global placement
source flow/libraries.tcl
source flow/checks.tcl
source flow/settings.tcl
read_db $::env(IN_DB)
read_constraints constraints/pdec_func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_R}

# Place around the fixed macros and register sites
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left $place_padding -pad_right $place_padding

write_db $::env(OUT_DB)
puts "global_place: wrote $::env(OUT_DB)"
