# Post-route threshold-voltage swap
# The LVT, SLVT and RVT cells of one function and size differ only in their implant layers, so a swap keeps
# every pin and wire where it was, and the extraction that it repairs against stays exact. Each ECO round
# swaps first, in sessions of their own, and the repair that follows (flow/eco.tcl) starts from the result with
# the same parasitics. A trial that swapped in the repair's own session broke the resizer's global-route trees
# (RSZ-0074).
#   IN_DB, OUT_DB, REPORTS, IN_SPEF, ECO_ROUND, SWAPS, SWAP_PHASE (list or apply)
source flow/corners.tcl
source flow/checks.tcl
source flow/settings.tcl
source flow/closure_settings.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]
set reports $::env(REPORTS)
set round_name eco_round$::env(ECO_ROUND)
set eco_setup_margin 10
set phase $::env(SWAP_PHASE)
if {$phase ni {list apply}} {
  error "eco_swap: SWAP_PHASE must be list or apply"
}

# Constraints and parasitics as the round reads them
set ::clock_tree_built 1
read_constraints constraints/pdec_func.sdc
set_propagated_clock [all_clocks]
set_flow_rc
set_flow_dont_use
foreach corner {slow fast} {
  read_spef -corner $corner $::env(IN_SPEF)
}
add_shift_reset_hold_checks

proc report_swap {name} {
  global reports
  report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/${name}_setup.rpt
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  puts [format "eco_swap: %s setup %.1f ps (TNS %.1f ps), hold %.1f ps" $name $setup \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  return $setup
}
if {$phase eq "list"} {
  set setup [report_swap ${round_name}_swap_start]
}

# Swap cells on setup paths to a faster threshold voltage
# The resizer marks the nets of each swapped cell for the global router, which must be started first, and
# the global router then drops those nets' wires. So this session only lists the swaps, and a second
# session applies them with the database's own master swap, which keeps every wire.
if {$phase eq "list"} {
  set swaps [open $::env(SWAPS) w]
  set swapped 0
  if {$setup < $eco_setup_margin} {
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [[$inst getMaster] getName]
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -start_incremental
    repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering \
      -skip_buffer_removal -skip_size_down -skip_last_gasp -repair_tns 100 -setup_margin $eco_setup_margin

    # Stop on any change other than a swap
    if {[dict size $before] != [llength [$block getInsts]]} {
      error "eco_swap: the repair added or removed cells"
    }
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name]} {
        error "eco_swap: the repair added $name"
      }
      set old [dict get $before $name]
      set new [[$inst getMaster] getName]
      if {$new eq $old} continue
      if {[regsub {_ASAP7_75t_(L|SL|R)$} $new {}] ne [regsub {_ASAP7_75t_(L|SL|R)$} $old {}]} {
        error "eco_swap: the repair resized $name from $old to $new"
      }
      puts $swaps "$name $new"
      incr swapped
    }
    report_swap ${round_name}_swap_listed
  }
  close $swaps
  puts "eco_swap: $swapped swaps listed in $::env(SWAPS)"
  exit
}

# Apply the listed swaps
set swapped 0
set swaps [open $::env(SWAPS)]
foreach line [split [read $swaps] "\n"] {
  if {$line eq ""} continue
  lassign $line name master
  set inst [$block findInst $name]
  set new [[ord::get_db] findMaster $master]
  if {[llength $line] != 2 || $inst eq "NULL" || $new eq "NULL"} {
    error "eco_swap: unparsed swap '$line'"
  }
  $inst swapMaster $new
  incr swapped
}
close $swaps
puts "eco_swap: $swapped cells swapped to another threshold voltage"
if {![design_is_routed]} {
  error "eco_swap: the swap left nets unrouted"
}
report_swap ${round_name}_swapped

write_db $::env(OUT_DB)
puts "eco_swap: wrote $::env(OUT_DB)"
