# Partition clock tree and routing settings

set min_clock_layer M4

# Share of each layer kept from global routing for the detailed router
set routing_adjustment 0.25

# Repair margins in ps
set setup_margin 5
set hold_margin 10
