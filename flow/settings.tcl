# Flow settings

# Floorplan
# The outline is fixed at RTL freeze: 50% starting utilization of the synthesized area at 3:1.
set core_width 240.570
set core_height 80.190
# The die is the 3:1 strip of 247.05 x 82.35 um: 1.080 um (four rows) north and south for the pins and the
# grid edge, 3.240 um (60 sites) east and west, where no pins stand.
set core_margin_x 3.240
set core_margin_y 1.080

# Macro row
set macro_halo_x 1.080
set macro_halo_y 0.540

# Pins
set pin_layer M5
set pin_spacing 0.384

# Power grid
set supply_pin_layer M9

# Placement
# A free site on each side of every cell, so two sites between neighbours, the scripted registers included,
# gives the router room to reach the M1 pins.
# Without it the first detailed routing pass left 2.5 times as many markers per area in the partial-sum stacks
# as elsewhere, mostly M2 end-of-line keep-outs (runs/detailed_route_time.rst).
set place_density 0.60
set place_padding 1
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
set chain_limit 400
