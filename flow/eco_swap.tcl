# Post-route threshold-voltage swap
# The LVT, SLVT and RVT cells of one function and size differ only in their implant layers, so a swap keeps
# every pin and wire where it was, and the extraction that it repairs against stays exact. Each ECO round
# swaps first, in sessions of their own, and the repair that follows (flow/eco.tcl) starts from the result with
# the same parasitics. A trial that swapped in the repair's own session broke the resizer's global-route trees
# (RSZ-0074).
# A third session (hold) reads the swapped database and mends the hold misses that sign-off's per-corner port
# references show (see below).
#   IN_DB, OUT_DB, REPORTS, IN_SPEF, ECO_ROUND, SWAPS, SWAP_PHASE (list, apply or hold)
source flow/corners.tcl
source flow/checks.tcl
source flow/settings.tcl
source flow/closure_settings.tcl
set phase $::env(SWAP_PHASE)
if {$phase ni {list apply hold}} {
  error "eco_swap: SWAP_PHASE must be list, apply or hold"
}
read_db [expr {$phase eq "hold" ? $::env(OUT_DB) : $::env(IN_DB)}]
set block [ord::get_db_block]
set reports $::env(REPORTS)
set round_name eco_round$::env(ECO_ROUND)
set eco_setup_margin 10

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
# Hold at each corner's own reference register
# Sign-off times each corner alone, and its port budgets refer to the register nearest that corner's mean
# arrival; the flow's sessions load two corners and refer them to the register nearest at both, which was 15 ps
# later at FF in the clean build of commit 2bf5bc8 (runs/pre_route_closure.rst). With each corner's own
# reference added (add_corner_port_hold_budgets), a buffer or inverter on each failing hold path moves to the
# next slower threshold voltage (SLVT to LVT, LVT to RVT), which keeps its footprint, pins and wires. The cell
# is the one with the most setup slack on the path, and at least eco_hold_setup_floor of it. Logic cells stay,
# since the FF corner's SIMPLE RVT library is a later release whose arcs differ from the slow corner's
# (flow/corners.tcl). This runs in a session of its own on the swapped database: in the session that had
# applied the setup swaps, a trial stopped with a segmentation fault.
if {$phase eq "hold"} {
  set eco_hold_margin 1.0
  set eco_hold_setup_floor 100.0
  add_corner_port_hold_budgets
  proc slower_master {master} {
    set name [$master getName]
    if {![regexp {^(BUF|INV|HB)} $name]} {
      return NULL
    }
    if {[regexp {^(.*)_ASAP7_75t_SL$} $name -> base]} {
      set next ${base}_ASAP7_75t_L
    } elseif {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
      set next ${base}_ASAP7_75t_R
    } else {
      return NULL
    }
    return [[ord::get_db] findMaster $next]
  }
  set hold_swaps 0
  set hold_report [open $reports/${round_name}_hold_swaps.txt w]
  # The path ends that find_timing_paths returns are freed once a swap changes the timing, so each pass picks
  # every cell first and swaps them after. An end's slack is read before its points: read after them, it
  # stopped OpenROAD with a segmentation fault.
  for {set pass 0} {$pass < 20} {incr pass} {
    set picks [dict create]
    foreach end [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 1000 -endpoint_path_count 1] {
      set end_slack [get_property $end slack]
      set best ""
      set best_slack $eco_hold_setup_floor
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        if {[slower_master [$inst getMaster]] eq "NULL"} continue
        set setup_slack [get_property $pin slack_max]
        if {$setup_slack > $best_slack} {
          set best $inst
          set best_slack $setup_slack
        }
      }
      if {$best ne "" && ![dict exists $picks [$best getName]]} {
        dict set picks [$best getName] [list $best $end_slack $best_slack]
      }
    }
    if {![dict size $picks]} break
    dict for {name pick} $picks {
      lassign $pick inst hold setup
      set old [[$inst getMaster] getName]
      set new [slower_master [$inst getMaster]]
      $inst swapMaster $new
      puts $hold_report [format "%s %s %s hold %.1f ps setup %.1f ps" $name $old [$new getName] $hold $setup]
      incr hold_swaps
    }
  }
  close $hold_report
  puts "eco_swap: $hold_swaps cells swapped to a slower threshold voltage for hold (list in $reports/${round_name}_hold_swaps.txt)"
  if {![design_is_routed]} {
    error "eco_swap: the hold swaps left nets unrouted"
  }
  report_swap ${round_name}_hold_swapped
  write_db $::env(OUT_DB)
  puts "eco_swap: wrote $::env(OUT_DB)"
  exit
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
