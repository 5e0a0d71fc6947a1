# Clock tree measurement

set script [file normalize [info script]]
cd [file dirname [file dirname $script]]
set in_db [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "build/flow/final.odb"}]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/measure"}]
file mkdir $reports

set modes {func constraints/pdec_func.sdc shift constraints/pdec_shift.sdc}
set corners {slow SS typical TT fast FF}
set figures {
  sinks registers macros network_pins slew_worst_ps slew_worst_pin slew_limit_sdc_ps
  slew_over slew_unannotated latency_min_ps latency_mean_ps latency_max_ps skew_ps port_registers port_skew_ps
}
set run_figures {mode corner database parasitics gates_released}

# Report a fault and stop
proc fail {message} {
  puts "measure_clocks: FAIL $message"
  exit 1
}

# Run every mode and corner in a session of its own
# Each session loads one corner only, because a generated or propagated clock's latency mixes corners when
# several are loaded.
if {![info exists ::env(CLOCK_MODE)]} {
  if {![file exists $in_db]} {
    fail "cannot read $in_db"
  }
  puts "measure_clocks: $in_db, reports in $reports"
  set failed {}
  foreach {mode sdc} $modes {
    foreach {corner tag} $corners {
      set run ${mode}_$corner
      set ::env(CLOCK_MODE) $mode
      set ::env(CLOCK_CORNER) $corner
      set ::env(IN_DB) $in_db
      set ::env(REPORTS) $reports
      file delete $reports/clocks_$run.tsv
      set start [clock seconds]
      set status [catch {
        exec openroad -threads 4 -exit -no_init -no_splash $script -log $reports/clocks_$run.log >/dev/null 2>@1
      }]
      set seconds [expr {[clock seconds] - $start}]
      if {$status} {
        lappend failed $run
      }
      puts "measure_clocks: $run [expr {$status ? "failed" : "done"}] in $seconds s, log $reports/clocks_$run.log"
    }
  }

  # Read back every run's table
  set rows {}
  foreach {mode sdc} $modes {
    foreach {corner tag} $corners {
      set run ${mode}_$corner
      set table $reports/clocks_$run.tsv
      if {![file exists $table]} {
        puts "measure_clocks: FAIL $run wrote no $table"
        lappend failed $run
        continue
      }
      set file [open $table]
      set lines [split [string trimright [read $file] \n] \n]
      close $file
      if {[lindex $lines 0] ne "clock\tfigure\tvalue\tlimit\tresult"} {
        puts "measure_clocks: FAIL $table has an unknown header"
        lappend failed $run
        continue
      }
      unset -nocomplain value
      foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        lassign $fields clock figure number limit result
        if {[llength $fields] != 5 || ($clock eq "-" ? $figure ni $run_figures : $figure ni $figures)} {
          puts "measure_clocks: FAIL $table has an unknown line: $line"
          lappend failed $run
          continue
        }
        set value($clock,$figure) [list $number $limit $result]
        if {$result eq "fail"} {
          lappend failed $run
        }
      }
      foreach figure $run_figures {
        if {![info exists value(-,$figure)]} {
          puts "measure_clocks: FAIL $table lacks $figure"
          lappend failed $run
        }
      }
      foreach clock {clk hclk} {
        foreach figure $figures {
          if {![info exists value($clock,$figure)]} {
            puts "measure_clocks: FAIL $table lacks $figure of $clock"
            lappend failed $run
          }
        }
        if {![info exists value($clock,skew_ps)]} continue
        set cells [list $mode $corner $clock [lindex $value(-,parasitics) 0]]
        foreach figure {slew_worst_ps slew_over latency_min_ps latency_mean_ps latency_max_ps skew_ps port_skew_ps} {
          lappend cells [lindex $value($clock,$figure) 0]
        }
        lassign $value($clock,slew_worst_ps) worst limit result
        foreach figure $figures {
          if {[lindex $value($clock,$figure) 2] eq "fail"} {
            set result fail
          }
        }
        lappend cells [expr {$limit eq "" ? "none" : $limit}] $result
        lappend rows $cells
      }
    }
  }

  # Print the summary
  set format "%-6s %-8s %-5s %-10s %8s %5s %8s %8s %8s %8s %9s %6s %s"
  puts [format $format mode corner clock parasitics slew_ps over lat_min lat_mean lat_max skew port_skew limit result]
  foreach cells $rows {
    puts [format $format {*}$cells]
  }
  set failed [lsort -unique $failed]
  if {[llength $failed]} {
    fail "[llength $failed] of 6 runs failed: $failed"
  }
  puts "measure_clocks: PASS, 6 runs"
  exit 0
}

