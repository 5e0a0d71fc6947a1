# Scan flops
read_db $::env(IN_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# Replace each flop with its scan twin
# scan_replace fails on ASAP7, so each DFFHQN becomes the SDFH of the same drive and threshold by hand.
# SDFH has only QN, as DFFHQN has, so the logic around the flop is unchanged and the chains invert.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive threshold]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  set name [$inst getName]
  set scan [odb::dbInst_create $block $scan_master "$name.scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
global_connect
puts "scan_swap: $swapped flops replaced by scan flops"

# Stop if any flop has no scan twin
set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match {DFF*} [$master getName]] || [string match {DHL*} [$master getName]] || [string match {DLL*} [$master getName]]} {
    puts "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
    incr left
  }
}
if {$left} {
  error "scan_swap: $left sequential cells are left out of scan"
}

write_db $::env(OUT_DB)
puts "scan_swap: wrote $::env(OUT_DB)"
