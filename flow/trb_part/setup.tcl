# Partition settings

set design trb_part
set macros {fakeram7_128x64}
set blackboxes {}

# Synthesis
set clock_period_ps 941.2

# Constraints
set sdc_func constraints/trb_part.func.sdc

# Floorplan
set die_width 171.72
set die_height 88.83
set core_margin_x 0.54
set core_margin_y 0.27
set bank_channel 8.0
set macro_halo 1.0
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set rail_pitch 0.54
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set supply_pin_layer M5

# Routing
set min_routing_layer M2
set max_routing_layer M5

# Placement
set place_density 0.62
set utilization_max 0.52

# Scan
set scan_chains {clk 4}
