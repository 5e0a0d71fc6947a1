# Repair and legalize
source flow/libraries.tcl
source flow/checks.tcl
source flow/settings.tcl
source flow/closure_settings.tcl
source flow/ports.tcl
read_db $::env(IN_DB)

# Keep a free site beside every cell that legalization moves
set_placement_padding -global -left $place_padding -right $place_padding
read_constraints constraints/pdec_func.sdc
check_constraints
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_R}

# Buffer the data ports beside their pins
puts "repair: [buffer_ports_at_pins $port_buffer_cell port_buffer] ports buffered"

# Buffer long and heavily loaded nets
# The margins keep room for the difference between placement estimates and extracted wires.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Legalize around the fixed macros and register sites
detailed_placement
check_placement -verbose
check_macros

# Connect the supplies of the new buffers
global_connect
check_supplies

# Report the slow corner
estimate_parasitics -placement
set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/placed_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
puts "repair: reports in $reports"

write_db $::env(OUT_DB)
puts "repair: wrote $::env(OUT_DB)"
