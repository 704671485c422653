# OpenROAD session helpers

source [file dirname [info script]]/platform.tcl

set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports

set_thread_count $::env(THREADS)

# Read technology, cells and macros of one corner
proc read_views {corner macros {extra_lefs {}} {extra_libs {}}} {
    global tech_lef cell_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs [macro_lefs $macros] $extra_lefs] {
        read_lef $lef
    }
    foreach lib [concat [cell_libs $corner] [macro_libs $macros] $extra_libs] {
        read_liberty $lib
    }
}

# Read the corner's Liberty only, for a database that holds the LEF already
proc read_timing_views {corner macros {extra_libs {}}} {
    foreach lib [concat [cell_libs $corner] [macro_libs $macros] $extra_libs] {
        read_liberty $lib
    }
}

proc mark_dont_use {} {
    global dont_use_cells
    foreach pattern $dont_use_cells {
        set_dont_use [get_lib_cells */$pattern]
    }
}

proc set_parasitic_estimates {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # Time the clock nets on M5, as the estimate of the platform assumes thin
    # upper wires that the tree will not use.
    set_wire_rc -clock -layer M5
}

# Write the timing summary of a stage
proc report_stage {stage} {
    global build_dir
    set prefix $build_dir/reports/$stage
    report_tns > $prefix.tns.rpt
    report_wns > $prefix.wns.rpt
    report_worst_slack -max > $prefix.slack.rpt
    report_worst_slack -min >> $prefix.slack.rpt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $prefix.setup.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
        -digits 1 > $prefix.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set line [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage \
        [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
    set area [area_summary]
    puts "$stage: $area"
    set channel [open $prefix.summary.txt w]
    puts $channel $line
    puts $channel "$stage: $area"
    close $channel
}

proc area_summary {} {
    set block [ord::get_db_block]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set area [expr {double([$box getDX]) * [$box getDY]}]
        if {[[$inst getMaster] isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set scale [expr {pow([$block getDbUnitsPerMicron], 2)}]
    return [format "cell area %.0f um2, macro area %.0f um2, %.1f%% of the core" \
        [expr {$cell_area / $scale}] [expr {$macro_area / $scale}] \
        [expr {100 * ($cell_area + $macro_area) / $core_area}]]
}

proc count_instances {label} {
    set cells 0
    set macros 0
    set flops 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            incr macros
        } elseif {[$master getType] eq "CORE"} {
            incr cells
            if {[$master isSequential]} {
                incr flops
            }
            if {[string match *_ASAP7_75t_SL [$master getName]]} {
                incr slvt
            }
        }
    }
    set share [expr {$cells ? 100.0 * $slvt / $cells : 0}]
    puts [format "%s: %d standard cells (%d sequential, %.1f%% SLVT), %d macros" $label $cells $flops $share $macros]
}

# Every supply pin on its net, and each supply net one connected grid
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "supplies: [llength $open] supply pins are unconnected: [lrange $open 0 9]"
    }
    check_power_grid -net VDD
    check_power_grid -net VSS
    puts "supplies: every supply pin is connected"
}

# Views of hardened blocks, from the partition's own build
proc block_libs {corner} {
    global blackboxes
    set libs {}
    foreach name $blackboxes {
        lappend libs $::env(VIEW_DIR)/${name}_$corner.lib
    }
    return $libs
}

proc block_lefs {} {
    global blackboxes
    set lefs {}
    foreach name $blackboxes {
        lappend lefs $::env(VIEW_DIR)/$name.lef
    }
    return $lefs
}
