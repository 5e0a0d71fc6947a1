# Post-route ECO, one round
# Timing repair before routing works on estimated wires. A round reads the routed database's parasitics,
# extracted as sign-off extracts them, repairs clock slew, port-register clock arrival and port buffers (first
# round), then slew, setup and hold against them, moves only the new and resized cells, clears the changed
# nets' wires and routes them globally. It writes that database; flow/eco_route.tcl routes the changed nets in
# detail in a session of its own.
#   IN_DB, OUT_DB, REPORTS   databases and report folder
#   IN_SPEF                  the extracted parasitics of IN_DB
#   ECO_ROUND                1 or 2
source flow/corners.tcl
source flow/checks.tcl
source flow/settings.tcl
source flow/closure_settings.tcl
source flow/ports.tcl

# Round settings
# Margins below the limits (ps), and distances (um)
set clock_slew_limit 60.0
set eco_clock_slew_margin 0.0
set eco_clock_near 10.0
set eco_port_skew_target 45.0
set eco_port_leaf_window 15.0
set eco_port_leaf_distance 20.0
# A BUFx2 with one register load delays a clock by about 20 ps at SS.
set clock_delay_cell BUFx2_ASAP7_75t_L
set eco_clock_delay_per_buffer 20.0
set eco_setup_margin 10
set eco_hold_margin 10
# Ports that carry no budget in the functional constraints: the resets are bounded, the test controls held.
set unbudgeted_ports {rst_n hresetn scan_en test_mode}

read_db $::env(IN_DB)

# Keep a free site beside every cell that legalization moves
set_placement_padding -global -left $place_padding -right $place_padding
set block [ord::get_db_block]
set reports $::env(REPORTS)
set tag eco
set ::clock_tree_built 1
read_constraints constraints/pdec_func.sdc
set_propagated_clock [all_clocks]
set_flow_rc
set_flow_dont_use

# Parasitics
# The routed database is extracted in a session of its own (flow/extract.tcl), since extraction rewrites the
# wires that this round keeps. ASAP7 has one set of extraction rules, so both corners read the same file.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(IN_SPEF)
}

# Report the figures that the round works on
proc report_round {name} {
  global reports
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set electrical [sta::redirect_string_end]
  set misses [regexp -all -line {\(VIOLATED\)$} $electrical]
  set file [open $reports/${name}_electrical.rpt w]
  puts $file $electrical
  close $file
  report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/${name}_hold.rpt
  # The timer's internal unit is the second.
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "eco: %s setup %.1f ps (TNS %.1f ps), hold %.1f ps, %d slew or capacitance misses" $name \
    $setup [expr {[sta::total_negative_slack_cmd max] * 1e12}] $hold $misses]
  return [list $setup $hold $misses]
}

# Master name without its threshold voltage
# The LVT, SLVT and RVT cells of one function and size differ only in their implant layers, so a swap between
# them keeps every pin and wire where it was.
proc layout_name {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {} name
  return $name
}

