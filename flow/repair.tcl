# Repair and legalize
source flow/libraries.tcl
source flow/checks.tcl
read_db $::env(IN_DB)
read_constraints constraints/pdec_func.sdc
check_constraints
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_R}

# Buffer long and heavily loaded nets
estimate_parasitics -placement
repair_design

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
