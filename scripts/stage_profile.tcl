# Probe, not part of the flow: wall time of each long command of a flow stage
# Runs the stage script named by STAGE_SCRIPT (for example flow/groute.tcl) with the same IN_DB, OUT_DB and
# REPORTS as make gives it, and prints one line for each call of the commands below with its wall time, so that
# a stage's time can be split into its repairs and routes (runs/clean_build.rst).
#   STAGE_SCRIPT, IN_DB, OUT_DB, REPORTS
set profiled {pin_access global_route estimate_parasitics repair_design repair_timing detailed_placement
  check_placement report_checks report_check_types report_clock_skew report_worst_slack
  clock_tree_synthesis repair_clock_nets repair_clock_inverters repair_tie_fanout read_db write_db}
proc profile_enter {command op} {
  lappend ::profile_start [clock milliseconds]
}
proc profile_leave {command code result op} {
  set start [lindex $::profile_start end]
  set ::profile_start [lrange $::profile_start 0 end-1]
  set words [lrange $command 0 1]
  puts [format "profile: %8.1f s  %s" [expr {([clock milliseconds] - $start) / 1000.0}] $words]
}
set ::profile_start {}
foreach command $profiled {
  trace add execution $command enter profile_enter
  trace add execution $command leave profile_leave
}
set profile_t0 [clock milliseconds]
source $::env(STAGE_SCRIPT)
puts [format "profile: %8.1f s  whole stage" [expr {([clock milliseconds] - $profile_t0) / 1000.0}]]
