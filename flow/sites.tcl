# Register sites
source flow/settings.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]
set lanes_per_group [expr {$::env(LANES) / 4}]

# Strip the escapes that the database puts before brackets
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Name rules
# A netlist that is flattened before its flops are named can give a register the name of a port that it
# drives unchanged (a lane group's output_reg becomes a bank's write_data), and Yosys can append the flop's
# cell type ($_DFF_P_). Each rule therefore lists a name form with the column and bit that its two numbers
# give, and any cell-type suffix is accepted.
set word_bits [expr {8 * $lanes_per_group}]
set rules {
  operand_a {^u_core\.g_group\[(\d)\]\.u_group\.operand_a_reg\[(\d+)\]} {$a} {$b}
  operand_b {^u_core\.g_group\[(\d)\]\.u_group\.operand_b_reg\[(\d+)\]} {$a} {$b}
  output    {^u_core\.g_group\[(\d)\]\.u_group\.output_(?:reg|word)\[(\d+)\]} {$a} {$b}
  output    {^u_core\.output_word\[(\d+)\]} {$a / $word_bits} {$a % $word_bits}
  output    {^u_core\.g_bank\[(\d)\]\.(?:u_bank\.)?write_data\[(\d+)\]} {$a / 2} {$b % $word_bits}
  output    {^u_core\.u_leaf_pair\.llr_a\[(\d+)\]} {0} {$a}
  output    {^u_core\.u_leaf_pair\.llr_b\[(\d+)\]} {0} {8 + $a}
  metric    {^u_core\.u_path_ctrl\.(?:metric_reg|u_sorter\.metric|u_traceback\.metric)\[(\d+)\]} {$a / 12} {$a % 12}
  psum      {^u_core\.u_psum\.g_column\[(\d)\]\.psum_reg\[(\d+)\]} {$a} {$b}
}
set suffix {(?:\$[^.\[\]]*)?$}
set scripted {\.(operand_a_reg|operand_b_reg|output_reg|output_word|metric_reg|psum_reg)\[}

# Index the flops by register bit
set unmatched {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set matched 0
  foreach {kind pattern column_rule bit_rule} $rules {
    if {![regexp $pattern$suffix $name -> a b]} continue
    set key $kind,[expr $column_rule],[expr $bit_rule]
    if {[info exists flop($key)]} {
      error "sites: $name and [plain [$flop($key) getName]] both map to $key"
    }
    set flop($key) $inst
    set matched 1
    break
  }
  if {!$matched && [regexp $scripted $name]} {
    lappend unmatched $name
  }
}
if {[llength $unmatched]} {
  error "sites: [llength $unmatched] flops look like scripted registers but match no site rule, first [lrange $unmatched 0 4]"
}
puts "sites: [array size flop] flops match a site rule"

# Count the partial-sum slices of each column as the RTL lays them out
# A stage s has ceil(2^s / LPG) chunks of min(2^s, LPG) bits, and chunk m belongs to column m mod 4.
proc column_slices {column lanes_per_group} {
  set slices 0
  for {set stage 0} {$stage < 9} {incr stage} {
    set size [expr {1 << $stage}]
    set chunks [expr {($size + $lanes_per_group - 1) / $lanes_per_group}]
    set bits [expr {min($size, $lanes_per_group)}]
    for {set chunk 0} {$chunk < $chunks} {incr chunk} {
      if {$chunk % 4 == $column} {
        incr slices $bits
      }
    }
  }
  return $slices
}

# Stop on any expected register bit that the netlist lacks, or a mapped flop without a site
set expected 0
set missing {}
for {set q 0} {$q < 4} {incr q} {
  set counts [list operand_a 64 operand_b 64 output $word_bits psum [expr {4 * [column_slices $q $lanes_per_group]}] \
    metric 12]
  foreach {kind bits} $counts {
    for {set bit 0} {$bit < $bits} {incr bit} {
      incr expected
      set site($kind,$q,$bit) 1
      if {![info exists flop($kind,$q,$bit)]} {
        lappend missing "$kind $q $bit"
      }
    }
  }
}
set extra {}
foreach key [lsort -dictionary [array names flop]] {
  if {![info exists site($key)]} {
    lappend extra [plain [$flop($key) getName]]
  }
}
set found [expr {$expected - [llength $missing]}]
puts "sites: $found of $expected register bits found, [llength $missing] missing, [llength $extra] without a site"
if {[llength $missing]} {
  error "sites: [llength $missing] register bits are missing from the netlist, first [lrange $missing 0 4]"
}
if {[llength $extra]} {
  error "sites: [llength $extra] flops match a rule but have no site, first [lrange $extra 0 4]"
}

# Find the macros of each bank pair
# Flops can carry a bank's name too (its write data), so only macros are looked at.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {g_bank\[(\d+)\]} [plain [$inst getName]] -> index]} {
    set bank($index) $inst
  }
}

