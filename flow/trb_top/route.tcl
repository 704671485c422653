# Top level clock tree and routing settings

set min_clock_layer M4

# Share of each layer kept from global routing for the detailed router. The
# top keeps a tenth, since its channels hold the partitions' pins on both
# sides, and a quarter left M2, M4 and M6 overflowing in the row channel.
set routing_adjustment 0.10

# Repair margins in ps
set setup_margin 5
set hold_margin 10
