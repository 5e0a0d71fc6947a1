# Slow and fast views, for the stages that repair hold
# The slow corner is SS at 0.63 V and the fast corner FF at 0.77 V, as sign-off times them.

set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  # The releases that the platform names; the FF corner also ships a later SIMPLE RVT release with other arcs.
  foreach vt {LVT SLVT RVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib*] 0]
    }
  }
  # The SRAM macros have a typical view only, which stands in at both corners with the SDC's 10% derate.
  foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# Wire parasitics before extraction: the platform's layer values, with clock wires on M5
proc set_flow_rc {} {
  global platform
  source $platform/setRC.tcl
  # The platform's clock estimate (51 ohm/um) is the average of the lower layers; the tree is routed on M5 and above.
  set_wire_rc -clock -layer M5
}

# Cells that no stage may add
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_R}
}
