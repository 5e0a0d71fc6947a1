# Closure settings

# Clock tree
# Leaf clusters of at most 20 um: on the clean build a 30 um leaf (clknet_leaf_69_clk_root_regs) reached two
# registers 30 to 38 um from its buffer, and the routed leaf read 89 ps of slew at SS against the 60 ps clock
# slew limit where the placement estimate read 34 ps; every other clock pin read within 22% of its estimate.
set cts_cluster_size 16
set cts_cluster_diameter 20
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

# The global route's last slew repair keeps 30%
# On the clean build's final layout (commit c7c4a4f files) 85 data pins read more than the 320 ps limit in
# extraction. A global route of the same layout estimated all of them under 287 ps, and extraction read up to
# 2.0 times the global-route slew on pins over 250 ps (median 1.19). A 30% margin would have caught 82 of the 85
# and sends the nets of 846 pins to repair. Most of the 85 lie on placement buffers with 60 to 117 loads packed
# in 15 x 24 um, and on nets of one to four loads that run 55 to 110 um from an INVx1, AOI22x1 or AND2x2.
set groute_slew_margin 30

# Timing repair margins (ps)
# On the clean build the global route estimated -27.0 ps of setup where the extraction of the routed layout
# read -46.5 ps (runs/clean_build.rst), a 19.5 ps gap, so setup keeps that gap and 5 ps. Hold was repaired to
# +10 ps before routing, and the extraction found 125 of 14,554 endpoints under +10 ps and none of them under 0
# in the functional mode, so hold keeps 10 ps. A 15 ps hold margin cost 6,697 hold buffers at the clock tree.
set setup_margin 25
set hold_margin 10

# Routing
# Global-route capacity reduction by layer (layers, fraction). With 0.25 on every layer the clean build's
# detailed route found 28,470 violations after its first pass, most of them on M2 and M3, and took 3 hours 41
# minutes. Reserving more of M2 and M3 for pin access moved a fifth of the M2 demand up to M4 to M7 with no
# overflow and 2% more wire (runs/detailed_route_time.rst).
set routing_adjustment {M2 0.45 M3 0.35 M4 0.25 M5-M7 0.15}
set droute_iterations 64
