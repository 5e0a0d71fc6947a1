# Flow settings

# Floorplan
set core_utilization 0.50
set core_aspect 3.0
set core_margin 1.080

# Macro row
set macro_halo_x 1.080
set macro_halo_y 0.540

# Pins
set pin_layer M5
set pin_spacing 0.384

# Power grid
set supply_pin_layer M9

# Placement
set place_density 0.60
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
set chain_limit 400