# Check the run's settings
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
if {![dict exists $modes $mode] || ![dict exists $corners $corner]} {
  fail "unknown mode $mode or corner $corner"
}
set run ${mode}_$corner
if {![file exists $in_db]} {
  fail "cannot read $in_db"
}
puts "measure_clocks: $run on $in_db"

# Read the corner's views
# The releases are those of the flow's slow and fast views. The SRAM macros have a typical view only.
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [dict get $corners $corner]
suppress_message STA 1212
foreach vt {LVT SLVT RVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib*] 0]
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $in_db
set block [ord::get_db_block]

# Extract a routed layout, estimate any other
# ASAP7 has one set of extraction rules, so every corner reads the same parasitics.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # The technology LEF carries no via resistance: set the platform's values (setRC.tcl, in kilohm) on the cuts.
  dict for {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $reports/clocks.spef
  read_spef $reports/clocks.spef
  set parasitics extracted

  # List the drivers that the extraction missed
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  foreach line [split [sta::redirect_string_end] \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      set missed($name) 1
    }
  }
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics estimated
}
puts "measure_clocks: parasitics $parasitics"

# Read the mode's constraints on the built tree
source flow/checks.tcl
set ::clock_tree_built 1
read_constraints [dict get $modes $mode]
if {[info exists ::env(CLOCK_EXTRA_SDC)]} {
  read_constraints $::env(CLOCK_EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# Read the clock-path slew limits and port budgets back from the timer
write_sdc $reports/clocks_$run.sdc
set file [open $reports/clocks_$run.sdc]
set written [split [read $file] \n]
close $file
set budgeted {}
foreach line $written {
  if {[string match "set_max_transition*-clock_path*" $line]} {
    if {![regexp {^set_max_transition((?: -\w+)+) ([0-9.]+) \[get_clocks \{([^\}]+)\}\]$} $line -> options limit names]} {
      fail "cannot read back $line"
    }
    foreach name $names {
      if {![info exists sdc_limit($name)] || $limit < $sdc_limit($name)} {
        set sdc_limit($name) $limit
      }
    }
  }
  if {[regexp {^set_(input|output)_delay .* -clock \[get_clocks \{([^\}]+)\}\]} $line -> direction name]} {
    foreach {match port} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $line] {
      dict set budgeted $name $direction $port 1
    }
  }
}

# Tell whether a cell has a register clock pin
proc sequential {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return 1
    }
  }
  return 0
}

# Trace each clock from its source port
# Buffers, inverters and other logic pass the clock to their outputs, clock gates from CLK to GCLK.
# Register and macro clock pins end it.
proc trace_clock {port_pin} {
  set found [list $port_pin source]
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port_pin]]
  set queue [list [get_nets [[$bterm getNet] getName]]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set port [get_property $pin lib_pin_name]
      set outputs {}
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        lappend found $pin macro
      } elseif {[get_property $pin is_register_clock]} {
        lappend found $pin register
      } elseif {[get_property $cell is_clock_gate]} {
        if {$port ne "CLK"} {
          fail "the clock reaches the enable [get_full_name $pin]"
        }
        lappend found $pin gate_in
        set outputs [get_pins [get_full_name $cell]/GCLK]
        set kind gate_out
      } elseif {[sequential $cell]} {
        fail "the clock reaches data pin [get_full_name $pin] of $master"
      } else {
        set kind [expr {[regexp {^(BUF|INV|CKINV|HB)} $master] ? "buffer" : "logic"}]
        lappend found $pin ${kind}_in
        set outputs [get_pins -of_objects $cell -filter "direction==output"]
        set kind ${kind}_out
      }
      foreach output $outputs {
        # An output that drives no net (the tree builder's dummy loads) carries no clock on.
        set next [get_nets -quiet -of_objects $output]
        if {$next in {"" NULL}} continue
        lappend found $output $kind
        lappend queue $next
      }
    }
  }
  return $found
}

