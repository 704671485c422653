# Routed ECO: repeaters on the wires whose load pins exceed the slew limit
#
# The eco stage repairs slew with the resizer on the flow's own extraction,
# which read T17's 118 um wire from a BUFx3 to u_input_stage.beat_data[163]
# within its limit, where sign-off's extraction gives 368 ps at SS against
# 320 ps. This session loads the slow corner alone, reads the extracted
# route, and puts a repeater halfway along the wire of every load pin whose
# slew comes within a margin of the limit. The repeater drives that load pin
# alone.

source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
source flow/$::env(BLOCK)/route.tcl

# Slew above which a load pin gets a repeater, in ps, 20 ps below the
# cells' limit of 320 ps, and the repeater
set slew_floor 300.0
set repeater_cell BUFx8_ASAP7_75t_SL

read_db $::env(ECO_IN)
read_corner_views {SS} $macros
mark_dont_use
read_spef -corner SS $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Find the standard cells' load pins above the floor, each on a net with one
# driving cell. Macro pins carry no slew limit, and a tie cell's output has
# no timing arc, so both are left out.
proc master_of {pin} {
    lassign [sta::sta_to_db_pin $pin] iterm bterm
    if {$iterm eq "NULL" || $iterm eq ""} {
        return ""
    }
    return [[$iterm getInst] getMaster]
}
proc slow_loads {floor} {
    set loads {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew < $floor} continue
        set master [master_of $pin]
        if {$master eq "" || [$master isBlock] || [$master getType] ne "CORE"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} continue
        set driver_master [master_of $drivers]
        if {$driver_master eq "" || [string match TIE* [$driver_master getName]]} continue
        dict set loads [get_full_name $pin] [list [get_full_name $drivers] $slew]
    }
    return $loads
}
proc pin_xy {name} {
    lassign [sta::sta_to_db_pin [get_pins $name]] iterm bterm
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set report [open $build_dir/reports/5_3_slew.txt w]
set loads [slow_loads $slew_floor]
puts "eco: [dict size $loads] load pins above $slew_floor ps at SS"

# Split each wire halfway
set snapshot [eco_begin]
set count 0
dict for {load entry} $loads {
    lassign $entry driver slew
    lassign [pin_xy $driver] x0 y0
    lassign [pin_xy $load] x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set net [get_full_name [get_nets -of_objects [get_pins $load]]]
    insert_buffer -buffer_cell $repeater_cell -net $net -load_pins [get_pins $load] \
        -location [list $x $y] -buffer_name eco_slew_$count -net_name eco_slew_net_$count
    set line [format "repeater eco_slew_%d at (%.1f, %.1f) um: %s to %s, slew %.1f ps" \
        $count $x $y $driver $load $slew]
    puts "eco: $line"
    puts $report $line
    incr count
}
puts $report "$count repeaters"
close $report
puts "eco: $count repeaters for slew"
eco_end $snapshot $::env(ECO_OUT)
