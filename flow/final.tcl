# Fill and write the final views
source flow/checks.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]

# Fill every row
# Each threshold's implant needs fill of its own kind beside it.
set fillers {}
foreach vt {L SL R} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

# Stop on any gap left in the rows
# The rows stop at the macros' halos, so the cells must cover the rows' whole area.
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + wide([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + wide([$master getWidth]) * [$master getHeight]}]
}
set gap [expr {($row_area - $cell_area) / 1e6}]
puts [format "final: rows %.1f um2, cells %.1f um2, gap %.3f um2" [expr {$row_area / 1e6}] [expr {$cell_area / 1e6}] $gap]
if {$gap > 0.001} {
  error "final: [format %.3f $gap] um2 of the rows is left unfilled"
}

# Give each port's net the port's name
# A netlist names a port's net after the port, so a net that bears a port's name while the port sits on
# another net shorts the two in the written Verilog. The port buffers of placement repair (flow/ports.tcl)
# already keep the port's name on the pin side, so this is a guard; it swaps the names and keeps the wires.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set name [$bterm getName]
  if {[$net getName] eq $name} continue
  set inner [$block findNet $name]
  if {$inner ne "NULL"} {
    $inner rename "port_inner_$renamed"
  }
  $net rename $name
  incr renamed
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getName] ne [$bterm getName]} {
    error "final: port [$bterm getName] is on net [$net getName]"
  }
}
puts "final: $renamed port nets renamed after their ports"

# Write the database, its DEF and the netlist
set base [file rootname $::env(OUT_DB)]
write_db $::env(OUT_DB)
write_def $base.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $base.v
puts "final: wrote $::env(OUT_DB), $base.def and $base.v"
