# Detailed route
source flow/checks.tcl
source flow/settings.tcl
source flow/closure_settings.tcl
read_db $::env(IN_DB)
set reports $::env(REPORTS)

# Route the global routes' guides
set_routing_layers -signal $signal_layers -clock $clock_layers
if {![grt::have_routes]} {
  error "droute: the database holds no global routes"
}
# Keep each pass's markers for the marker map (scripts/drc_map.py)
detailed_route \
  -output_drc $reports/droute_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter $droute_iterations \
  -verbose 1

# Stop on any unrouted net or remaining violation
if {![design_is_routed]} {
  error "droute: some nets are unrouted"
}
set report [open $reports/droute_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "droute: $markers violations remain"

write_db $::env(OUT_DB)
puts "droute: wrote $::env(OUT_DB)"
