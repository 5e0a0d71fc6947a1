# Slow-corner views

# Read the standard cells in every threshold that the netlist may use
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT,RVT}_SS_nldm_2*.lib*]] {
  read_liberty $lib
}

# Read the SRAM macros, which have a typical view only
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

