# Top level settings

set design trb_top
set macros {fakeregfile_32x46}
set blackboxes {trb_part}
set partition trb_part

# Synthesis
set clock_period_ps 941.2

# Constraints
set sdc_func constraints/trb_top.func.sdc

# Floorplan
set strip_width 12.0
set channel_max 12.0
set macro_halo 1.0
set regfile_logic_width 4.32
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set rail_pitch 0.54
set supply_pin_layer M9

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Placement
set place_density 0.55
set utilization_max 0.60

# Scan: three chains on clk and one on refclk, stitched in that order to the
# free ports scan_in[16] to scan_in[19], as the constraints time chain 19 on refclk
set scan_chains {clk 3 refclk 1}
