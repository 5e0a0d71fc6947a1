# Probe, not part of the flow: detailed route of an ECO round's cleared nets in a pass schedule of one's own
# (runs/post_route_eco.rst, section Routing only the changed nets). Reads IN_DB (an ECO round's output of
# flow/eco.tcl), sets the router up step by step, runs the passes in STEPS (each as in flow/droute.tcl), says
# whether every net is routed and compares each net's wire length and entry count before and after.
#   IN_DB, OUT_DB, REPORTS, STEPS
source flow/checks.tcl
source flow/settings.tcl
source flow/closure_settings.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]
proc fingerprint {} {
  set fp {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} { dict set fp [$net getName] none; continue }
    dict set fp [$net getName] [list [$wire getLength] [$wire count]]
  }
  return $fp
}
set before [fingerprint]
set cleared [llength [lsearch -all -exact [dict values $before] none]]
puts "inc: [dict size $before] nets, $cleared without a wire"
set_routing_layers -signal $signal_layers -clock $clock_layers
set t0 [clock seconds]
detailed_route -single_step_dr -output_drc $::env(REPORTS)/inc_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
puts "inc: set-up [expr {[clock seconds] - $t0}] s"
set pass 0
foreach step $::env(STEPS) {
  set start [clock seconds]
  drt::step_dr {*}$step
  set markers [drt::detailed_route_num_drvs]
  puts "inc: pass $pass ($step): $markers markers, [expr {[clock seconds] - $start}] s"
  incr pass
  if {$markers == 0} break
}
drt::step_end
puts "inc: routed [design_is_routed], total [expr {[clock seconds] - $t0}] s"
set after [fingerprint]
set changed 0; set kept 0; set newly 0
dict for {name fp} $before {
  if {$fp eq "none"} { incr newly; continue }
  if {[dict get $after $name] ne $fp} { incr changed } else { incr kept }
}
puts "inc: of nets with a wire before: $kept unchanged, $changed changed; $newly routed anew"
write_db $::env(OUT_DB)
write_def $::env(OUT_DB).def
