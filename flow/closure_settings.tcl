# Closure settings

# Clock tree
set cts_cluster_size 20
set cts_cluster_diameter 40
set cts_buffer_distance 40
set macro_clock_buffer BUFx6f_ASAP7_75t_L
set clock_port_buffer BUFx12_ASAP7_75t_L

# Timing repair margins (ps)
set setup_margin 10
set hold_margin 10

# Routing
set routing_adjustment 0.25
set droute_iterations 64
