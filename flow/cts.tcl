# Clock tree
source flow/corners.tcl
source flow/checks.tcl
source flow/settings.tcl
source flow/closure_settings.tcl
source flow/clock_balance.tcl
read_db $::env(IN_DB)

# Keep a free site beside every cell that legalization moves
set_placement_padding -global -left $place_padding -right $place_padding
set block [ord::get_db_block]
read_constraints constraints/pdec_func.sdc
set_flow_rc
set_flow_dont_use

# Give each tied pin its own tie cell
# Synthesis leaves one tie cell for every SRAM mask pin across the row.
repair_tie_fanout -separation 0 */TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0 */TIELOx1_ASAP7_75t_L/L

# Buffer the test controls
# Case analysis holds scan_en and test_mode constant in both modes, so timing repair leaves their nets
# unbuffered. They switch on the tester, so they are buffered here with the case analysis lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_constraints constraints/pdec_func.sdc
detailed_placement

# Buffer each clock port at the die edge
# The port's driver is a BUFx4, which cannot drive the wire to a root buffer in the middle of the strip
# within the clock slew limit.
set port_buffer [[ord::get_db] findMaster $clock_port_buffer]
foreach port {clk hclk} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 5000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
  set buffer [odb::dbInst_create $block $port_buffer clkbuf_port_$port]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set root [odb::dbNet_create $block ${port}_root]
  $root setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $root
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $root
  puts "cts: $port buffered at ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}

# Size the clock gates
# The wrapper instantiates the smallest gate, whose output reaches 150 ps of slew on its branch.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# Take the SRAM clock pins off the tree builder
# The builder would give the macros a tree of their own with its own insertion delay. Each macro is
# hung instead on the leaf net of its nearest register, so that its clock arrives with the registers'
# that launch its inputs and capture its read data.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    # The registers on the same net, by distance from the pin
    set box [$iterm getBBox]
    set px [$box xMin]
    set py [$box yMin]
    set nearest ""
    set best 1e18
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {[[$owner getMaster] isBlock]} continue
      if {![string match DFF* [[$owner getMaster] getName]] && ![string match SDF* [[$owner getMaster] getName]]} continue
      lassign [centre $owner] ox oy
      set d [expr {abs($ox - $px) + abs($oy - $py)}]
      if {$d < $best} {
        set best $d
        set nearest $other
      }
    }
    if {$nearest eq ""} {
      error "cts: no register shares the clock net [$net getName] of [$inst getName]/[[$iterm getMTerm] getName]"
    }
    lappend macro_pins $iterm $nearest
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $macro_pins] / 2}] SRAM clock pins taken off the tree"

# Build the trees of clk and hclk
# LVT buffers; the first tree levels use BUFx12 and larger, the leaves BUFx4 to BUFx8.
set_routing_layers -signal $signal_layers -clock $clock_layers
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -balance_levels \
  -repair_clock_nets

# Move leaf sinks that a macro cuts off from their buffer
# The builder clusters sinks without regard to the macros. On the clean build one leaf buffer west of the
# history macro also drove three registers east of it, and the routed leaf, detouring round the macro, read
# 89 ps of slew at SS against the 60 ps limit. Each such sink moves to the nearest leaf of the same tree on
# its own side, and the latency balancing below evens out the difference.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc macro_between {x1 y1 x2 y2} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box xmin ymin xmax ymax
    if {min($x1, $x2) <= $xmin && max($x1, $x2) >= $xmax && $y1 > $ymin && $y1 < $ymax && $y2 > $ymin && $y2 < $ymax} {
      return 1
    }
  }
  return 0
}
set leaf_drivers {}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [centre [$driver getInst]] x y
  dict lappend leaf_drivers $tree [list $net $x $y]
}
set moved 0
dict for {tree leaves} $leaf_drivers {
  foreach leaf $leaves {
    lassign $leaf net dx dy
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [string match clkload* [$inst getName]]} continue
      lassign [centre $inst] sx sy
      if {![macro_between $dx $dy $sx $sy]} continue
      set best ""
      set best_distance 1e18
      foreach other $leaves {
        lassign $other other_net ox oy
        if {$other_net eq $net || [macro_between $ox $oy $sx $sy]} continue
        set distance [expr {abs($ox - $sx) + abs($oy - $sy)}]
        if {$distance < $best_distance} {
          set best $other_net
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        puts "cts: no leaf of $tree on the side of [$inst getName]"
        continue
      }
      $iterm disconnect
      $iterm connect $best
      puts "cts: [$inst getName] moved from [$net getName] to [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
      incr moved
    }
  }
}
puts "cts: $moved leaf sinks moved to the side of their macro"

# Give each SRAM a clock buffer beside its pins
# The buffer is fed from the net that feeds its nearest register's leaf buffer, so the macro clock
# arrives one buffer level down like the registers', without loading their leaf net.
set macro_buffer [[ord::get_db] findMaster $macro_clock_buffer]
set count 0
foreach {iterm register} $macro_pins {
  set inst [$iterm getInst]
  set leaf_net [$register getNet]
  set leaf_driver [$leaf_net getFirstOutput]
  if {$leaf_driver eq "NULL"} {
    error "cts: the clock net [$leaf_net getName] has no driver"
  }
  set leaf_buffer [$leaf_driver getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  if {![info exists macro_net($inst)]} {
    set name clkbuf_macro_$count
    set buffer [odb::dbInst_create $block $macro_buffer $name]
    set box [$iterm getBBox]
    $buffer setLocation [expr {[$box xMin] - 3000}] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_macro_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set macro_net($inst) $net
    incr count
  }
  $iterm connect $macro_net($inst)
  puts "cts: [$inst getName]/[[$iterm getMTerm] getName] on [$macro_net($inst) getName], fed from [$feed getName] beside [[$register getInst] getName]"
}

# Rebuffer long clock wires
# With LVT buffers of the tree's own sizes: small or SLVT buffers on long clock wires are slow and leaky.
set_dont_use {BUFx2_* BUFx3_* BUFx4_* BUFx4f_* *_ASAP7_75t_SL}
repair_clock_nets -max_wire_length $clock_wire_length
unset_dont_use {BUFx2_* BUFx3_* BUFx4_* BUFx4f_* *_ASAP7_75t_SL}
set_flow_dont_use

# Legalize the tree buffers
detailed_placement
global_connect

# Port budgets now follow the built tree
set ::clock_tree_built 1
read_constraints constraints/pdec_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the latencies that the SRAM buffers and the rebuffering changed (flow/clock_balance.tcl)
report_clock_skew > $::env(REPORTS)/cts_skew_before_balance.rpt
foreach clock {clk hclk} {
  set added [balance_clock_latency $clock $clock_delay_cell $clock_delay_step $clock_balance_passes \
    {estimate_parasitics -placement} cts_clock]
  puts "cts: $clock $added delay cells"
}
detailed_placement
estimate_parasitics -placement

set reports $::env(REPORTS)
report_clock_skew > $reports/cts_skew_before_repair.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold at both corners, with the shift-mode checks of the reset inputs
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap -repair_tns 100 -setup_margin $setup_margin
add_shift_reset_hold_checks
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/cts_hold.rpt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $::env(OUT_DB)
puts "cts: wrote $::env(OUT_DB)"
