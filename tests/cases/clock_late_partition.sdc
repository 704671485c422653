# Late clock at the pin of u_part2

# Give every load on the partition's clock net a 600 ps wire delay from its
# driver, so that the partition's flops must break the 595 ps limit whatever
# the tree. The driver is found through the timing graph because the net
# crosses the partition boundary.
set late_delay 600
set loads_by_driver {}
foreach load [get_pins -of_objects [get_nets u_part2/clk]] {
    foreach vertex [$load vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "wire"} {
                dict lappend loads_by_driver [$edge from_pin] $load
            }
        }
        $edges finish
    }
}
if {![dict size $loads_by_driver]} {
    error "no load found on the clock net of u_part2"
}
dict for {driver loads} $loads_by_driver {
    set_assigned_delay -net -from $driver -to $loads $late_delay
}