# Map each row by its lower edge
# A flop goes into the row that holds the y it is given, and is packed next to what is already there.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_base [[$block getCoreArea] yMin]
set keep_out 2000
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    lappend used($y) [list [$box xMin] [$box xMax]]
  }
}

# Place a flop as near to (x, y) as the rows allow
# The flop is packed next to what its row already holds, moving in the given direction. A full row
# passes it to the nearest rows above and below.
proc place_flop {inst x y direction} {
  global rows used row_height site_width row_base keep_out place_padding
  set width [[$inst getMaster] getWidth]
  # Keep the gap that two padded neighbours keep
  set gap [expr {2 * $place_padding * $site_width}]
  set base [expr {$row_base + ($y - $row_base) / $row_height * $row_height}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4} {
    set row_y [expr {$base + $step * $row_height}]
    if {![info exists rows($row_y)]} continue
    foreach span $rows($row_y) {
      lassign $span row_x0 row_x1 orient
      # Start inside the row where the wanted x falls in the keep-out beside a macro
      set start [expr {min(max($x, $row_x0), $row_x1 - $width)}]
      if {abs($start - $x) > $keep_out} continue
      set site_x [expr {$row_x0 + ($start - $row_x0) / $site_width * $site_width}]
      while {$site_x >= $row_x0 && $site_x + $width <= $row_x1} {
        set free 1
        foreach taken [expr {[info exists used($row_y)] ? $used($row_y) : {}}] {
          if {$site_x - $gap < [lindex $taken 1] && [lindex $taken 0] < $site_x + $width + $gap} {
            set free 0
            break
          }
        }
        if {$free} {
          $inst setOrient $orient
          $inst setLocation $site_x $row_y
          $inst setPlacementStatus FIRM
          lappend used($row_y) [list $site_x [expr {$site_x + $width}]]
          return
        }
        incr site_x [expr {$direction * $site_width}]
      }
    }
  }
  error "sites: no free site for [$inst getName] near ($x, $y)"
}

# Find the y of a macro pin
proc pin_y {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

for {set q 0} {$q < 4} {incr q} {
  set even $bank([expr {2 * $q}])
  set odd $bank([expr {2 * $q + 1}])
  set west [[$even getBBox] xMax]
  set east [[$odd getBBox] xMin]
  set width [expr {$east - $west}]

  # Operands beside the read-data pins of the bank they are read from
  for {set bit 0} {$bit < 64} {incr bit} {
    place_flop $flop(operand_a,$q,$bit) $west [pin_y $even "rdata_out\[$bit\]"] 1
    place_flop $flop(operand_b,$q,$bit) [expr {$east - [[$flop(operand_b,$q,$bit) getMaster] getWidth]}] \
      [pin_y $odd "rdata_out\[$bit\]"] -1
  }

  # Outputs beside the write-data pins of both banks
  for {set bit 0} {$bit < 8 * $lanes_per_group} {incr bit} {
    place_flop $flop(output,$q,$bit) [expr {$west + $width * 62 / 100}] [pin_y $odd "wdata_in\[$bit\]"] 1
  }

  # Partial-sum slices in slice order over the full core height, four copies side by side
  set slices [column_slices $q $lanes_per_group]
  set core [$block getCoreArea]
  set pitch [expr {double([$core dy]) / $slices}]
  for {set slice 0} {$slice < $slices} {incr slice} {
    set y [expr {[$core yMin] + int(($slice + 0.5) * $pitch)}]
    for {set copy 0} {$copy < 4} {incr copy} {
      place_flop $flop(psum,$q,[expr {4 * $slice + $copy}]) [expr {$west + $width * 36 / 100}] $y 1
    }
  }

  # Path metric of slot q above the bank pair
  set above [expr {max([[$even getBBox] yMax], [[$odd getBBox] yMax]) + 2 * $row_height}]
  for {set bit 0} {$bit < 12} {incr bit} {
    place_flop $flop(metric,$q,$bit) [expr {$west + $width / 4}] $above 1
  }
  puts "sites: column $q placed, $slices partial-sum slices"
}

# Stop on any register that is left unplaced
set placed 0
foreach key [array names flop] {
  if {[$flop($key) isPlaced]} {
    incr placed
  }
}
set left [expr {$expected - $placed}]
puts "sites: $expected registers, $found found, $placed placed, $left left over"
if {$left} {
  error "sites: $left registers are left unplaced"
}

# Stop here when only the mapping is checked
if {[info exists ::env(SITES_MAP_ONLY)]} {
  puts "sites: mapping checked, nothing written"
  exit
}

# Record each site for the check after routing
set table [open $::env(REPORTS)/register_sites.tsv w]
puts $table "register\tx_um\ty_um"
foreach key [lsort -dictionary [array names flop]] {
  set inst $flop($key)
  set box [$inst getBBox]
  puts $table [format "%s\t%.3f\t%.3f" [plain [$inst getName]] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
close $table
puts "sites: [array size flop] sites in $::env(REPORTS)/register_sites.tsv"

write_db $::env(OUT_DB)
puts "sites: wrote $::env(OUT_DB)"
