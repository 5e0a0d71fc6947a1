# Detailed route
source flow/checks.tcl
source flow/settings.tcl
source flow/closure_settings.tcl
read_db $::env(IN_DB)
set reports $::env(REPORTS)

# Pass schedule
# Each pass: worker size (global-route cells), offset, maze iterations, DRC cost, marker cost, fixed-shape
# cost, marker decay, ripup mode (0: only the nets at markers, 1: every net) and whether to follow the guides.
# The first two passes are the router's own first two (on the release 1.0 build they left 22,699 and 3,729
# markers, and run step by step they leave exactly those counts). The router's third pass routes every net
# again: there it took 57 minutes and left 2,585 markers. Here the third pass already routes only the nets at
# markers, with the marker cost that the router's own later passes use: 102 markers in 34 minutes, then 0 after
# four short passes (runs/detailed_route_time.rst). The later entries serve a layout that needs them.
set droute_schedule {
  {7  0  3  8  0  8 0.95 1 1}
  {7 -2  3  8  8  8 0.95 1 1}
  {7  0  8  8 32  8 0.95 0 0}
  {7 -1  8  8 32  8 0.95 0 0}
  {7 -2  8  8 32  8 0.95 0 0}
  {7 -3  8  8 32  8 0.95 0 0}
  {7 -4  8  8 32  8 0.95 0 0}
  {7 -5  8  8 32  8 0.95 0 0}
  {7 -6  8  8 32  8 0.95 0 0}
  {7  0 16 16 64 16 0.95 0 0}
  {7 -2 16 16 64 16 0.95 0 0}
  {7 -4 16 16 64 16 0.95 0 0}
  {7 -6 16 16 64 16 0.95 0 0}
}

# Route the global routes' guides
# Each pass after the first writes its markers to droute_drc.rpt-N.rpt for the marker map
# (scripts/drc_map.py).
set_routing_layers -signal $signal_layers -clock $clock_layers
if {![grt::have_routes]} {
  error "droute: the database holds no global routes"
}
detailed_route -single_step_dr \
  -output_drc $reports/droute_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter $droute_iterations \
  -verbose 1
set pass 0
foreach step $droute_schedule {
  set start [clock seconds]
  drt::step_dr {*}$step
  set markers [drt::detailed_route_num_drvs]
  puts "droute: pass $pass ($step): $markers markers, [expr {[clock seconds] - $start}] s"
  incr pass
  if {$markers == 0} break
}
drt::step_end

# Stop on any unrouted net or remaining violation
if {![design_is_routed]} {
  error "droute: some nets are unrouted"
}
set markers [drt::detailed_route_num_drvs]
if {$markers != 0} {
  error "droute: $markers violations remain after $pass passes"
}
puts "droute: 0 violations remain"

write_db $::env(OUT_DB)
puts "droute: wrote $::env(OUT_DB)"
