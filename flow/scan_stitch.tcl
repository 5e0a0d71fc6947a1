# Scan chains
source flow/libraries.tcl
source flow/checks.tcl
source flow/settings.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]

# Trace a clock net back through the clock gates to its port
proc clock_port {net} {
  global root
  if {[info exists root($net)]} {
    return $root($net)
  }
  set found ""
  foreach bterm [$net getBTerms] {
    set found [$bterm getName]
  }
  if {$found eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set gate [$iterm getInst]
      set input [$gate findITerm CLK]
      if {$input eq "NULL"} {
        set input [$gate findITerm A]
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        error "scan_stitch: cannot trace the clock through [$gate getName]"
      }
      set found [clock_port [$input getNet]]
    }
  }
  set root($net) $found
  return $found
}

# Sort the scan flops by clock
set flops(clk) {}
set flops(hclk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![info exists flops($port)]} {
    error "scan_stitch: [$inst getName] is clocked from $port"
  }
  set box [$inst getBBox]
  lappend flops($port) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
}
set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
puts "scan_stitch: [llength $flops(clk)] clk flops, [llength $flops(hclk)] hclk flops, $chains chains"

# Order a strip of flops from south to north, serpentine in bands of two rows
proc serpentine {members} {
  set band 540
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Hold back each synchronizer's second stage, to follow its first stage in the chain
# The first stage then drives only the second stage, through D and SI, and no chain ends on it.
foreach port {clk hclk} {
  set names {}
  foreach member $flops($port) {
    dict set names [string map {\\ {}} [[lindex $member 0] getName]] [lindex $member 0]
  }
  set kept {}
  foreach member $flops($port) {
    set name [string map {\\ {}} [[lindex $member 0] getName]]
    if {[regexp {^(.*)\.stage_2(\[\d+\])?$} $name -> prefix bit] && [dict exists $names "$prefix.stage_1$bit"]} {
      set second([dict get $names "$prefix.stage_1$bit"]) [lindex $member 0]
      continue
    }
    lappend kept $member
  }
  set flops($port) $kept
}
proc with_second_stages {order} {
  global second
  set full {}
  foreach inst $order {
    lappend full $inst
    if {[info exists second($inst)]} {
      lappend full $second($inst)
    }
  }
  return $full
}

# Chain 0 takes the fabric flops, the others strips of the decoder flops from west to east
set order(0) [with_second_stages [serpentine $flops(hclk)]]
set decoder [lsort -integer -index 1 $flops(clk)]
set strips [expr {$chains - 1}]
set count [llength $decoder]
for {set chain 1} {$chain < $chains} {incr chain} {
  set first [expr {($chain - 1) * $count / $strips}]
  set last [expr {$chain * $count / $strips - 1}]
  set order($chain) [with_second_stages [serpentine [lrange $decoder $first $last]]]
}

# Stitch each chain from scan_in to scan_out
# The chain goes through SI and QN, so it inverts at every flop.
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [llength $order($chain)]
  if {$length > $chain_limit} {
    error "scan_stitch: chain $chain has $length flops, over $chain_limit"
  }
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order($chain) {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "scan_stitch: scan_out\[$chain\] has no port buffer to take the chain"
  }
  set tie [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  if {[llength [$tie getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
  }
  puts "scan_stitch: chain $chain has $length flops"
}

# Check the functional constraints with the chains in place
read_constraints constraints/pdec_func.sdc
check_constraints

write_db $::env(OUT_DB)
puts "scan_stitch: wrote $::env(OUT_DB)"
