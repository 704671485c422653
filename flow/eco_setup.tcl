# Routed ECO: repeaters on the slow wires of setup-critical paths, timed as
# sign-off times them
#
# The threshold-voltage swaps of flow/eco.tcl cannot mend a path that is SLVT
# already. T15's last miss (-1.3 ps at SS, s_axis_tvalid to
# u_config.acq_threshold_write) ended on a 166 um wire from one BUFx8: 98.8 ps
# of wire delay and a 297.5 ps edge at the D pin, which also took the setup
# time to 53.6 ps. No repair before routing saw it, since global routing
# estimates such wires well below their extraction. This session loads the
# slow corner alone, so that the SDC's port reference is the register that
# sign-off picks there (with three corners loaded it is the register nearest
# the mean at all of them), reads the extracted route, and on every path
# within the margin puts a repeater halfway along each wire that takes more
# than the set delay from its driver to the path's load pin. The repeater
# drives that load pin alone. It runs last, on what the swaps of flow/eco.tcl
# leave, whose parasitics are those of the repaired route, since a swap keeps
# every pin in place. A repeater on a setup-critical path adds hold slack, and
# it takes load and slew off the wire that it splits.
#
# The resizer's repair_timing was tried here first (T15's database): with the
# route loaded for incremental global routing its buffering stops on a net
# whose global route does not reach every pin (RSZ-0074).

source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
source flow/$::env(BLOCK)/route.tcl

# Repair when the worst setup slack at the slow corner is below the floor,
# and reach the margin, in ps (a level's route.tcl can set both)
if {![info exists eco_setup_floor]} {
    set eco_setup_floor 0.0
}
if {![info exists eco_setup_margin]} {
    set eco_setup_margin 5.0
}
# Wire delay from driver to load pin above which a wire gets a repeater, in
# ps, and the repeater
if {![info exists eco_wire_delay]} {
    set eco_wire_delay 30.0
}
set repeater_cell BUFx8_ASAP7_75t_SL

read_db $::env(ECO_IN)
read_corner_views {SS} $macros
mark_dont_use
set block [ord::get_db_block]
read_spef -corner SS $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_parasitic_estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set report [open $build_dir/reports/5_3_setup.txt w]
proc setup_line {label} {
    return [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps at SS (functional mode)" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts "eco: [setup_line {extracted route}]"
puts $report [setup_line "extracted route"]
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
puts $report [sta::redirect_string_end]

if {$wns >= $eco_setup_floor} {
    puts "eco: setup slack at or above the floor of $eco_setup_floor ps, nothing to repair"
    puts $report "nothing to repair: the floor is $eco_setup_floor ps"
    close $report
    write_db $::env(ECO_OUT)
    exit
}

# The slow wires of every path within the margin: a driver's output pin
# followed on the path by a load pin of another cell on the same net
proc slow_wires {margin min_delay} {
    # Take the pins of every path first: a later timing query frees the paths
    set hops {}
    set paths [find_timing_paths -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $margin]
    foreach path_end $paths {
        set slack [sta::time_sta_ui [$path_end slack]]
        set pins [lreverse [[$path_end path] pins]]
        for {set i 0} {$i + 1 < [llength $pins]} {incr i} {
            set from [lindex $pins $i]
            set to [lindex $pins [expr {$i + 1}]]
            if {[sta::Pin_is_top_level_port $from] || [sta::Pin_is_top_level_port $to]} continue
            if {[sta::is_clock $to]} continue
            lappend hops [list [get_full_name $from] [get_full_name $to] $slack]
        }
    }
    set wires {}
    foreach hop $hops {
        lassign $hop from to slack
        if {[dict exists $wires $to]} continue
        set from_pin [get_pins $from]
        set to_pin [get_pins $to]
        if {[get_property $from_pin direction] ne "output" || [get_property $to_pin direction] ne "input"} continue
        if {[get_full_name [get_cells -of_objects $from_pin]] eq [get_full_name [get_cells -of_objects $to_pin]]} continue
        set delay [expr {[arrival_max $to_pin] - [arrival_max $from_pin]}]
        if {$delay < $min_delay} continue
        dict set wires $to [list $from $delay $slack]
    }
    return $wires
}
# The later of the rising and falling arrival at a pin, in ps
proc arrival_max {pin} {
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
proc pin_xy {name} {
    lassign [sta::sta_to_db_pin [get_pins $name]] iterm bterm
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "eco: no instance pin in the database for $name"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set wires [slow_wires $eco_setup_margin $eco_wire_delay]
set snapshot [eco_begin]
set count 0
dict for {load entry} $wires {
    lassign $entry driver delay slack
    lassign [pin_xy $driver] x0 y0
    lassign [pin_xy $load] x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set net [get_full_name [get_nets -of_objects [get_pins $load]]]
    insert_buffer -buffer_cell $repeater_cell -net $net -load_pins [get_pins $load] \
        -location [list $x $y] -buffer_name eco_setup_$count -net_name eco_setup_net_$count
    set line [format "repeater eco_setup_%d at (%.1f, %.1f) um: %s to %s, %.1f ps of wire, path slack %.1f ps" \
        $count $x $y $driver $load $delay $slack]
    puts "eco: $line"
    puts $report $line
    incr count
}
puts $report "$count repeaters"
close $report
puts "eco: $count repeaters for setup"
eco_end $snapshot $::env(ECO_OUT)
