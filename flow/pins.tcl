# Pins
source flow/settings.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Pins stand on M5 tracks, 0.012 um from the die edge with a 0.048 um pitch
set track_offset 12
set track_pitch 48
set used {}

# Put a group of pins in order, centred on a point of the edge, on the first free tracks
# A pin keeps two free tracks to each side.
proc place_group {names edge centre spacing} {
  global track_offset track_pitch used die pin_layer
  set y [expr {$edge eq "south" ? [$die yMin] + 96 : [$die yMax] - 96}]
  set start [expr {$centre - ([llength $names] - 1) * $spacing / 2}]
  foreach name $names {
    set track [expr {round(($start - $track_offset) / double($track_pitch))}]
    while {[lsearch -exact $used $track] >= 0} {
      incr track 3
    }
    lappend used [expr {$track - 2}] [expr {$track - 1}] $track [expr {$track + 1}] [expr {$track + 2}]
    set x [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    set start [expr {$start + $spacing}]
  }
  puts "pins: [llength $names] on the $edge edge from [lindex $names 0] to [lindex $names end]"
}

# Collect the port names of an interface in bit order
proc ports {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# Find the centre of a macro by its master
proc macro_centre {master_name} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  error "pins: no $master_name in the design"
}

# Ingress on the south edge, centred on the channel buffer that it writes
set spacing [expr {round($pin_spacing * 1000)}]
set channel [macro_centre fakeregfile_128x64]
place_group [concat [ports s_axis_tvalid] [ports s_axis_tready] [ports s_axis_tlast] [ports s_axis_tdata*]] \
  south $channel $spacing

# Decoder clock on the south edge at the middle of the strip, below the centre column, so that the trunk of its
# tree reaches both ends equally
place_group [ports clk] south [expr {([$die xMin] + [$die xMax]) / 2}] $spacing

# Reset and test controls on the south edge, west of the ingress bus
set west_of_ingress [expr {$channel - 70 * $spacing}]
place_group [concat [ports rst_n] [ports scan_en] [ports test_mode]] south $west_of_ingress $spacing

# Egress and AHB-Lite on the north edge, on either side of the centre column
set history [macro_centre fakeram7_256x32]
set centre [expr {($channel + $history) / 2}]
place_group [concat [ports m_axis_tvalid] [ports m_axis_tready] [ports m_axis_tlast] [ports m_axis_tdata*]] \
  north [expr {$centre - 40 * $spacing}] $spacing
place_group [concat [ports hclk] [ports hresetn] [ports ahb_*]] north [expr {$centre + 45 * $spacing}] $spacing

# Scan ports
# Chain 0 serves the fabric flops near the AHB-Lite pins. The decoder chains run south to north in
# strips of equal flop count, so their ports are spread evenly along both edges.
set scan_inputs [ports scan_in*]
set scan_outputs [ports scan_out*]
place_group [lindex $scan_inputs 0] south [expr {$west_of_ingress - 6 * $spacing}] $spacing
place_group [lindex $scan_outputs 0] north [expr {$centre + 90 * $spacing}] $spacing
set chains [expr {[llength $scan_inputs] - 1}]
set strip [expr {[$core dx] / $chains}]
for {set chain 1} {$chain <= $chains} {incr chain} {
  set x [expr {[$core xMin] + ($chain - 0.5) * $strip}]
  place_group [list "scan_in\[$chain\]"] south $x $spacing
  place_group [list "scan_out\[$chain\]"] north $x $spacing
}

# Check that every port is placed on the north or south edge
foreach bterm [$block getBTerms] {
  set placed 0
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
      set placed 1
    }
  }
  if {!$placed} {
    error "pins: [$bterm getName] is not on the north or south edge"
  }
}

write_db $::env(OUT_DB)
puts "pins: wrote $::env(OUT_DB)"
