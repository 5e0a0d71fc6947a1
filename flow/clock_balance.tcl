# Clock latency balancing

# The sinks under each clock net, and each net's driver
proc clock_tree_nets {root_net} {
  set order {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend order $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      # A buffer, inverter or clock gate passes the clock on to its output net
      set name [$master getName]
      if {[string match BUF* $name] || [string match ICG* $name] || [string match INV* $name]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $order
}

# The latency of a sink pin (ps), or an empty string if it has no rising arrival
proc sink_latency {iterm origin} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    return ""
  }
  return [expr {$arrival - $origin}]
}

proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  set name [$master getName]
  return [expr {[string match DFF* $name] || [string match SDF* $name] || [string match ASYNC* $name]}]
}

# Delay early subtrees of a clock's tree, top down
# The target is the clock's latest sink. A subtree whose latest sink is at least STEP earlier gets a chain of
# CELL in front of its driver, so that one chain serves all of its sinks. The chains are one cell short of the
# room rather than one over it, and each pass measures the delay that the last pass's chains gave. REFRESH
# brings the parasitics up to date after a pass's changes, and TAG starts the names of the new cells and nets.
proc balance_clock_latency {clock cell step passes refresh tag} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "clock_balance: no master $cell"
  }
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set bterm [$block findBTerm [get_full_name $source]]
  set root_net [$bterm getNet]
  set added 0
  set chains {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    # Bring the timing graph up to date before reading arrivals
    sta::worst_slack_cmd max
    set origin [get_property $source arrival_max_rise]
    set nets [clock_tree_nets $root_net]
    # Latest sink latency under each net, from the leaves up
    array unset latest
    array unset earliest
    set target -1e9
    set low 1e9
    foreach net [lreverse $nets] {
      set max -1e9
      set min 1e9
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_clock_sink $iterm]} {
          set latency [sink_latency $iterm $origin]
          if {$latency eq ""} continue
          set max [expr {max($max, $latency)}]
          set min [expr {min($min, $latency)}]
        } else {
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [info exists latest([$out getNet])]} {
              set max [expr {max($max, $latest([$out getNet]))}]
              set min [expr {min($min, $earliest([$out getNet]))}]
            }
          }
        }
      }
      if {$max > -1e9} {
        set latest($net) $max
        set earliest($net) $min
      }
    }
    set target $latest($root_net)
    set low $earliest($root_net)
    # Measure the delay that the previous pass's chains gave, per cell, and keep the largest, so that the next
    # chains fall short of their room rather than over it
    set measured {}
    foreach {first input count} $chains {
      set from [get_property [get_pins "[$first getName]/A"] arrival_max_rise]
      set to [get_property [get_pins "[[$input getInst] getName]/[[$input getMTerm] getName]"] arrival_max_rise]
      lappend measured [expr {($to - $from) / $count}]
    }
    if {[llength $measured]} {
      set step [tcl::mathfunc::max {*}$measured]
      puts [format "clock_balance: %s delay cell measured at %.1f to %.1f ps a cell" $clock \
        [tcl::mathfunc::min {*}$measured] $step]
    }
    set chains {}
    puts [format "clock_balance: %s pass %d, latency %.1f to %.1f ps, skew %.1f ps" $clock $pass $low $target \
      [expr {$target - $low}]]
    if {$pass == $passes} {
      # The earliest and latest sinks, with the nets that clock them
      set sinks {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [is_clock_sink $iterm]} {
            set latency [sink_latency $iterm $origin]
            if {$latency ne ""} {
              lappend sinks [list $latency [[$iterm getInst] getName] [$net getName]]
            }
          }
        }
      }
      set sinks [lsort -real -index 0 $sinks]
      foreach sink [concat [lrange $sinks 0 4] [lrange $sinks end-4 end]] {
        puts [format "clock_balance: %s %.1f ps %s on %s" $clock {*}$sink]
      }
      break
    }
    # Top down: a net's subtree is delayed by what its parents' chains have not already given it
    # Split the early sinks of a leaf net whose sinks spread over more than a delay cell onto a copy of its
    # driver, fed from the same net and placed among them, so that the next pass can delay them on their own
    set split 0
    foreach net $nets {
      if {![info exists latest($net)] || $net eq $root_net} continue
      if {$latest($net) - $earliest($net) < $step} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set early {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_clock_sink $iterm]} continue
        set latency [sink_latency $iterm $origin]
        if {$latency ne "" && $latency < $latest($net) - $step} {
          lappend early $iterm
        }
      }
      if {[llength $early] == 0} continue
      set x 0
      set y 0
      foreach iterm $early {
        set box [[$iterm getInst] getBBox]
        incr x [$box xMin]
        incr y [$box yMin]
      }
      set copy [odb::dbInst_create $block [$inst getMaster] ${tag}_split_${clock}_${pass}_$split]
      if {$copy eq "NULL"} {
        error "clock_balance: cannot create ${tag}_split_${clock}_${pass}_$split"
      }
      $copy setLocation [expr {$x / [llength $early]}] [expr {$y / [llength $early]}]
      $copy setPlacementStatus PLACED
      set leaf [odb::dbNet_create $block ${tag}_split_net_${clock}_${pass}_$split]
      $leaf setSigType CLOCK
      [$copy findITerm A] connect [[$inst findITerm A] getNet]
      [$copy findITerm Y] connect $leaf
      foreach iterm $early {
        $iterm disconnect
        $iterm connect $leaf
      }
      incr split
    }
    if {$split} {
      puts "clock_balance: $clock pass $pass split the early sinks of $split leaf nets"
    }

    array unset given
    set given($root_net) 0.0
    set inserted 0
    foreach net $nets {
      if {![info exists latest($net)]} continue
      if {![info exists given($net)]} {
        set given($net) 0.0
      }
      set room [expr {$target - $latest($net) - $given($net)}]
      set count [expr {int(floor($room / $step))}]
      set driver [$net getFirstOutput]
      if {$count >= 1 && $driver ne "NULL" && $net ne $root_net} {
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
          set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} continue
        set feed [$input getNet]
        set box [$inst getBBox]
        set chain $feed
        for {set i 0} {$i < $count} {incr i} {
          set buffer [odb::dbInst_create $block $master ${tag}_delay_${clock}_${pass}_$added]
          if {$buffer eq "NULL"} {
            error "clock_balance: cannot create ${tag}_delay_${clock}_${pass}_$added"
          }
          if {$i == 0} {
            lappend chains $buffer $input $count
          }
          $buffer setLocation [expr {[$box xMin] - 600 * ($i + 1)}] [$box yMin]
          $buffer setPlacementStatus PLACED
          set next [odb::dbNet_create $block ${tag}_delay_net_${clock}_${pass}_$added]
          $next setSigType CLOCK
          [$buffer findITerm A] connect $chain
          [$buffer findITerm Y] connect $next
          set chain $next
          incr added
        }
        $input disconnect
        $input connect $chain
        incr inserted $count
        set given($net) [expr {$given($net) + $count * $step}]
      }
      # Children inherit what this net's chain and its parents' gave
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [is_clock_sink $iterm]} continue
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            set given([$out getNet]) $given($net)
          }
        }
      }
    }
    puts "clock_balance: $clock pass $pass inserted $inserted delay cells"
    if {$inserted == 0 && $split == 0} break
    {*}$refresh
  }
  return $added
}
