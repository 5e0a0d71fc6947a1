# Detailed route
source flow/checks.tcl
source flow/settings.tcl
source flow/closure_settings.tcl
read_db $::env(IN_DB)
set reports $::env(REPORTS)

# Pass schedule
# Each pass: worker size (global-route cells), offset, maze iterations, DRC cost, marker cost, fixed-shape
# cost, marker decay, ripup mode (0: only the nets at markers, 1: every net) and whether to follow the guides.
# The first pass is the router's own first pass, which routes every net (22,699 markers on the release 1.0
# build's global route). The router's second and third passes route every net again; on that build they left
# 3,729 and 2,585 markers in 53 and 57 minutes. Here every pass after the first routes only the nets at markers,
# with the marker cost that the router's own later passes use: on the same global route the second pass left 361
# markers in 52 minutes (3,729 in 59 when it routed every net), and the later passes took them to 0
# (runs/detailed_route_time.rst, section Second pass on the nets at markers). The later entries serve a layout
# that needs them.
set droute_schedule {
  {7  0  3  8  0  8 0.95 1 1}
  {7 -2  8  8 32  8 0.95 0 0}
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
