# Top level clock tree and routing settings

set min_clock_layer M4

# Repair margins in ps
set setup_margin 5
set hold_margin 10
