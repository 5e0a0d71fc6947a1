# Netlist of a database
read_db $::env(IN_DB)
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R TAPCELL_ASAP7_75t_L} $::env(OUT_NETLIST)
puts "write_netlist: wrote $::env(OUT_NETLIST)"