# Measure slew at every pin of each clock network
set table [open $reports/clocks_$run.tsv w]
puts $table "clock\tfigure\tvalue\tlimit\tresult"
puts $table "-\tmode\t$mode\t\t"
puts $table "-\tcorner\t$corner\t\t"
puts $table "-\tdatabase\t$in_db\t\t"
puts $table "-\tparasitics\t$parasitics\t\t"
set pins_table [open $reports/clock_pins_$run.tsv w]
puts $pins_table "clock\tpin\tkind\tslew_ps\tlatency_ps\tport_register"
set failed 0
set clocks [lsort [lmap clock [all_clocks] {get_property $clock name}]]
foreach clock $clocks {
  set port_pin [lindex [get_property [get_clocks $clock] sources] 0]
  set network($clock) [trace_clock $port_pin]
  set limits {}
  if {[info exists sdc_limit($clock)]} {
    lappend limits $sdc_limit($clock)
  }
  set limit [expr {[llength $limits] ? [tcl::mathfunc::min {*}$limits] : ""}]
  set worst 0.0
  set worst_pin ""
  set over 0
  set unannotated 0
  foreach {pin kind} $network($clock) {
    set value [get_property $pin slew_max]
    set name [get_full_name $pin]
    if {[info exists missed($name)] && ($kind eq "source" || [llength [get_nets -of_objects $pin]])} {
      set value ""
    }
    if {![string is double -strict $value] || $value <= 0.0 || [string match *INF* $value]} {
      incr unannotated
      puts "measure_clocks: $clock $name has no slew or no extracted net"
      set slew($pin) ""
      continue
    }
    set slew($pin) $value
    if {$value > $worst} {
      set worst $value
      set worst_pin $name
    }
    if {$limit ne "" && $value > $limit} {
      incr over
    }
  }
  set result [expr {$over || $unannotated ? "fail" : "pass"}]
  if {$result eq "fail"} {
    incr failed
  }
  puts $table [format "%s\tslew_worst_ps\t%.1f\t%s\t%s" $clock $worst $limit $result]
  puts $table "$clock\tslew_worst_pin\t$worst_pin\t\t"
  puts $table "$clock\tslew_limit_sdc_ps\t[expr {[info exists sdc_limit($clock)] ? $sdc_limit($clock) : "none"}]\t\t"
  puts $table "$clock\tslew_over\t$over\t0\t[expr {$over ? "fail" : "pass"}]"
  puts $table "$clock\tslew_unannotated\t$unannotated\t0\t[expr {$unannotated ? "fail" : "pass"}]"
  puts $table "$clock\tnetwork_pins\t[expr {[llength $network($clock)] / 2}]\t\t"
  puts [format "measure_clocks: %s slew worst %.1f ps at %s, limit %s, %d over, %d unannotated" \
    $clock $worst $worst_pin [expr {$limit eq "" ? "none" : "$limit ps"}] $over $unannotated]
}

# Free the clock gates' test enables before reading arrivals
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, as in shift mode, so the gated registers
# would show no latency. The CLK to GCLK rise arc has no condition, so its delay is the same with SE at 0.
suppress_message STA 1521
set enables {}
foreach cell [get_cells -hierarchical -filter "is_clock_gate==1"] {
  lappend enables [get_pins [get_full_name $cell]/SE]
}
if {[llength $enables]} {
  set_case_analysis 0 $enables
}
puts $table "-\tgates_released\t[llength $enables]\t\t"

