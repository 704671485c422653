# Partition clock tree and routing settings

set min_clock_layer M4

# Share of each layer kept from global routing for the detailed router
set routing_adjustment 0.25

# Repair margins in ps
set setup_margin 5
set hold_margin 10
# Hold slack that the eco stage's swaps reach. Sign-off read the partition's
# worst hold 1.7 ps below the flow (P7), and flat timing reads hold inside a
# block a few ps worse than the block alone, so the partition keeps 8 ps.
set eco_hold_target 8.0