# Snapshot of every cell and connection, to find what the round changes
proc snapshot {} {
  set cells {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [layout_name [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Nets whose pins changed or moved since a snapshot
proc touched_nets {start_cells start_nets} {
  set block [ord::get_db_block]
  lassign [snapshot] end_cells end_nets
  set touched {}
  dict for {name cell} $end_cells {
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $cell} {
      foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
  }
  dict for {name pins} $end_nets {
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
      dict set touched $name 1
    }
  }
  return $touched
}

# The clock network's pins, from the clock ports through buffers and gates
proc clock_net_loads {} {
  set loads {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}


# Hold of the reset inputs in shift mode (flow/corners.tcl)
add_shift_reset_hold_checks
lassign [report_round ${tag}_round${::env(ECO_ROUND)}_start] setup hold misses

# Rounds
# A round repairs against the parasitics extracted at its start and routes the changed nets again. The nets
# that it adds have no extracted parasitics while it repairs, so the second round (a session of its own)
# extracts again and repairs what the first left, if anything.
set round $::env(ECO_ROUND)
set round_name ${tag}_round$round
if {$round > 1 && $setup >= 0 && $hold >= 0 && $misses == 0} {
  puts "eco: round $round has nothing to repair"
  write_db $::env(OUT_DB)
  puts "eco: wrote $::env(OUT_DB)"
  exit
}
lassign [snapshot] start_cells start_nets
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# Clock pins over the clock slew limit
# A leaf wire that reaches far loads (two lane-group gates 39 um from their leaf buffer, 105 ps at SS) is cut
# by a buffer of the leaf's size halfway between the driver and each group of far loads. Loads near the
# driver are left on the net: their slew falls once the far wire is cut off.
set slew_target [expr {$clock_slew_limit - $eco_clock_slew_margin}]
set far {}
foreach iterm [clock_net_loads] {
  set slew [get_property [get_pins [pin_name $iterm]] slew_max]
  if {![string is double -strict $slew] || $slew <= $slew_target} continue
  set net [$iterm getNet]
  lassign [centre [[$net getFirstOutput] getInst]] dx dy
  lassign [centre [$iterm getInst]] lx ly
  set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
  puts [format "eco: clock pin %s at %.1f ps, %.1f um from its driver" [pin_name $iterm] $slew [expr {$distance / 1000.0}]]
  if {$distance < $eco_clock_near * 1000} continue
  dict lappend far [$net getName] $iterm
}
set count 0
dict for {name iterms} $far {
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  lassign [centre $driver] dx dy
  # Group the far loads that lie within the cluster distance of a group's first load
  set groups {}
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] lx ly
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      set first [lindex $groups $i 0]
      lassign [centre [$first getInst]] fx fy
      if {abs($lx - $fx) + abs($ly - $fy) <= $eco_clock_near * 1000} {
        lset groups $i [concat [lindex $groups $i] [list $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $iterm]
    }
  }
  foreach group $groups {
    set x 0
    set y 0
    foreach iterm $group {
      lassign [centre [$iterm getInst]] cx cy
      incr x $cx
      incr y $cy
    }
    set x [expr {($x / [llength $group] + $dx) / 2}]
    set y [expr {($y / [llength $group] + $dy) / 2}]
    set buffer [odb::dbInst_create $block [$driver getMaster] eco_clock_slew_${round}_$count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block eco_clock_slew_net_${round}_$count]
    $branch setSigType CLOCK
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    puts "eco: [llength $group] loads of $name behind [$buffer getName] ([[$driver getMaster] getName])"
    incr count
  }
}
puts "eco: $count clock buffers added for slew"

if {$round == 1} {
  # Port registers far from the mean clock arrival
  # Port budgets are set against the mean arrival of each clock's registers, so a port register that is
  # clocked much earlier or later than the mean eats its port's budget. An early one moves to the nearest leaf
  # net of the same clock and the same gates whose registers are clocked near the mean.
  suppress_message STA 1521
  proc gates_above {net} {
    # The clock gates between the clock port and this net
    set gates {}
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates [$inst getName]
        set net [[$inst findITerm CLK] getNet]
      } else {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
      }
    }
    return $gates
  }
  foreach clock {clk hclk} {
    set arrivals {}
    set leaf_arrival {}
    set registers [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock==1"]
    foreach pin $registers {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} continue
      dict set arrivals [get_full_name $pin] $arrival
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend leaf_arrival [[$iterm getNet] getName] $arrival
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set port_pins {}
    set inputs {}
    foreach port [all_inputs -no_clocks] {
      if {[get_full_name $port] ni $unbudgeted_ports} {
        lappend inputs $port
      }
    }
    foreach end [get_fanout -from $inputs -endpoints_only -flat] {
      lappend port_pins $end
    }
    foreach start [get_fanin -to [all_outputs] -startpoints_only -flat] {
      lappend port_pins $start
    }
    set moved 0
    set delayed 0
    set chains {}
    set done {}
    foreach pin $port_pins {
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      if {[dict exists $done [get_full_name $cell]]} continue
      dict set done [get_full_name $cell] 1
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {$clock_pin eq "" || ![dict exists $arrivals [get_full_name $clock_pin]]} continue
      set arrival [dict get $arrivals [get_full_name $clock_pin]]
      if {$arrival >= $mean - $eco_port_skew_target} continue
      set iterm [sta::sta_to_db_pin $clock_pin]
      set here [$iterm getNet]
      set gates [gates_above $here]
      lassign [centre [$iterm getInst]] px py
      set best ""
      set best_distance 1e18
      dict for {name list} $leaf_arrival {
        set leaf_mean [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
        if {abs($leaf_mean - $mean) > $eco_port_leaf_window} continue
        set net [$block findNet $name]
        if {[gates_above $net] ne $gates} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        # Only register leaves: a net that clocks an SRAM is left to its macro.
        set macro 0
        foreach load [$net getITerms] {
          if {[[[$load getInst] getMaster] isBlock]} {
            set macro 1
          }
        }
        if {$macro} continue
        lassign [centre [$driver getInst]] dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$distance > $eco_port_leaf_distance * 1000} continue
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
      if {$best ne ""} {
        $iterm disconnect
        $iterm connect $best
        incr moved
        puts [format "eco: port register %s at %.1f ps (mean %.1f) moved from %s to %s, %.1f um away" \
          [get_full_name $cell] $arrival $mean [$here getName] [$best getName] [expr {$best_distance / 1000.0}]]
        continue
      }
      # No such leaf within reach: delay the register's clock by a chain of small buffers beside it. The port
      # registers of one leaf that need the same delay share a chain.
      set count [expr {int(ceil(($mean - $eco_port_leaf_window - $arrival) / $eco_clock_delay_per_buffer))}]
      set key "[$here getName] $count"
      if {[dict exists $chains $key]} {
        $iterm disconnect
        $iterm connect [dict get $chains $key]
        puts [format "eco: port register %s at %.1f ps (mean %.1f) clocked through the chain of %s" \
          [get_full_name $cell] $arrival $mean [[dict get $chains $key] getName]]
        continue
      }
      set net $here
      for {set i 0} {$i < $count} {incr i} {
        # The last buffer of a chain drives the registers, so it has the leaf driver's size.
      set master [expr {$i == $count - 1 ? [[[$here getFirstOutput] getInst] getMaster] : [[ord::get_db] findMaster $clock_delay_cell]}]
      set buffer [odb::dbInst_create $block $master eco_clock_delay_${delayed}_$i]
        $buffer setLocation [expr {$px + 1000 * ($i + 1)}] $py
        $buffer setPlacementStatus PLACED
        set next [odb::dbNet_create $block eco_clock_delay_net_${delayed}_$i]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        set net $next
      }
      $iterm disconnect
      $iterm connect $net
      dict set chains $key $net
      incr delayed
      puts [format "eco: port register %s at %.1f ps (mean %.1f) clocked through %d buffers" \
        [get_full_name $cell] $arrival $mean $count]
    }
    puts "eco: $clock: $moved port registers moved to leaves near the mean arrival, $delayed buffer chains added"
  }

  # Port buffers
  # The placement repair stage buffers the ports (flow/ports.tcl); this is its guard, and finds none to add
  # unless a repair removed one.
  puts "eco: [buffer_ports_at_pins $port_buffer_cell eco_port_buffer] ports buffered"

}

# Repair slew and capacitance, then setup, then hold at both corners
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100 -setup_margin $eco_setup_margin

# Repair hold with a margin only when the round routes anyway
# Wires that a round routes again differ from the extraction that it repaired against. A round that has
# changed no wire so far keeps the extraction exact and repairs only a hold miss.
if {[dict size [touched_nets $start_cells $start_nets]] > 0 || [sta::worst_slack_cmd min] < 0} {
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
} else {
  puts "eco: no wire changed and hold is met, no hold repair"
}

# Legalize only the new and resized cells
lassign [snapshot] end_cells end_nets
set movable 0
set locked {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} continue
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [layout_name [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr movable
  }
}
puts "eco: $movable new or resized cells to legalize"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route again every net whose pins changed or moved
set touched [touched_nets $start_cells $start_nets]
set rewired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: [dict size $touched] nets changed, $rewired routed ones cleared"
global_route -end_incremental -congestion_report_file $reports/${round_name}_congestion.rpt
global_connect
check_supplies

write_db $::env(OUT_DB)
puts "eco: wrote $::env(OUT_DB)"
