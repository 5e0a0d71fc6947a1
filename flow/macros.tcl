# Macro row
source flow/checks.tcl
source flow/settings.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# Find the macros by role
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  if {[regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
    set role B$index
  } elseif {[$master getName] eq "fakeregfile_128x64"} {
    set role CB
  } elseif {[$master getName] eq "fakeram7_256x32"} {
    set role HIST
  } else {
    error "macros: $name ([$master getName]) has no place in the row"
  }
  if {[info exists macro($role)]} {
    error "macros: $name and [$macro($role) getName] both claim $role"
  }
  set macro($role) $inst
  puts "macros: $role is $name"
}

# Row order from west to east
# Each lane column stands between the two banks of its pair, whose pins face it. Macros without pins
# between them stand back to back, and the centre column lies between the channel buffer and the history.
set row {B0 column B1 B2 column B3 CB column HIST B4 column B5 B6 column B7}
set pins_east {B0 B2 B4 B6 CB}

# Split what the macros leave into five equal columns on the site grid
set macro_width 0
foreach role [array names macro] {
  incr macro_width [[$macro($role) getMaster] getWidth]
}
set columns [llength [lsearch -all $row column]]
set site 54
set column_width [expr {([$core dx] - $macro_width) / $columns / $site * $site}]
puts [format "macros: %d columns of %.3f um" $columns [expr {$column_width / 1000.0}]]

# Place the row on the centre line
# Each macro's lower edge is put on a multiple of 0.048 um so that its M4 pins land on M4 tracks.
set x [$core xMin]
set centre [expr {([$core yMin] + [$core yMax]) / 2}]
foreach role $row {
  if {$role eq "column"} {
    incr x $column_width
    continue
  }
  if {![info exists macro($role)]} {
    error "macros: no macro found for $role"
  }
  set inst $macro($role)
  set master [$inst getMaster]
  if {$role eq [lindex $row end]} {
    set x [expr {[$core xMax] - [$master getWidth]}]
  }
  set y [expr {round(($centre - [$master getHeight] / 2.0) / 48.0) * 48}]
  set orient [expr {$role in $pins_east ? "MY" : "R0"}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "macros: %-4s %-2s at (%.3f, %.3f)" $role $orient [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  incr x [$master getWidth]
}

# Cut the rows under the macros and their keep-out
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
check_macros

write_db $::env(OUT_DB)
puts "macros: wrote $::env(OUT_DB)"
