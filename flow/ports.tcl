# Port buffers

# Give each data port a buffer beside its pin
# The port keeps its own name on the net between the pin and the buffer, because a netlist names a port's net
# after the port. That net is marked dont_touch, so that timing repair can neither remove the buffer nor put
# another cell between it and the pin. A port met only by one buffer keeps it, and the clock ports have theirs
# from the clock tree.
proc buffer_ports_at_pins {cell prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "ports: no master $cell"
  }
  set core [$block getCoreArea]
  set count 0
  set pin_nets {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {clk hclk}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $cells] == 0} continue
    if {[llength $cells] == 1 && [string match BUF* [lindex $cells 0]]} continue
    # The buffer stands inside the core at the pin's x, in the row nearest the pin's edge
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
    set buffer [odb::dbInst_create $block $master ${prefix}_$count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $net rename ${prefix}_inner_$count
    set pin_net [odb::dbNet_create $block $name]
    if {$pin_net eq "NULL"} {
      error "ports: cannot name the net of port $name after it"
    }
    $bterm disconnect
    $bterm connect $pin_net
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $pin_net
      [$buffer findITerm Y] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $pin_net
    }
    lappend pin_nets $pin_net
    incr count
  }
  # Connect the supplies, then mark the pin nets
  global_connect
  foreach pin_net $pin_nets {
    $pin_net setDoNotTouch 1
  }
  # Stop on any port whose net bears another name
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getName] ne [$bterm getName]} {
      error "ports: port [$bterm getName] is on net [$net getName]"
    }
  }
  return $count
}
