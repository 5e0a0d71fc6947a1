# Closure settings

# Clock tree
set cts_cluster_size 16
set cts_cluster_diameter 30
set clock_gate_cell ICGx4_ASAP7_75t_L
set macro_clock_buffer BUFx16f_ASAP7_75t_L
set clock_port_buffer BUFx12_ASAP7_75t_L

# The tree builder's quarter-die nets reach 150 ps of slew unless long wires are rebuffered.
set clock_wire_length 40

# Timing repair margins (ps)
set setup_margin 10
set hold_margin 10

# Routing
set routing_adjustment 0.25
set droute_iterations 64
