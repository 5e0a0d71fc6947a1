# Global route
source flow/corners.tcl
source flow/checks.tcl
source flow/settings.tcl
source flow/closure_settings.tcl
source flow/clock_balance.tcl
read_db $::env(IN_DB)

# Keep a free site beside every cell that legalization moves
set_placement_padding -global -left $place_padding -right $place_padding
set ::clock_tree_built 1
read_constraints constraints/pdec_func.sdc
set_propagated_clock [all_clocks]
set_flow_rc
set_flow_dont_use
set reports $::env(REPORTS)

# Route with the closure settings' layer adjustments
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Lock the clock tree's cells
# Legalization after the repairs moved delay cells and dummy loads of a balanced tree by up to 7 um on a trial
# build, and the incremental route then gave their nets new routes (one trunk +11 ps). On the build of commit
# e2954e1 files the stage ended with a scan hop between lane groups 1 and 3 at -26.3 ps of hold at FF, with
# 70 ps of skew against it, after a hold repair to +10 ps and a slew repair and legalization behind it. The
# registers stay movable.
set locked_clock_cells {}
foreach clock {clk hclk} {
  foreach net [clock_tree_nets [[[ord::get_db_block] findBTerm $clock] getNet]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst isFixed] || [is_clock_sink $iterm]} continue
      $inst setPlacementStatus LOCKED
      lappend locked_clock_cells $inst
    }
  }
}
set locked_clock_cells [lsort -unique $locked_clock_cells]
puts "groute: [llength $locked_clock_cells] clock cells locked"

# Repair with the global routes' parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin $groute_slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap -repair_tns 100 -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# Repair slew and hold on the final routes
# Legalization after the setup repair moves cells, and the incremental route then routes their nets again.
# On a trial build an inverter moved 0.8 um this way and its loads 55 to 62 um away saw 370 ps of slew
# against the 320 ps Liberty limit, so slew is repaired again, and hold comes last.
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $reports/groute_electrical_before_final.rpt
repair_design -slew_margin $groute_slew_margin -cap_margin $cap_margin
add_shift_reset_hold_checks
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_hold.rpt

# Repair the slew that the hold buffers left
# On the build of commit 9ee092b files no pin was over the limit before the hold repair and 14 were after it
# and its legalization (363 ps at worst).
estimate_parasitics -global_routing
repair_design -slew_margin $groute_slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_final.rpt
foreach inst $locked_clock_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supplies

# Report both corners
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
report_clock_skew > $reports/groute_skew.rpt

# List the clock pins near the clock slew limit
# Extraction of the clean build read every register clock pin within 3% of the global-route slew.
set clock_pins [open $reports/groute_clock_slew.rpt w]
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew > 55.0} {
    puts $clock_pins [format "%-70s %6.1f" [get_full_name $pin] $slew]
  }
}
close $clock_pins
puts [format "groute: worst register clock pin slew %.1f ps" $worst]
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $::env(OUT_DB)
puts "groute: wrote $::env(OUT_DB)"
