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

# Port hold budgets at each corner's own reference register
# The SDC refers every port budget to the register nearest the mean clock arrival (at_mean_arrival). With the
# slow and the fast corner loaded, the helper picks the register that is nearest at both, while sign-off, which
# times one corner at a time, picks the nearest at that corner alone. On the clean build of commit 2bf5bc8 the
# two picks for clk at FF were 15 ps apart, and sign-off read hold -0.6 ps on scan_in[15] where the flow had read
# +14.4 ps. This adds, on top of the SDC's own budgets, each port's 0 ps hold budget against the register that
# a one-corner session picks at each loaded corner, so that hold repair sees the worse of the two references.
# The ports and clocks are those of the SDC's port budgets, all of which are 0 ps for hold.
proc corner_reference_pin {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    error "corners: no mean arrival of $clock at $corner"
  }
  set mean [dict get $means $corner]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} continue
    lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "corners: no register of $clock at $corner"
  }
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

proc add_corner_port_hold_budgets {} {
  set chains [llength [get_ports {scan_in[*]}]]
  set decoder_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast m_axis_tready}]
  set decoder_out [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
  for {set chain 1} {$chain < $chains} {incr chain} {
    lappend decoder_in {*}[get_ports "scan_in\[$chain\]"]
    lappend decoder_out {*}[get_ports "scan_out\[$chain\]"]
  }
  set fabric_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[0]}]
  set fabric_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[0]}]
  foreach corner_name {slow fast} {
    foreach {clock inputs outputs} [list clk $decoder_in $decoder_out hclk $fabric_in $fabric_out] {
      set pin [corner_reference_pin $clock $corner_name]
      set_input_delay -min 0 -clock $clock -reference_pin $pin -add_delay $inputs
      set_output_delay -min 0 -clock $clock -reference_pin $pin -add_delay $outputs
      puts "corners: $clock port hold budgets also against [sta::get_full_name $pin] (nearest the mean at $corner_name)"
    }
  }
}