# Find the registers on port paths
foreach clock $clocks {
  set port_cells($clock) {}
  foreach direction {input output} {
    if {![dict exists $budgeted $clock $direction]} continue
    set ports [get_ports [dict keys [dict get $budgeted $clock $direction]]]
    if {$direction eq "input"} {
      set ends [get_fanout -from $ports -endpoints_only -flat -trace_arcs enabled]
    } else {
      set ends [get_fanin -to $ports -startpoints_only -flat -trace_arcs enabled]
    }
    foreach end $ends {
      if {[get_property $end is_port]} continue
      dict set port_cells($clock) [get_full_name [get_cells -of_objects $end]] 1
    }
  }
}

# Measure latency from the clock port to every register and macro clock pin
foreach clock $clocks {
  set port_pin [lindex [get_property [get_clocks $clock] sources] 0]
  set origin [get_property $port_pin arrival_max_rise]
  set latencies {}
  set port_latencies {}
  set missing 0
  foreach {pin kind} $network($clock) {
    set latency ""
    set on_port 0
    if {$kind in {register macro}} {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || [string match *INF* $arrival]} {
        incr missing
        puts "measure_clocks: $clock [get_full_name $pin] has no rising arrival"
      } else {
        set latency [expr {$arrival - $origin}]
        lappend latencies $latency
        if {[dict exists $port_cells($clock) [get_full_name [get_cells -of_objects $pin]]]} {
          set on_port 1
          lappend port_latencies $latency
        }
      }
    }
    puts $pins_table [format "%s\t%s\t%s\t%s\t%s\t%d" $clock [get_full_name $pin] $kind \
      [expr {$slew($pin) eq "" ? "" : [format %.1f $slew($pin)]}] \
      [expr {$latency eq "" ? "" : [format %.1f $latency]}] $on_port]
  }
  set sinks [expr {[llength $latencies] + $missing}]
  set registers 0
  set macros 0
  foreach {pin kind} $network($clock) {
    incr registers [expr {$kind eq "register"}]
    incr macros [expr {$kind eq "macro"}]
  }
  set sink_result [expr {$missing || $sinks == 0 ? "fail" : "pass"}]
  if {$sink_result eq "fail"} {
    incr failed
  }
  puts $table "$clock\tsinks\t$sinks\t\t$sink_result"
  puts $table "$clock\tregisters\t$registers\t\t"
  puts $table "$clock\tmacros\t$macros\t\t"
  if {[llength $latencies]} {
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts $table [format "%s\tlatency_min_ps\t%.1f\t\t" $clock $low]
    puts $table [format "%s\tlatency_mean_ps\t%.1f\t\t" $clock $mean]
    puts $table [format "%s\tlatency_max_ps\t%.1f\t\t" $clock $high]
    puts $table [format "%s\tskew_ps\t%.1f\t\t" $clock [expr {$high - $low}]]
    puts [format "measure_clocks: %s latency %.1f / %.1f / %.1f ps (min, mean, max) over %d sinks, skew %.1f ps" \
      $clock $low $mean $high [llength $latencies] [expr {$high - $low}]]
  }
  puts $table "$clock\tport_registers\t[llength $port_latencies]\t\t"
  if {[llength $port_latencies]} {
    set spread [expr {[tcl::mathfunc::max {*}$port_latencies] - [tcl::mathfunc::min {*}$port_latencies]}]
    puts $table [format "%s\tport_skew_ps\t%.1f\t\t" $clock $spread]
    puts [format "measure_clocks: %s skew %.1f ps over %d registers on port paths" $clock $spread [llength $port_latencies]]
  }
}
close $pins_table
close $table

if {$failed} {
  fail "$run: $failed clock figures over their limits or unmeasured, see $reports/clocks_$run.tsv"
}
puts "measure_clocks: $run PASS"
exit 0
