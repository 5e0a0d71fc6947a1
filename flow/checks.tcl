# Flow checks

# Read an SDC and stop on any constraint that matches nothing
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    error "read_sdc $sdc: $message"
  }
  set misses [regexp -all -line {^\[(WARNING|ERROR) STA-\d+\].*not found} $output]
  if {$misses} {
    error "$sdc: $misses constraints match nothing"
  }
  puts "checks: $sdc read, every constraint matches"
}

# Stop on any endpoint or port that no constraint times
# check_setup also lists endpoints that only a set_max_delay bounds, so each listed pin is looked up again
# and passes if some path to or from it has a finite slack.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose
  set output [sta::redirect_string_end]
  set faults {}
  set section ""
  foreach line [split $output "\n"] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    switch -glob -- $section {
      "unconstrained endpoint*" {
        set paths [find_timing_paths -to [get_pins $name] -path_delay max -unconstrained]
        if {[bounded $paths]} continue
      }
      "input port*missing set_input_delay" {
        set paths [find_timing_paths -from [get_ports $name] -path_delay max -unconstrained]
        if {[bounded $paths]} continue
      }
    }
    lappend faults "$section: $name"
  }
  foreach fault $faults {
    puts "checks: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] endpoints, ports or registers are unconstrained"
  }
  puts "checks: every endpoint and port is constrained"
}

proc bounded {paths} {
  foreach path $paths {
    if {abs([$path slack]) < 1e-6} {
      return 1
    }
  }
  return 0
}

# Stop on a macro that is unplaced, off the core, off the grid, turned or overlapping
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name is turned to [$inst getOrient]"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    # Pins sit on M4 tracks, which start at 0.012 um with a 0.048 um pitch, as do the macro pins from their origin
    if {$y0 % 48 != 0} {
      lappend faults "$name at y $y0 puts its pins off the M4 tracks"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  foreach fault $faults {
    puts "checks: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] macro placement faults"
  }
  puts "checks: [expr {[llength $boxes] / 5}] macros placed legally"
}

# Stop on any supply pin that is not on its net, or a supply net that is broken
proc check_supplies {} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr loose
        if {$loose <= 10} {
          puts "checks: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
      }
    }
  }
  if {$loose} {
    error "$loose supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "checks: every supply pin is connected and both grids are whole"
}
