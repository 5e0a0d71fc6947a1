# Hand-off views of one corner
source flow/checks.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
file mkdir $views

# Read the corner's cells and the SRAM views
suppress_message STA 1212
foreach vt {LVT SLVT RVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*] 0]
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(IN_DB)

# Parasitics: the functional session extracts the routed layout, with the platform's via resistances on the
# cuts as sign-off sets them; the shift session reads that extraction back.
set mode $::env(VIEW_MODE)
if {$mode eq "func"} {
  dict for {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/pdec_$corner.spef
}
read_spef $views/pdec_$corner.spef

# Write the resolved constraints of the mode, one mode a session, since constraints read later add to those
# read before
set ::clock_tree_built 1
read_constraints constraints/pdec_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 2 $views/pdec_${mode}_$corner.sdc
if {$mode ne "func"} {
  puts "views: wrote the $mode constraints of $corner in $views"
  exit
}

# Write the timing model of the functional mode
# The clock ports' driving cell would otherwise count in every arc of the model.
set_input_transition 0 [get_ports {clk hclk}]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pdec_$corner $views/pdec_$corner.lib

# Write the abstract once
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $views/pdec.lef
  write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R TAPCELL_ASAP7_75t_L} $views/pdec.v
}
puts "views: wrote the $corner views in $views"
