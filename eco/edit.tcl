# Functional ECO on the routed top

source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
source flow/$::env(BLOCK)/route.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The cones that eco/cones.py found: new cells, the existing nets that feed
# them, and the register pins that they drive
source $::env(ECO_CONES)
set prefix $::env(ECO_PREFIX)

# The database escapes the brackets of instance and internal net names
proc find_object {kind name} {
    global block
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc point_of {iterm} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Find the registers that take the new cones
set sinks {}
set sink_points {}
foreach {name pin net} $cone_sinks {
    set inst [find_object Inst $name]
    if {$inst eq "NULL"} {
        error "eco: register $name is not in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: register $name has no pin $pin"
    }
    lappend sinks [list $iterm $net]
    lappend sink_points [point_of $iterm]
}
set centre [mean_point $sink_points]
puts "eco: [llength $sinks] register pins take a new cone, around ([ord::dbu_to_microns [lindex $centre 0]], [ord::dbu_to_microns [lindex $centre 1]]) um"

# Record the routed cells, take the fillers out and lock every cell
set snapshot [eco_begin]

# Map each leaf to an existing net, the copy nearest the registers where
# buffering left several, or to a new tie cell
set nets {}
set tie_count 0
dict for {leaf spec} $cone_leaves {
    set kind [lindex $spec 0]
    if {$kind eq "const"} {
        set master [expr {[lindex $spec 1] ? [lindex $tie_high_cell 0] : [lindex $tie_low_cell 0]}]
        set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}_tie_$tie_count]
        set net [odb::dbNet_create $block ${prefix}_tie_net_$tie_count]
        [$tie findITerm [lindex [expr {[lindex $spec 1] ? $tie_high_cell : $tie_low_cell}] 1]] connect $net
        $tie setLocation {*}$centre
        $tie setPlacementStatus PLACED
        incr tie_count
        dict set nets $leaf $net
        continue
    }
    set best NULL
    set best_distance 0
    foreach name [lrange $spec 1 end] {
        set net [find_object Net $name]
        if {$net eq "NULL"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            set distance 0
        } else {
            lassign [point_of $driver] x y
            set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        }
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco: no net of the database carries leaf $leaf ([lrange $spec 1 end])"
    }
    dict set nets $leaf $best
}

# Create the new cells and their nets
set cell_count 0
set new_cells {}
foreach {name master pins} $cone_cells {
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} {
        error "eco: no master $master in the database"
    }
    set inst [odb::dbInst_create $block $master_object ${prefix}_$cell_count]
    incr cell_count
    foreach {pin net_name} $pins {
        if {![dict exists $nets $net_name]} {
            dict set nets $net_name [odb::dbNet_create $block ${prefix}_net_[dict size $nets]]
        }
        [$inst findITerm $pin] connect [dict get $nets $net_name]
    }
    lappend new_cells $inst
}

# Move each register pin to its new cone, keeping the old nets for the sweep
set old_nets {}
foreach sink $sinks {
    lassign $sink iterm net_name
    set old [$iterm getNet]
    $iterm disconnect
    if {![dict exists $nets $net_name]} {
        error "eco: the cone of [[$iterm getInst] getName] ends on $net_name, which has no net"
    }
    $iterm connect [dict get $nets $net_name]
    if {$old ne "NULL"} {
        lappend old_nets $old
    }
}

# Sweep the logic that drives nothing now. Registers, clock gates, blocks
# and clock-network cells are kept.
proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

set removed {}
set queue {}
foreach net $old_nets {
    lappend queue [$net getName]
}
while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[net_loads $net] > 0} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [regexp {^(ICG|DFF|SDF|DHL|DLL)} [$master getName]]} continue
    set outputs_dead 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} {
            set outputs_dead 0
        }
    }
    if {!$outputs_dead} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        set input_net [$iterm getNet]
        if {$input_net ne "NULL" && [$iterm isInputSignal]} {
            lappend inputs [$input_net getName]
        }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend queue {*}$inputs
}
puts "eco: [llength $new_cells] cells and $tie_count ties added, [llength $removed] cells swept"

# Place each new cell at the mean of the cells that it connects to, from the
# registers inwards, so that legalization only has to find the nearest site
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_cells {
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isOutputSignal] && [llength [$net getITerms]] == 1} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {$round == 0 && [lsearch -exact $new_cells $other_inst] >= 0} continue
                lappend points [point_of $other]
            }
        }
        if {[llength $points] == 0} {
            set points [list $centre]
        }
        lassign [mean_point $points] x y
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
}

# Record what changed
set report [open $build_dir/reports/eco_edit.txt w]
puts $report "# Functional ECO on $::env(ECO_START): [llength $sinks] register pins, [llength $new_cells] cells and $tie_count ties added, [llength $removed] cells swept"
foreach sink $sinks {
    lassign $sink iterm net_name
    puts $report "register [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getNet] getName]"
}
foreach inst $new_cells {
    puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach line $removed {
    puts $report "removed $line"
}
close $report

# Legalize the new cells with every other cell locked, route again the nets
# that changed, fill and write the database (flow/lib/eco.tcl)
eco_end $snapshot $::env(ECO_OUT)

# Write the netlist for the comparison with the changed synthesis
write_verilog [file rootname $::env(ECO_OUT)].v
