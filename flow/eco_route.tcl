# Post-route ECO, detailed route of one round's changed nets
# The ECO round (flow/eco.tcl) cleared the wires of every net that it changed and routed those nets globally.
# The detailed router then assigns tracks to every net and routes them all again from the guides, starting
# from the wires that remain (round 1 of the clean build: 4,792 violations after the first pass against
# 29,227 in the first detailed route, 2.7 hours in all). A round that changed nothing leaves every net
# routed, and the router is not run.
#   IN_DB, OUT_DB, REPORTS, ECO_ROUND
source flow/checks.tcl
source flow/settings.tcl
source flow/closure_settings.tcl
read_db $::env(IN_DB)
set reports $::env(REPORTS)
set round_name eco_round$::env(ECO_ROUND)

set_routing_layers -signal $signal_layers -clock $clock_layers
if {[design_is_routed]} {
  puts "eco_route: every net is routed, nothing to route"
} else {
  if {![grt::have_routes]} {
    error "eco_route: the database holds no global routes"
  }
  detailed_route \
    -output_drc $reports/${round_name}_drc.rpt \
    -droute_end_iter $droute_iterations \
    -verbose 1
  if {![design_is_routed]} {
    error "eco_route: some nets are unrouted"
  }
  set report [open $reports/${round_name}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  puts "eco_route: $markers routing violations remain"
}

write_db $::env(OUT_DB)
puts "eco_route: wrote $::env(OUT_DB)"
