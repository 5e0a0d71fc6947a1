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

# Hold of the reset inputs in shift mode
# In shift mode test_mode bypasses the reset synchronizers and the tester drives rst_n and hresetn like any
# other input, with 0 ps of hold at the mean clock arrival (constraints/pdec_shift.sdc). The synchronizers'
# first stages then see a hold check that the functional constraints leave out, since there the resets are
# asynchronous. Every stage that repairs hold sets the same check on top of the functional constraints, with
# the budget helper that the constraints use, so that its hold repair serves both modes; sign-off times the
# shift mode itself. The clock trees must be built, since the budget follows their mean arrival.
proc add_shift_reset_hold_checks {} {
  foreach {port clock} {rst_n clk hresetn hclk} {
    unset_path_exceptions -hold -from [get_ports $port]
    set_input_delay -min 0 {*}[at_mean_arrival $clock] [get_ports $port]
  }
  puts "corners: shift-mode hold checks of rst_n and hresetn added"
}
