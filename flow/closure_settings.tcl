# Closure settings

# Clock tree
set cts_cluster_size 16
set cts_cluster_diameter 30
set clock_gate_cell ICGx4_ASAP7_75t_L
set macro_clock_buffer BUFx16f_ASAP7_75t_L
set clock_port_buffer BUFx12_ASAP7_75t_L

# The tree builder's quarter-die nets reach 150 ps of slew unless long wires are rebuffered.
set clock_wire_length 40

# Latency balancing after the tree (flow/clock_balance.tcl): the delay cell, its delay at SS in a chain (ps)
# for the first pass, which later passes measure, and the passes of measurement
set clock_delay_cell BUFx2_ASAP7_75t_L
set clock_delay_step 30.0
set clock_balance_passes 8

# Port buffers, placed at placement repair (flow/ports.tcl)
set port_buffer_cell BUFx4_ASAP7_75t_L

# Slew and capacitance repair margins (% below the limits)
# Extraction of the routed layout read slews 10 to 17 ps (3 to 5%) above what the global route estimated
# (runs/post_route_eco.rst); the repairs before routing keep twice that room.
set slew_margin 10
set cap_margin 10

# Timing repair margins (ps)
# On the clean build the global route estimated -27.0 ps of setup where the extraction of the routed layout
# read -46.5 ps (runs/clean_build.rst), a 19.5 ps gap, so setup keeps that gap and 5 ps. Hold was repaired to
# +10 ps before routing, and the extraction found 125 of 14,554 endpoints under +10 ps and none of them under 0
# in the functional mode, so hold keeps 10 ps. A 15 ps hold margin cost 6,697 hold buffers at the clock tree.
set setup_margin 25
set hold_margin 10

# Routing
set routing_adjustment 0.25
set droute_iterations 64
