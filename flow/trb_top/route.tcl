# Top level clock tree and routing settings

set min_clock_layer M4

# Share of each layer kept from global routing for the detailed router. The
# top keeps a tenth, since its channels hold the partitions' pins on both
# sides, and a quarter left M2, M4 and M6 overflowing in the row channel.
set routing_adjustment 0.10

# Repair margins in ps
set setup_margin 5
set hold_margin 10

# Slew margin of the repair at global route in percent. T8's extraction read
# up to 35% more slew than global routing on long channel nets (_20464_/A, 279
# against 377 ps), and 14 to 18 pins passed the 320 ps limit.
set slew_margin 30

# Read the partition's late view for setup and its early view for hold at
# each corner. A view written by write_timing_model keeps only the late
# clock-to-output arrival, which would time hold against the late edge.
proc read_corner_views {corners macros} {
    global blackboxes
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [cell_libs $corner] [macro_libs $macros]] {
            read_liberty -corner $corner $lib
        }
        foreach name $blackboxes {
            read_liberty -corner $corner -max $::env(VIEW_DIR)/${name}_$corner.lib
            read_liberty -corner $corner -min $::env(VIEW_DIR)/${name}_${corner}_early.lib
        }
    }
}
# Hold slack below which the eco stage inserts buffers. T11's last misses
# (-1.4 ps) ran from flop to scan input with no cell to swap between them.
set eco_hold_floor 0.0
