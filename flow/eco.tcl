# Routed ECO

source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/route.tcl
source flow/$::env(BLOCK)/route.tcl

read_db $build_dir/5_2_route.odb
read_corner_views {SS FF} $macros
mark_dont_use
set_parasitic_estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Read the shift constraints, whose ports have no minimum delay outside. The
# flow's earlier hold repair saw the functional budgets of 20 ps, which left
# the port registers up to 15 ps short of hold in shift mode at sign-off.
set ::clock_tree_built 1
read_sdc [string map {.func. .shift.} $sdc_func]
set_propagated_clock [all_clocks]

# Repair hold with the fill taken out
remove_fillers
set block [ord::get_db_block]
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}
global_route -start_incremental
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
source flow/$::env(BLOCK)/eco.tcl

# Legalize the new cells around the old ones, which stay where they are
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net of a new cell and of the cells beside it, so
# that the router can reach the new pins. On the partition it still stops
# with DRT-1231 on one scan input (runs/part_route.rst).
set bin [ord::microns_to_dbu 2.0]
set bins {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $inst
}
set touched {}
foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]]} continue
    lassign [$inst getLocation] x y
    for {set dx -1} {$dx <= 1} {incr dx} {
        for {set dy -1} {$dy <= 1} {incr dy} {
            set key "[expr {$x / $bin + $dx}] [expr {$y / $bin + $dy}]"
            if {[dict exists $bins $key]} {
                foreach other [dict get $bins $key] {
                    dict set touched [$other getName] $other
                }
            }
        }
    }
}
set rerouted {}
dict for {name inst} $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: rerouting [dict size $rerouted] nets of [dict size $touched] new and neighbouring cells"
global_route -end_incremental -resistance_aware
detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

# Fill again
filler_placement $fill_cells
global_connect
check_supplies
count_instances eco
write_db $build_dir/5_3_eco.odb
