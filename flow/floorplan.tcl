# Floorplan
source flow/libraries.tcl
source flow/checks.tcl
source flow/settings.tcl
read_db $::env(IN_DB)

# Check the functional constraints on the synthesized netlist
read_constraints constraints/pdec_func.sdc
check_constraints

# Measure the synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Report the starting utilization of the fixed outline
puts [format "floorplan: core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Leave four rows of margin north and south for the pins and the grid edge, and 60 sites east and west, so
# that the die is the 3:1 strip
set die [list 0 0 [expr {$core_width + 2 * $core_margin_x}] [expr {$core_height + 2 * $core_margin_y}]]
set core [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
puts [format "floorplan: die %.3f x %.3f um" [lindex $die 2] [lindex $die 3]]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl

write_db $::env(OUT_DB)
puts "floorplan: wrote $::env(OUT_DB)"
