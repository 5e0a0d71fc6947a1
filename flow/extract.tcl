# Extract a routed database for the post-route ECO
# Extraction rewrites every net's wire in its own order, and the detailed router reads such wires as broken
# (on the first ECO trial every net failed its connectivity check and the router crashed). So the layout is
# extracted in a session of its own that writes only the parasitics, and the ECO reads them from the SPEF.
#   IN_DB, OUT_SPEF
source flow/corners.tcl
read_db $::env(IN_DB)

# The technology LEF carries no via resistance, so the platform's values (setRC.tcl, in kilohm) are set on
# the cut layers first, as sign-off's extraction does. ASAP7 has one set of extraction rules, so both corners
# read the same parasitics.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
puts "extract: wrote $::env(OUT_SPEF)"
